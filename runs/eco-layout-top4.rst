Physical ECO A and B on the fourth routed top
=============================================

We ran the physical ECO stage on the fourth routed top's final database (flow at commit
bbb0f40, signed off at 1762210), A on the base and B on A's result, in this machine's build
(``make THREADS=6 eco-a-gds``, then ``make THREADS=8 eco-b-gds``). The ECO RTL is the patched
copy of the frozen RTL, synthesized again with the top's own synthesis. The SRAM views are
abstract, so every timing and power figure below is an estimate.

First pass: the stage as it was, with incremental routing
----------------------------------------------------------

The stage had routed every signal net again, which moved base paths by up to 20 ps on the
fourth top (runs/slice-launch-top-eco.rst), more than the base's 11 ps of setup at SS. From
commit c1fbf5f it routes only the changed nets (incremental global and detailed routing), with
the full reroute kept as a fallback if the detailed router stops. A then added 39 cells
(12 spares used), moved none, rerouted 108 nets to 0 violations in 30 min on 6 threads, and B
added 275 (23 spares), moved none, rerouted 483 nets to 0 violations in 31 min on 6 threads.

A whole sign-off run of A then failed ``electrical``::

    fail slew/func/SS: 37 pins over; worst u_neuron_queue/_2872_/A2 0.501 ns (at most 0.32)

The 37 pins are the loads of one net, ``eco_a_net51``: the patch's tail_shift cone takes over the
base's buffer tree that it shared with head_shift (doc/plan.rst, section Physical ECO), and the
new cone's last gate, a NOR2x1 (u_picker/_128_), drove all 37 queue loads without the buffers
that the base's repair had given them. B, built on A, failed the same way (``signoff run ...
-D variant=eco_b --only parasitics,electrical,slack``). The earlier runs of the stage
(runs/eco-layout-top2.rst) had timed A and B with ``--only`` and never ran the electrical check.

Fix (c6254a9): each net that the patch touched and whose driver's slew on the placement estimate
is over 240 ps at SS gets BUFx4 buffers of at most 24 loads each. On A that is this one net, two
buffers, with outputs of 85.2 and 55.4 ps on the estimate; B adds none.

Second pass: flat timing of B
-----------------------------

With the buffers, A's flat timing passed (func setup +1.1 ps at SS), but B's read -1.0 ps at SS
on the base's ``drn_valid`` path into the result stage's gate copy g_entry[1] copy14. The data
path was the same to the picosecond; the capture clock arrived 3.5 ps earlier, because the
incremental detailed route had rerouted the trunk net ``clkbuf_1_0_0_clk`` (11.0 fF on A, 8.9 fF
on B), which B did not touch.

Fix (67c5e5d): a stage after the ECO (flow/scripts/eco_vt.tcl) reads the routed revision with
the flow's extraction and the base repair's late derate of 1.14 on the slices, and swaps the
regular-threshold data cells of each path under 20 ps of setup at SS to their low-threshold
twins (same outline and pins, so no cell moves and no wire changes), undoing a swap that leaves
under 5 ps of hold through the cell. Its first version extracted in the same session and wrote
that database: the GDS of A came out 5.6 MB smaller, because extraction drops the router's
patches from the database in memory (as flow/scripts/top_final.tcl notes). The extraction now
runs in a session of its own (flow/scripts/eco_extract.tcl), and the GDS is again the size of
the routed one.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - cells added, spares used, moved, removed
     - 41 (2 slew buffers), 12, 0, 9
     - 275, 23, 0, 47
   * - nets rerouted, detailed route
     - 110, incremental, 0 violations
     - 483, incremental, 0 violations
   * - threshold swaps
     - 8 (derated setup +4.8 to +10.8 ps, hold +3.1 ps at FF unchanged)
     - 0 (derated setup +13.0 ps, the drn_valid path already swapped in A)
   * - flat timing, func setup at SS; hold at FF func, shift
     - +10.8 ps; +4.5, +1.9 ps; 0 unconstrained
     - +13.0 ps; +4.5, +2.2 ps; 0 unconstrained
   * - picker loop at SS, sign-off parasitics
     - +161.4 ps, 0 of 600 endpoints negative
     - +162.0 ps
   * - scan shift with the revision's listing
     - PASS, 20 chains, 18,847 flops
     - PASS, 20 chains, 18,850 flops
   * - supply wiring against the start database
     - PASS, 90,470 shapes the same
     - PASS, 90,470 shapes the same
   * - hand-off folder, ``make handoff-check``
     - 28 files present
     - 28 files present

``make supply-compare-fails`` caught one VDD strap moved by 5.4 um, and ``make
eco-workload-fails`` caught one flipped result bit.

Workload on the netlists
------------------------

``make eco-workload ECO_WORKLOAD_ARGS="--base-netlist build/ffn_unit/final.v --eco-netlist
build/ffn_unit_eco_a/final.v"``, the slice's RTL inside::

    revision     conflict stall cycles   lone-issue cycles
    base                           384                 288
    eco_a                          256                 352

    result streams: 2048 and 2048 beats, 0 differ
    eco-workload: PASS

Whole sign-off runs
-------------------

``signoff run signoff/ffn_unit.toml -D variant=eco_a --out build/signoff/ffn_unit-eco_a -j 6
--record``, and the same for B at -j 7, the two side by side:

.. list-table::
   :header-rows: 1

   * - item
     - A
     - B
   * - verdict
     - SIGNOFF PASS, 30 checks (antenna, rebuilt, faults and record not applicable)
     - SIGNOFF PASS, 31 checks (faults: the CAP_OVERFLOW clear-and-set collision caught)
   * - equiv, rtl, frozen
     - pass; frozen: 0 changes to clock tree, pins, pin order, outline and placement
     - pass; frozen: 0 changes
   * - setup at SS / TT / FF (func)
     - +10.8 / +129.8 / +187.1 ps
     - +13.0 / +130.3 / +187.8 ps
   * - hold at SS / TT / FF (func)
     - +12.1 / +8.9 / +3.1 ps
     - +13.4 / +9.2 / +3.5 ps
   * - port-register skew at SS, clock slew at TT
     - 32.6 ps, 27.5 ps
     - 31.9 ps, 27.5 ps
   * - IR drop VDD / VSS
     - 1.42% / 1.42%
     - 1.42% / 1.42%
   * - power at SS on the workload
     - 473.8 mW
     - 473.8 mW
   * - DRC
     - 3 of 3, 3,856 s
     - 3 of 3, 3,350 s
   * - goals
     - conflict stall cycles 256 (at most 383), cells added or moved 41 (at most 400)
     - 256, and 275 (at most 400)

Their figures are in runs/signoff.csv. Not run on A or B: ``make targets`` (the picker loop
was run alone, above) and the combined IR drop, whose top figures equal the base's.
