Slice clock structure and ECO repair, fifth routed slice
========================================================

The fourth routed slice (commit 3789a8c) missed setup by 40.9 ps at SS and port-register skew
by 15.5 ps, and its registers arrived 444 ps after the clock pin on average at SS. Tracing its
clock paths showed where the latency went::

    u_down_lane/stage4_valid$_SDFF_PN0_/CLK   565.3 ps   (latest register)
      clkbuf_regs_0_clk        320.3 ps
      delaybuf_58 .. _67      89.2 to 292.7 ps   (ten BUFx16f of latency balancing)
      port to clkbuf_0_clk     132.6 ps   (the pin drove 150 um of wire to the tree's root)

The tree builder gave each of the 14 clock gates a tree of its own (up to 519 registers and
three levels) and then delayed the ungated tree by up to ten buffers to match the slowest
gated branch. The gates themselves were tapped 200 to 350 ps before their registers, which is
what the enables from ports (``drn_ready``) lost.

Changes
-------

Commit 3c1493c, flow/scripts/clock_gates.tcl and flow/scripts/cts.tcl:

* Each gate is copied once per placed cluster of 12 registers, every copy on the same clock,
  enable and test enable, placed at its cluster's centre and drives the cluster directly. The
  copies are ICGx4. The 14 gates became 326.
* Only ``clk`` gets a tree (``-clk_nets clk``), so no gated branch has a tree of its own and
  the tree builder inserts no latency-balancing chains.
* A BUFx16f is placed under the ``clk`` pin after the tree is built, since the tree builder
  finds no clock on a net behind a buffer.
* The balance step balances the 1,104 registers on port paths again as a group, to within
  10 ps of the latest port leaf.
* The routed database is written as routed.odb, timed by the sign-off command
  (``--only parasitics,slack -D stage=routed``), and repaired on its parasitics in a scripted
  ECO stage (flow/scripts/eco_repair.tcl) before the final stage.

Clock tree stage, before and after, at SS on placement parasitics::

    fourth:  clock target 553.7 ps, leaf means 423.7 to 603.3 ps, 1013 buffers added
             cts slow: setup wns -80.3 ps
    fifth:   clock target 393.7 ps, leaf means 272.5 to 420.6 ps
             port leaves: 166 of 403, means 356.0 to 420.6 ps, 228 buffers added
             cts slow: setup wns 7.2 ps, hold wns 23.9 ps

Global route gave +0.6 ps setup and +33.0 / +24.0 ps hold (SS / FF) with no overflow, so
detailed routing started from there. Sign-off's timing of routed.odb passed every slack item
(+13.4 ps setup, +0.8 ps hold at FF). The ECO stage repaired 9 hold endpoints to its 5 ps
margin with 12 buffers and rerouted 25 nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless noted)
     - fourth routed slice (3789a8c)
     - fifth routed slice (3c1493c)
   * - verdict
     - OPEN, slack, clocks and record failing
     - every check passes but record, which this run writes
   * - setup at SS / TT / FF
     - -40.9 / not kept / not kept ps
     - +13.4 / +143.3 / +215.4 ps
   * - hold at SS / TT / FF
     - not kept / not kept / -8.2 ps
     - +31.0 / +21.6 / +5.3 ps
   * - mean register clock arrival at SS
     - 444 ps (port registers)
     - 338 ps
   * - insertion delay of the SS view (min, max)
     - 476 ps (max)
     - 237, 372 ps
   * - port-register skew at SS
     - 65.5 ps
     - 34.4 ps
   * - clock slew at TT
     - 44.2 ps
     - 59.2 ps (limit 60)
   * - IR drop VDD / VSS
     - 0.86% / 0.83%
     - 0.86% / 0.83%
   * - power at SS (estimate)
     - 113.7 mW
     - 114.5 mW
   * - routed cells (breakdown)
     - 42,387
     - 41,000
   * - hold buffers
     - 8,182
     - 6,821
   * - clock buffers, tree and balance
     - 662 and 1,013
     - 264 and 1,265
   * - clock gates
     - 14
     - 326
   * - utilization
     - 48.4%
     - 48.0%

Every figure that includes the SRAMs rests on their abstract, typical-only views and is an
estimate. The sign-off run took 13 minutes at ``-j 8``.

Still weak
----------

* Clock slew at TT is 59.2 ps against the specification's 60 ps, on a gate copy's cluster.
  The leaf split's threshold (45 ps at SS on placement parasitics) does not see the routed
  leaf wires.
* The balance step still pads 1,265 leaves with BUFx2 chains. The gated registers are one
  gate delay behind the tree's leaves, and the ungated ones are padded to them.
* The scan chains are stitched by location before the tree is built. In the fourth run about
  5,750 of the 8,182 hold buffers sat on scan paths into SI, and the fifth was not counted.
