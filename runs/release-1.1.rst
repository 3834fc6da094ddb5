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
- The sign-off runs, the project's checks and the hand-off had not ended when this part of the
  record was written (03:50); the rest follows below once they have.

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
     - not run yet: it waits for the end of the release's three sign-off runs, for memory
     - 

The same kind of run on the stage build, before the release (the slice at 4 jobs, 6 min 21 s;
ECO B at 4 jobs, 13 min 29 s), also left the file unchanged.
