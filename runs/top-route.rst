Top through clock tree, routing and GDS
=======================================

The top was taken past placement for the first time, on the views of the third routed slice
(commit 44b393b), written one corner per session. A dry run on views of a slice clock-tree
database came first. It found that OpenSTA has no ``all_fanin`` (the scripts use
``get_fanin``), that the strip was too narrow to route, and that ``hresetn``, whose bus input
delay is 900 ps, could not meet the clk-period bound on its crossing into the clk domain once
the tree was built. That crossing passes only through its own synchronizer and is no longer
timed (flow/ffn_unit.common.sdc gives the reason).

Strip height
------------

With the 30 um strip, global placement ended with a weighted routing congestion of 1.01, and
global routing was still removing overflow after 76 extra iterations when it was stopped. The
top's cells take only about 40% of the strip's rows, so the strip is short of routing, not of
rows: 1,560 north pins and the wires from them into the four slices all pass through it. At
40 um (outline 473.904 x 321.840 um) global routing converged after 5 extra iterations with no
overflow.

Clock tree
----------

The tree builder balances the top's registers against each slice's register arrival, which is
the slice's clock pin plus the insertion delay of its view (479 ps at SS). It put the top's
registers about 115 ps after the slices' own, and it tapped the leaves up to 106 ps apart::

    clock target 961.3 ps, leaf means 855.1 to 961.3 ps
    balanced clock leaves: means 931.1 to 965.5 ps, 925 buffers added
    u_slice0: 7 delay buffers on the clock pin, registers at 936.5 ps against 948.7 ps

The slice's balance step (flow/scripts/clock_balance.tcl) now runs at the top too, with the
latest leaf as its target, and each slice's clock pin gets a strong buffer and a chain ahead of
it until the slice's registers meet the top's mean. A chain of BUFx2 straight on the slice pin
read 107 ps in its last stage, because that pin's load is the slice's whole clock root. After
the tree the slices' registers arrive between 950 and 986 ps at SS, against 973 to 979 ps for
the top registers that face them.

The top's registers therefore arrive about 950 ps after the clock port at SS. The inputs are
timed from a register near the mean arrival, early, into registers whose late arrival carries
the 5% derate, so each of the 1,560 stream inputs needs about 190 ps of hold delay at SS. Hold
repair then stopped with the stock cap::

    [INFO RSZ-0032] Inserted 8506 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With a cap of 60% it inserted 12,488 hold buffers and closed hold at both corners.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS FF (ps)
     - overflow
     - cells
   * - placed
     - +27.9
     - 0
     - -7.4 (ideal clocks)
     -
     - 37,309
   * - clock tree, repaired
     - -157.0
     - -19,075
     - +5.2
     -
     - 55,649
   * - global route, repaired
     - -172.7
     - -17,189
     - +0.2
     - 0 (5 extra iterations)
     - 56,228

The worst setup paths start at ``res_ready`` and end at the result stage's clock gate and its
output registers. The gate drives the 512 result registers and is clocked 346 ps before them,
and the input's 550 ps inside the top lose that time. ``wgt_valid`` into the weight loader
misses in the same way. The SRAM views are abstract and typical-only, so these figures are
estimates.

Sign-off
--------

The command ran on every check of the routed top (commit bb925a3, the third slice run's
views) and gave SIGNOFF FAIL with 21 checks passing, DRC, LVS, equivalence, the bench on RTL
and netlist, coverage, mutants and port-register skew among them::

    SIGNOFF FAIL ffn_unit (not signed off): 21 passed; failed: structure, crossings, grid, ir,
    slack, clocks, electrical, record; open: levels

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause, and what followed
   * - slack
     - setup -123.4 ps at SS (356 endpoints, -7.9 ns in all); hold -17.5 ps at FF, -16.6 ps
       at SS, -16.3 ps at TT (20 endpoints at FF)
     - the result stage's clock gate against ``res_ready``, as above; scan paths
   * - electrical
     - 47 pins over the 320 ps slew limit at SS, worst 476.7 ps in ``u_activation``
     - left by repair_design
   * - clocks
     - clock slew 77.3 ps at TT on 8 result-stage registers (limit 60)
     - a long leaf under the result stage's gate
   * - structure
     - hburst, hprot and htrans[0] unread
     - intended; listed under ``[[allow]]`` after the run, and a structure-only run passed
   * - crossings
     - 8,338 crossings with no entry
     - the configuration named none; the bridge's entries were added after the run, and a
       crossings-only run passed
   * - grid, ir
     - 124 spare-cell supply pins on no net, so the IR analysis stopped
     - global_connect skips dont_touch cells; the final stage now ties them, and a grid and
       IR run on the mended database followed
   * - levels, record
     - the slice's own verdict is OPEN, and no run is recorded yet
     - recorded once both levels pass

The mended database differs from the signed one only in the spares' supply connections. Its
GDS was not written again, since the geometry is the same.
