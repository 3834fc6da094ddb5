Physical ECO A and B on the second routed top
=============================================

We ran the physical ECO stage on a copy of the second routed top (flow at commit 08a3acb, RTL
at 1717d2b), A on the base and B on A's result, from a work tree at commit 51fe80c::

    make eco-b-gds ECO_BASE=<copy of the second routed top> SLICE_ABSTRACT_DIR=<the fifth slice's views>

This base is the one that the README's second-top figures come from. The third routed top was
built afterwards and is not the start of these runs, so they are a development pass on the
revision before it. The slice views already carried the 120 ps input edge limit (commit
f5e2e69), which the base was not routed against. The SRAM views are abstract, so every timing
figure below is an estimate.

ECO A
-----

The cone script found the same 51 gates and shared trees as on the first routed top::

    eco_cones: 8 changed and 0 new registers, 2 changed ports
    eco_cones: 51 gates and 0 flops to add, 58 pins to move
    eco a: 39 cells added, 12 spares used, 0 moved, 9 removed
    eco a: added plus moved 39, limit 400

The detailed route over every signal net took eight passes (13,856, 1,586, 1,008, 53, 3, 1,
1 and 0 violations) on 4 threads. The flow's final stage read setup -18.3 ps at SS and hold
-4.6 ps at FF, against -14.5 and -3.0 ps for the base on the same extraction.

ECO B
-----

B started from A's result with the spare fix of commit f867065::

    eco_cones: 1 changed and 3 new registers, 1 changed ports
    eco_cones: 295 gates and 3 flops to add, 2 pins to move
    eco b: 275 cells added, 23 spares used, 0 moved, 47 removed
    eco b: added plus moved 275, limit 400

The new flops joined ungated leaves of ``clk`` and chain 17 (2,005 to 2,008 flops). The
detailed route took eight passes (13,941 to 0 violations). The flow's final stage read setup
-17.2 ps at SS and hold -4.9 ps at FF.

Checks
------

The sign-off command's logic and timing groups on each revision (``make eco-a-check
eco-a-timing`` and the same for B, with the slice views named by ``ECO_SIGNOFF_ARGS``):

.. list-table::
   :header-rows: 1

   * - check
     - A
     - B
   * - structure
     - PASS
     - PASS
   * - equiv (against the resynthesized patched RTL)
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - rtl (against the patched design)
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - frozen (clock tree, pins, pin order, outline, placement)
     - PASS, 9 listed changes
     - PASS, 3 clock-tree and 47 placement changes listed
   * - cells added, moved, removed
     - 39, 0, 9
     - 275, 0, 47
   * - slack, 36 items
     - PASS: setup +5.3 ps at SS, hold +1.6 ps at FF
     - PASS: setup +2.5 ps at SS, hold +0.9 ps at FF
   * - clocks
     - OPEN: the base's clock slew, 83.1 ps at TT on 9 pins; port skew 42.3 ps
     - OPEN: the base's clock slew, 83.2 ps at TT on 9 pins; port skew 42.7 ps
   * - picker loop at SS, sign-off parasitics
     - +124.0 ps, 0 of 602 endpoints negative
     - +110.9 ps, 0 of 601 endpoints negative
   * - supply wiring against the start database
     - PASS, 90,470 shapes the same
     - PASS, 90,470 shapes the same
   * - scan shift with the revision's listing
     - PASS, 20 chains, 18,847 flops
     - PASS, 20 chains, 18,850 flops

The scan shift first failed on both revisions, because the ECO stage named the clock of every
gated flop "gated" and the shift run refused a chain that mixes clocks. The listing is now
traced by flow/scripts/eco_chains.tcl in a stage of its own, and the listings above come from that script on the same databases.

The full sign-off run (DRC, power, IR drop, gate-level bench) was not made on A or B.

Workload on the netlists
------------------------

``scripts/eco_workload.py`` ran the sustained workload on the base's and A's final netlists
of these runs, with the slice's RTL inside::

    revision     conflict stall cycles   lone-issue cycles
    base                           384                 288
    eco_a                          256                 352

    result streams: 2048 and 2048 beats, 0 differ
    eco-workload: PASS

The figures equal those of the RTL runs and the model's prediction.
