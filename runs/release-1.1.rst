Release 1.1: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--release`` built both levels and ECO A and B from a fresh clone
of commit 9b9831b into an empty build folder on this machine, with an empty HOME and the lock
folder beside the checkout as CI has it, and ran the sign-off command with the release bars on
every level and revision, then the project's own checks and the hand-off folders. Nothing was
run by hand inside that checkout. The SRAM views are abstract and typical-only, so every
timing, power and IR figure below is an estimate.

Command and commits
-------------------

- Started at 00:44 UTC on 2026-12-26 as ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
  clone of commit 9b9831b (flow of the slice at a806c4a and of the top at 97f1c7c; no later
  commit changes a stage's input), with the ``build`` link pointing at an empty folder and
  HOME at an empty folder.
- The recipe ended at 05:27 UTC with status 0 (``make`` exit 0), after 283 minutes (release
  1.0's run took 370), with every part passing: the slice's run beside the top's layout, the
  top's, A's and B's layouts, their three sign-off runs, the project's checks and ``-fails``
  targets, the hand-off and its check. The checkout was not touched while it ran (``git
  status`` clean after it).

.. list-table::
   :header-rows: 1

   * - part
     - ended (UTC)
     - result
   * - slice to GDS and views
     - 01:26
     - 35,342 routed cells, 1,002 hold buffers
   * - slice's sign-off run
     - 01:45
     - SIGNOFF PASS (below)
   * - top to GDS
     - 03:05
     - 45,237 routed cells, 3,046 hold buffers
   * - ECO A to GDS
     - 03:28
     - 41 cells added (12 spares used), 0 moved, 9 removed
   * - ECO B to GDS
     - 03:46
     - 273 cells added (25 spares used), 0 moved, 48 removed
   * - sign-off runs of base, A and B
     - 04:49 to 04:53
     - SIGNOFF PASS on each (below)
   * - project checks, hand-off and its check
     - 05:27
     - all pass (below)

Same build as the stage build (finding 1)
-----------------------------------------

Every build runs at 8 threads (commit a0df6e0), so the release build should equal the stage
build that runs/signoff.csv records. The routed and final files of each level were compared
with the stage build's (``sha256sum`` of each file; in the synthesized netlists the ``src``
attributes, which name the checkout's folder, were left out, and in the SPEF files the
``*DATE`` line):

.. list-table::
   :header-rows: 1

   * - level
     - files compared
     - result
   * - ffn_slice
     - synth.v, routed.v, routed.def, final.v, final.def, final.spef, scan_chains.txt
     - equal
   * - ffn_unit (base)
     - 1_synth.v, routed.v, routed.def, routed.spef, final.v, final.def, final.spef,
       scan_chains.txt
     - equal
   * - ECO A, ECO B
     - synth.v, final.v, final.def, final.spef, scan_chains.txt, for each
     - equal

The final GDS files of slice, top, A and B have the same sizes as the stage build's and differ
in 1,264, 1,504, 1,512 and 1,512 bytes; read record by record (a short script, not committed),
all of them lie in the dates of the library and structure headers, and every other record is
equal. The release run finished the slice at 01:26, the top at 03:05, A at 03:28 and B at
03:46. The stage build's slice dates from 2026-12-25 12:49 and its top from
19:51, both made by make's stage targets in the working checkout at the same flow commits.
Finding 1 is therefore closed on this build: the stage build and ``make signoff`` give the same
databases at both levels.

Sign-off command, release bars
------------------------------

The slice's run went beside the top's layout (01:26 to 01:45, 5 jobs), and the runs of base,
A and B side by side after ECO B's layout (03:46 to 04:49, 04:49 and 04:53, 5 jobs each; DRC
took 63 to 64 minutes of each).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
     - other figures
   * - ffn_slice
     - SIGNOFF PASS, 29 checks (not applicable: frozen, antenna, rebuilt, levels, faults)
     - +5.4 / +161.9 / +236.1
     - +17.3 / +14.2 / +4.8
     - port-register skew 36.1 ps at SS; clock slew 39.8 ps at TT; IR 0.86% VDD, 0.83% VSS;
       power 114.2 mW; DRC 258 rules, 0 markers; mutants 27 of 30 and 16 of 20; coverage 100%
       lines and branches
   * - ffn_unit-base
     - SIGNOFF PASS, 30 checks (not applicable: frozen, antenna, rebuilt, faults)
     - +6.2 / +123.9 / +178.4
     - +15.9 / +11.6 / +7.2
     - port-register skew 24.7 / 19.7 / 17.7 ps, mean register arrival 613.3 ps at SS; clock
       slew 31.3 ps at TT; IR 1.42% VDD, 1.41% VSS; power 471.5 mW; DRC 258 rules, 0 markers;
       mutants 28 of 30 and 16 of 20; coverage 100% lines, 99.4% branches
   * - ffn_unit-eco_a
     - SIGNOFF PASS, 31 checks (not applicable: antenna, rebuilt, faults)
     - +9.5 / +123.7 / +178.1
     - +16.1 / +11.7 / +7.2
     - frozen: 0 changes; goals: 256 conflict stalls (at most 383), 41 cells; equiv and rtl pass
   * - ffn_unit-eco_b
     - SIGNOFF PASS, 32 checks (not applicable: antenna, rebuilt)
     - +10.4 / +124.6 / +178.5
     - +14.9 / +10.8 / +7.2
     - frozen: 0 changes; goals: 273 cells; faults: the CAP_OVERFLOW clear-and-set collision
       caught by the bench; equiv and rtl pass

