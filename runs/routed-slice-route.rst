Routed slice
============

This is the second run from the placed slice to GDS. It followed the fixes of Ideal clocks
after the slice clock tree. Every stage after the tree now times propagated clocks, and the
inputs are buffered at their pins. The RTL, the placement and the scan chains are those of
the first run.

Stages
------

The chains are stitched by location into four chains of 768 and 769 flops, each running south
through a strip of the core and back north to the scan pins. ASAP7's scan flop has only QN, so
each flop passes on the inverse of its state. Chains 1 and 3 (769 flops) invert from
``scan_in`` to ``scan_out`` and chains 0 and 2 do not. ``build/ffn_slice/scan_chains.txt``
lists every flop with its chain, position and polarity for the scan shift simulation. The
slice has only ``clk`` and no synchronizer, so no chain mixes clocks or ends on one.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS FF (ps)
     - overflow
     - router violations
     - area (um2)
     - utilization
   * - scan chains
     - 0.1
     - not timed
     - not timed
     - not timed
     -
     -
     - as placed
     - 44.8%
   * - clock tree, repaired
     - 7.5
     - -75.0
     - -4,415
     - +6.7
     -
     -
     - 12,745
     - 46.7%
   * - global route, repaired
     - 9.5
     - -42.7
     - -283
     - +3.2
     - 0 (17 extra iterations)
     -
     - 12,839
     - 47.1%
   * - detailed route (8 threads)
     - 23
     -
     -
     -
     -
     - 0 (9,125 after the first pass)
     - 12,839
     - 47.1%
   * - final, extracted
     - 0.2
     - -29.2
     - -107
     - -12.2
     - 0
     - 0
     - 12,839
     - 47.1%

Each stage reports both corners from its own session. Fill, the GDS (KLayout, 1 minute) and
the three views (1 minute) follow. No antenna violation was reported, since the ASAP7
technology LEF has no antenna rules. The clock tree stage added 1,125 hold buffers by its
own count, and the routed database holds 5,593 cells named ``hold``.

Sign-off
--------

``signoff run`` on the final database gave::

    SIGNOFF FAIL ffn_slice (not signed off): 23 passed; failed: electrical, record; open: ir, slack, clocks

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - setup, func SS
     - -52.9 ps, 230 endpoints
     - -29.2 ps, 46 endpoints
   * - hold, FF (func and shift)
     - -37.5 ps, 119 endpoints
     - -12.2 ps, 20 endpoints
   * - port registers' skew, SS
     - 81 ps
     - 72 ps (limit 50)
   * - clock-pin slew, TT
     - 144 ps
     - 147 ps (limit 60)
   * - ports without a buffer
     - 32
     - 0
   * - static drop VDD / VSS
     - 1.87% / 1.76%
     - 1.87% / 1.76% (limit 1.5%)
   * - routing, DRC, LVS
     - pass
     - pass

``electrical`` and ``record`` failed only because their pending rows are stale. Nothing
fails under ``ffn_slice:electrical`` any more. The run was made with ``--record``, which
wrote ``runs/signoff.csv`` and so left the ``ffn_slice:record`` row with nothing under it.
That file was removed again, since the row is to be recorded once the slice passes.

What limits the slice now
-------------------------

* Setup: ``u_down_lane/scale_a`` to ``u_down_lane/product_a``, -29.2 ps. The path itself is
  about 830 ps, but ``scale_a`` behind the activation's clock gate is clocked at 541 ps and
  ``product_a`` behind the product gate at 375 ps (SS, global route). The tree leaves 166 ps
  of skew between the two gated branches.
* Hold: from ``u_drain/drn_data`` to the SI pins of the next flops in the chains, -12.2 ps at
  FF. Repair at global route stopped at 10 ps of margin (RSZ-0064) and detailed routing took
  the rest.
* The drain's clock leaves (``clknet_4_15_0_u_drain/drn_clk``, 12 flops on a BUFx12) reach
  147 ps of slew at TT, and 192 of the 1,104 port registers lie more than 50 ps from the mean
  arrival at SS. The tree builder's settings do not balance the gated branches or bound the
  slew. Both need a clock tree stage that builds the gated branches to a target.
* The static drop is a property of the power grid over the partial-output SRAM row and did
  not change with routing.

Not run or not checked: the scan shift simulation through the chains (the list is ready),
the placed-view targets of the top against the new routed views, flat timing with the top,
and which of the hold buffers sit in front of SRAM inputs. The SRAM views are typical-only, so
every figure that includes them is an estimate.
