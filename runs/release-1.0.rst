Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` built both levels and ECO A and B from a fresh clone into an empty build
folder on this machine, with an empty HOME, and ran the sign-off command with the release bars
on every level and revision, then the project's own checks and the hand-off folders. The SRAM
views are abstract and typical-only, so every timing, power and IR figure below is an estimate.

Command and commits
-------------------

- Started at 21:58 UTC on 2026-12-24 from a fresh clone of commit 72b16b6 as
  ``make signoff SIGNOFF_FLAGS="--release --record"``, with the ``build`` link pointing at an
  empty folder.
- The sign-off command refuses ``--release`` together with ``--record`` ("CI and releases
  compare figures with the record; write it in a run of your own"). The slice's run, which the
  recipe starts beside the top's layout, stopped at once with that message.
- Commit dda0c18 makes make keep ``--release`` and drop ``--record`` from that pair. It changes
  only the sign-off recipes (Makefile, flow/eco_layout.mk), which no stage's input stamp reads.
  At about 23:17, while the top was in layout, the checkout was moved to dda0c18 by a
  fast-forward pull, so every later sub-make (the three top-level sign-off runs, the checks and
  the hand-off) read dda0c18. The layouts are therefore what dda0c18 builds from a clean
  checkout: the recipe lines that built them are the same in both commits.
- The slice's release run was started by hand in the same checkout with the recipe's own
  command at dda0c18 (``signoff run signoff/ffn_slice.toml --out build/signoff/ffn_slice
  --release -j 5``). Its first run gave ``lock`` N/A, since no lock folder stood beside the
  checkout; the folder was linked beside it (as CI has it) and the run was repeated, with
  ``lock`` passing. The top's runs came after the link and checked the lock too.
- Ahead of the recipe's own check phase, and while ECO A and B were in layout, ``make
  signoff-checks`` (with the top's GDS taken as made) and ``make handoff-base handoff-eco_a``
  were run by hand in the same checkout, to read the results early. The recipe ran the checks
  again after the sign-off runs; the hand-off of base and A was up to date by its stamp and was
  not written again.
- The recipe ended with status 1 (make: Error 1, exit 2), because the slice's first run inside
  it was refused. No other part of the recipe failed (below).

Layout
------

The slice's netlists (synthesized, routed and final) are identical, byte for byte, to this
machine's stage build of the same flow, and its sign-off figures equal the recorded ones. The
top's route differs from the stage build (total wire length 439,762 um against 441,783 um
after detailed routing), so its figures differ within the record's bars.

.. list-table::
   :header-rows: 1

   * - part
     - ended (UTC)
     - result
   * - slice to GDS and views
     - 22:57
     - 41,000 routed cells
   * - top to GDS
     - 01:21
     - routed repair from -26.7 ps to +20.1 ps at SS on the flow's extraction; final +1.4 ps
       setup at SS, hold +9.9 ps at SS and +9.2 ps at FF (flow's own timing)
   * - ECO A to GDS
     - 01:48
     - 41 cells added (12 spares used), 0 moved, 9 removed; 22 threshold swaps; +1.7 ps at SS
       (flow's own timing)
   * - ECO B to GDS
     - 02:13
     - 275 cells added (23 spares used), 0 moved, 47 removed; 1 threshold swap; +1.1 ps at SS
       (flow's own timing)

Sign-off command, release bars
------------------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
     - other figures
   * - ffn_slice
     - SIGNOFF PASS, 29 checks (not applicable: frozen, antenna, rebuilt, levels, faults)
     - +13.4 / +143.3 / +215.4
     - +31.0 / +21.6 / +5.3
     - port-register skew 34.4 ps at SS; clock slew 59.2 ps at TT; IR 0.86% VDD, 0.83% VSS;
       power 114.5 mW; DRC 258 rules, 0 markers; mutants 27 of 30 and 16 of 20; coverage 100%
       lines and branches
   * - ffn_unit-base
     - SIGNOFF PASS, 30 checks (not applicable: frozen, antenna, rebuilt, faults)
     - +1.4 / +126.0 / +177.8
     - +9.9 / +9.9 / +9.2
     - port-register skew 33.0 / 26.4 / 22.1 ps, mean register arrival 619.9 ps at SS; clock
       slew 27.6 ps at TT; IR 1.42% VDD, 1.42% VSS; power 473.8 mW; DRC 258 rules, 0 markers;
       mutants 28 of 30 and 16 of 20; coverage 100% lines, 99.4% branches
   * - ffn_unit-eco_a
     - SIGNOFF PASS, 31 checks (not applicable: antenna, rebuilt, faults)
     - +1.7 / +125.0 / +178.7
     - +10.3 / +10.3 / +9.6
     - frozen: 0 changes; goals: 256 conflict stalls (at most 383), 41 cells; equiv and rtl pass
   * - ffn_unit-eco_b
     - SIGNOFF PASS, 32 checks (not applicable: antenna, rebuilt)
     - +1.1 / +127.0 / +179.2
     - +8.6 / +8.9 / +9.0
     - frozen: 0 changes; goals: 275 cells; faults: the CAP_OVERFLOW clear-and-set collision
       caught by the bench; equiv and rtl pass

Each run's record check compared its figures with runs/signoff.csv, which holds the stage
builds' figures, and passed. The clean build's setup slack at SS lies 9.6, 9.2 and 11.9 ps
below the recorded +11.0, +10.8 and +13.0 ps (the bar is 20 ps), and its hold slack at FF
5.2 to 6.4 ps above. runs/signoff.csv was not written again from the clean build: that needs a
whole run with ``--record`` of its own on each level, which did not fit in this session.

Project checks
--------------

Each check ran in the recipe's check phase, after the sign-off runs, on the clean build.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO A
     - ECO B
   * - flat timing, func: setup at SS, hold at FF (ps); unconstrained
     - +1.4, +4.5; 0
     - +1.7, +4.5; 0
     - +1.1, +4.5; 0
   * - flat timing, shift: hold at SS, TT, FF (ps)
     - +9.9, +8.4, +4.5
     - +10.3, +8.8, +4.5
     - +8.6, +7.4, +4.5
   * - scan shift (chains, flops, mismatches)
     - 20, 18,847, 0 (slice 4, 3,186, 0)
     - 20, 18,847, 0
     - 20, 18,850, 0
   * - picker loop, setup at SS (ps)
     - +156.2 (flow's extraction)
     - +161.5 (sign-off parasitics)
     - +161.6 (sign-off parasitics)
   * - targets
     - 7 of 7: utilization 48.03%, widest channel 10.8 um, SLVT 0% at both levels, combined
       IR 2.28% VDD and 2.25% VSS, score to first weight word 7 edges
     - 
     - 
   * - supply comparison with the start database
     - 
     - 90,470 shapes, equal
     - 90,470 shapes, equal
   * - workload on RTL, conflict stall and lone-issue cycles
     - 384, 288
     - 256, 352; 2,048 beats, 0 differ
     - 
   * - routed cells (hold buffers)
     - 53,815 (11,494); slice 41,000 (6,821)
     - 
     - 

Four-state reset passed (7 of 7 outputs known). Every ``-fails`` target caught its bad input:
swapped and cut scan inputs, the unreset ``hreadyout``, the renamed slice, the missing and the
hollow SPEF, each target's bad input, the renamed gate, the moved strap and the flipped result
bit.

``make handoff`` wrote base, A and B from this build (each MANIFEST names commit dda0c18), and
``make handoff-check`` found all 28 files in each folder.

Time
----

The whole run took 370 minutes (21:58 to 04:09 UTC, by ``time``). The sign-off runs of base, A and B took 90 to 92 minutes side by
side at five jobs each, 75 to 77 of them in DRC.
