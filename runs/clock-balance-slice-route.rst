Balanced clock tree in the slice
================================

The second routed run missed the clock checks of sign-off: 72 ps of skew at the port registers
(limit 50) and 146.8 ps of slew at a register clock pin (limit 60 at TT). The third slice
netlist, with one copy of the down lane's activation per column, showed why once the tree was
built (SS, placement parasitics)::

    flops 3186 arrival min 386.0 mean 485.5 max 597.8
    slew max 106.0, >50: 409, >60: 210
    u_down_lane/u_sum_gate/u_icg             clk 231.8 gclk 273.8
    u_hidden_store/u_write_gate/u_icg        clk 412.8 gclk 437.4

The tree builder taps the 14 clock gates at arrivals up to 180 ps apart, and it leaves nets of
up to about 150 sinks unclustered (``Leaf buffers 0`` in its report), so one leaf wire serves
15 registers spread over 56 um. Its ``-balance_levels`` option is obsolete in this OpenROAD and
changed nothing.

We added a step after the tree (flow/scripts/clock_balance.tcl). It splits every leaf whose
registers see more than 45 ps at SS into parts of at most eight registers, each behind a
buffer at its centre, and gives each SRAM with a slow clock pin a buffer of its own. It then
delays early clock gates and early leaves with BUFx2 chains (26.5 ps each) towards the 90th
percentile of the leaf arrivals. The clock gates are moved to the centre of their registers
before the tree is built. On the same netlist:

.. list-table::
   :header-rows: 1

   * - tree
     - register arrivals at SS (ps)
     - worst register clock slew at SS (ps)
     - buffers added
   * - tree builder alone
     - 386 to 598
     - 106
     - 0
   * - with the balance step
     - 552 to 624
     - 45
     - 742

The first try of the full run then failed global routing::

    M5              544818        109109           20.03%             1 /  8 / 1859
    [ERROR GRT-0116] Global routing finished with congestion.

All the overflow lay in the bottom 40 um, over the row of partial-output register files. The
SRAMs had just been given M5 straps of their own at a fifth of the core's strap pitch, to
lower their IR drop, and those straps took a quarter of the vertical M5 tracks where the
partial sums climb to the adder trees. Lowering the reserve on M3 and M5 alone (0.15 and
0.10) still overflowed after 58 extra iterations. With the macro straps at half the core's
pitch and the same reserves, global routing converged after 6 extra iterations.

Results of the third routed run (8 threads, SS and FF loaded together, the flow's own
extraction for the final row):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS FF (ps)
     - overflow
     - router violations
     - utilization
   * - clock tree, repaired
     - 5
     - -76.7
     - -2,973
     - +17.4
     -
     -
     - 47.7%
   * - global route, repaired
     - 9
     - -54.8
     - -879
     - +23.8
     - 0 (6 extra iterations)
     -
     - 48.2%
   * - detailed route
     - 25
     -
     -
     -
     -
     - 0
     - 48.2%
   * - final, extracted
     - 1
     - -37.1
     - -474
     - -16.2
     -
     -
     - 48.2%

The worst setup path is still ``u_down_lane/scale_a[28]`` into ``product_a[62]`` (-37.1 ps),
so one copy of the activation per column did not remove the miss, which lies in the
multiplier itself. Next come the paths from the ``drn_ready`` input into the drain's clock
gate and output registers (-33.9 ps). A clock gate's own clock pin arrives about 200 ps
before its registers, and an enable path from an input port loses that time. The worst hold
path is ``rst_n`` into ``u_weight_banks/load_ce[1]`` (-16.2 ps at FF). Global route had left
+23.8 ps on hold at FF, so routing took 40 ps from it.

The SDC computes the port budgets from the mean register arrival when it is read. The clock
tree stage reads it before the balance step and before any parasitics are estimated, so the
port paths of this run were repaired against a stale reference (557 ps in the tree stage's
report, against a register mean of 534 ps after repair). The top's scripts read the SDC again
after balancing and after the global route estimate. The slice's scripts do not yet. The SRAM views are abstract and typical-only, so every figure
here is an estimate.

Fourth routed run
-----------------

Sign-off of the third run (commit 44b393b) passed 24 checks. VDD drop fell to 0.87% and clock
slew to 41.5 ps, but one VSS rail read 268 mV::

    fail drop/VSS: 42.601 % (at most 1.5), 268 mV at clkload111 (87.372, 30.78)

All 148 nodes over the limit lay on the rail at y = 30.78 um, the first rail above the output
banks and exactly on the edge of the macro grid's halo, where neither grid put a via. The
macro grid's halo now stops half a row short of the placement halo. The same run also reads
the SDC again after the balance step and delays each clock gate by what its latest leaf
lacks. The fourth run (commit 3789a8c, 7 threads; tree 6 minutes, global route 8, detailed
route 23) gave SIGNOFF FAIL only because the IR row in signoff/pending no longer matched a
miss. Both rails pass (VDD 0.86%, VSS 0.83%), clock slew is 44.2 ps, setup is -40.9 ps at
SS (32 endpoints, -376 ps in all), hold -8.2 ps at FF (2 endpoints) and port-register skew
65.5 ps at SS. The balance step still aims at the 90th percentile of the leaves, which leaves
the latest tenth up to 50 ps late, and those leaves hold the port registers that fail the
skew check. The top's run aims at the latest leaf instead. That has not been tried in the
slice.