The slack columns are the ``func`` mode. In ``shift`` mode (10 ns clocks) hold is the same as
in ``func`` on every level and corner, and setup is above 8.6 ns. Each run's lock check passed
(62 locked files, pending empty), and each record check found every recorded figure equal to
runs/signoff.csv (setup, hold and power among them), since the record was written from the
stage build, which this build equals.

Register arrival at ``clk`` (scripts/clock_arrivals.py on the runs' SS and FF tables, func
mode), min / mean / max:

.. list-table::
   :header-rows: 1

   * - level
     - SS (ps)
     - FF (ps)
     - release 1.0, SS (ps)
   * - ffn_slice (3,186 registers)
     - 296.8 / 337.1 / 373.3
     - 184.1 / 214.5 / 249.4
     - 296.0 / 337.6 / 372.1
   * - ffn_unit-base (6,015 sinks)
     - 579.4 / 613.3 / 637.9
     - 346.6 / 374.9 / 392.6
     - 586.9 / 619.9 / 645.6

The flow also ran the sign-off command with ``--only`` inside the layout, as its stages do: the
slice's and the top's routed databases before their routed repair, whose parasitics the repair
reads (``slack`` fails there on the paths that the repair then mends: SIGNOFF FAIL in the log),
and the top's repaired database, whose parasitics the capture clock delay stage reads (SIGNOFF
PARTIAL). Those runs are inputs of the flow, not verdicts of the release.

Project checks
--------------

Each check ran in the recipe's check phase, after the sign-off runs, on this build.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO A
     - ECO B
   * - flat timing, func: setup at SS, hold at FF (ps); unconstrained
     - +5.3, +5.1; 0
     - +5.3, +5.1; 0
     - +5.3, +5.1; 0
   * - flat timing, shift: hold at SS, TT, FF (ps)
     - +15.9, +10.0, +5.1
     - +16.1, +10.1, +5.1
     - +14.9, +9.2, +5.1
   * - scan shift (chains, flops, mismatches)
     - 20, 18,847, 0 (slice 4, 3,186, 0)
     - 20, 18,847, 0
     - 20, 18,850, 0
   * - picker loop, setup at SS (ps)
     - +110.6 (flow's extraction)
     - +115.9 (sign-off parasitics)
     - +115.9 (sign-off parasitics)
   * - targets
     - 7 of 7: utilization 46.64%, widest channel 10.8 um, SLVT 0% at both levels (0 of
       35,342 and 0 of 45,237 cells), combined IR 2.28% VDD and 2.25% VSS, score to first
       weight word 7 edges worst, 6 best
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
   * - cell breakdown
     - every cell classified at both levels, synthesized and routed; the four tables equal
       the stage build's
     - 
     - 

Four-state reset passed (7 of 7 outputs known at 1,226 edges). Every ``-fails`` target caught
its bad input: +5.3, +5.1; 0ILS

``make handoff`` wrote base, A and B from this build (each MANIFEST names commit 9b9831b), and
``make handoff-check`` found all 28 files in each folder. Each folder's figures.txt equals the
stage build's but for its first line, which names the folder.

Flat timing of the slice alone
------------------------------

The recipe times the top flat with its four slices; the slice alone is not part of it. ``make
flat-timing FLAT_LEVEL=ffn_slice`` was run at commit 9b9831b on the stage build, whose slice
equals this build's file for file (48 s): func setup +5.4 ps at SS, hold +17.3 ps at SS and
+2.6 ps at FF, the latter from the input ``wld_word[0]`` into ``u_weight_banks/load_ce[1]``;
shift passes (hold +5.1 ps at FF); 0 unconstrained endpoints in both modes. The sign-off
command's run of the slice reads +4.8 ps as its worst hold at FF; both pass, and the README
lists the thin margin at that input.

Record of this build
--------------------

The record was written again from this build, in checkouts of the same commit whose ``build``
link points at the release's build folder, with ``--out`` outside it, so that nothing in the
release's own checkout changed. Each run took the checks whose figures the record holds
(``--only bench,size,placement,routing,power,slack,constrained,exceptions``, with ``frozen``
and ``goals`` for A and B, and ``--record``); the sign-off command renews those figures only,
which are all the figures that runs/signoff.csv holds.

.. list-table::
   :header-rows: 1

   * - level
     - checks run with ``--record``
     - time (4 jobs)
     - runs/signoff.csv
   * - ffn_slice
     - bench, size, placement, routing, power, slack, constrained, exceptions (15 figures)
     - 6 min 28 s, beside the top's layout
     - unchanged
   * - ffn_unit-base
     - the same (16 figures)
     - 10 min 17 s, beside ECO A's layout
     - unchanged
   * - ffn_unit-eco_a
     - the same with frozen and goals (17 figures)
     - 12 min 11 s, beside ECO B's layout
     - unchanged
   * - ffn_unit-eco_b
     - the same with frozen and goals (17 figures)
     - 10 min 45 s, beside the recipe's check phase, after the three sign-off runs had ended
     - unchanged

The same kind of run on the stage build, before the release (the slice at 4 jobs, 6 min 21 s;
ECO B at 4 jobs, 13 min 29 s), also left the file unchanged.
