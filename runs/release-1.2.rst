Release 1.2: make signoff on the slice input stage
==================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 848dba1, which
carries the top's slice input stage (20_inputs, commits 02c3016 and 4c45253), with an empty
HOME. It gave SIGNOFF PASS with the release bars on the slice, the base and ECO A. ECO B's
metal stage stopped on a predictor net, the flow was mended (commit 6f2f795), and B was laid
out once on the mended flow: it misses setup at SS by 12.6 ps, so **release 1.2 is not signed
off**. The SRAM views are abstract and typical-only, so every timing, power and IR figure below
is an estimate.

Command and build folder
------------------------

- Started at 21:02 UTC on 2026-12-28 as ``make signoff SIGNOFF_FLAGS=--release`` in a checkout
  of commit 848dba1 with a clean ``git status``. It ended at 23:41 UTC with status 1 (159
  minutes).
- The build folder was not empty. It held the build made from an empty folder on commit
  31ee63a and the slice input stage of commit 4c45253 (runs/slice-inputs.rst), on this machine
  at the fixed 8 threads. The content stamps therefore rebuilt only what had changed: stage
  20_inputs, whose script's comments had changed, ran again and wrote a database equal byte for
  byte to the earlier one, so the final database and GDS were kept; ECO A and B, whose rules go
  by file dates, were built again from the top's database, since the checkout's files were
  newer. A run from an empty build folder takes about seven hours here and was not made in this
  session, so this is not the release run from an empty folder that release 1.1 had.

.. list-table::
   :header-rows: 1

   * - part
     - ended (UTC)
     - result
   * - slice's sign-off run (beside the top's stages)
     - 21:28
     - **SIGNOFF PASS**, 29 checks
   * - top to GDS (20_inputs again: 2 repeaters, 1 capture delay, 2 registers clocked earlier,
       10 nets routed)
     - about 21:30
     - database equal to the earlier one
   * - ECO A to GDS
     - 22:01
     - 40 cells added or moved; its final DEF, netlist, SPEF and chain listing equal those of
       A's earlier layout on this base
   * - ECO B to GDS
     - about 22:15
     - **stopped** in flow/scripts/eco_metal.tcl (below)
   * - sign-off runs of base and A (B's run found no layout)
     - 23:19
     - **SIGNOFF PASS** on each
   * - project checks, hand-off and its check
     - 23:41
     - cell breakdown failed, B's checks and hand-off could not run (below)

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict (``--release``)
     - figures
   * - slice
     - **SIGNOFF PASS**, 29 checks (not applicable: frozen, antenna, rebuilt, levels, faults)
     - setup +1.8 / +150.9 / +230.5 ps and hold +17.0 / +11.3 / +5.4 ps at SS / TT / FF;
       port-register skew 42.3 ps; clock slew 46.9 ps; IR drop 0.86%; mutants 27 of 30 and 16 of
       20; coverage 100% lines and branches; 35,308 placed cells, 31,104 synthesized; power
       114.2 mW; record 17 of 17
   * - base
     - **SIGNOFF PASS**, 30 checks (not applicable: frozen, antenna, rebuilt, faults)
     - setup +10.5 / +125.8 / +182.9 ps and hold +9.6 / +6.2 / +5.3 ps at SS / TT / FF (shift
       hold +5.3 ps at FF); port-register skew 25.1 ps at SS; clock slew 28.8 ps; IR drop 1.42%;
       DRC 0 markers; mutants 29 of 30 and 16 of 20; coverage 100% lines, 99.7% branches;
       46,590 placed cells, 35,877 synthesized; cell area 6,280.5 um2; power 472.1 mW; record
       18 of 18
   * - ECO A
     - **SIGNOFF PASS**, 31 checks (not applicable: antenna, rebuilt, faults)
     - 40 cells added or moved; equivalence (6,140 registers) and RTL check pass, [frozen] 0
       changes outside the listed picker gates; setup +10.9 / +126.1 / +183.9 ps and hold +9.6 /
       +6.2 / +5.3 ps; skew 25.1 ps; 256 conflict stalls against the base's 384; DRC 0 markers;
       mutants 29 of 30 and 16 of 20; record 19 of 19
   * - ECO B
     - **SIGNOFF FAIL** on slack alone, 31 checks pass (not applicable: antenna, rebuilt); run
       on B's layout from commit 6f2f795 (section ECO B)
     - setup **-12.6** / +127.4 / +182.7 ps and hold +9.5 / +6.2 / +5.3 ps; 60 of 14,075
       endpoints miss setup at SS, by 323.6 ps in all, worst from
       ``u_predictor/score_neuron[1]`` into ``u_neuron_queue/entry[18][0]``; 0 cells changed,
       [frozen] 0 changes on M8, M9, V7, V8 and the base layers; equivalence (6,140 registers),
       RTL check and the CAP_OVERFLOW fault pass; skew 25.6 ps; DRC 0 markers; record 19 of 19

Project checks of the base (in the run)
---------------------------------------

- Scan shift: slice 4 chains, 3,186 flops; top with four slices 20 chains, 18,885 flops; no
  mismatch. The swapped and cut scan inputs were caught.
- Four-state: 7 of 7 control outputs known at 1,226 edges; the unreset ``hreadyout`` was
  caught.
- Flat timing on the sign-off runs' parasitics, a session a corner, 0 unconstrained endpoints:
  func setup +1.7 ps at SS (inside ``u_slice3``, ``product_b[1]`` into ``tree_b[14]``) and
  +141.2 ps at TT; func hold +7.7 / +8.5 / +2.7 ps at SS / TT / FF (``tok_data[145]`` into
  ``u_ingress/pin_data[145]`` at FF); shift hold +9.6 / +6.2 / +3.8 ps. Its three bad inputs
  were rejected.
- Targets, 7 of 7: utilization 46.64%, widest channel 10.8 um, SLVT 0% at both levels, IR drop
  of both levels 2.28% VDD and 2.25% VSS, picker loop +137.4 ps at SS, score to first up word 7
  edges worst and 6 best. The bad inputs failed all seven.
- Cell breakdown: **failed**, on two cells of the top that fit no class, ``max_length15892``
  (BUFx24) and ``max_length15893`` (BUFx16f), the repair's wire-length buffers. Commit ad8d214
  classes them as repair buffers; its run after the release run is in section After the run.
- ECO checks, hand-off and its check: not run in the release run, since their targets need B's
  database.

ECO B
-----

B's metal stage on A's database stopped::

    Error: eco_metal.tcl, 133 eco: u_predictor/_02436_ loses 52.8 ps of setup to the spares
    (-20.8 ps left) or reaches 51.1 ps of slew (start 14.1 ps), and no free BUFx2 beside its
    driver helps

``u_predictor/_02436_`` is the output of a MAJx2 (``_15729_``, at (126.9, 292.5) um) in the
chain of the score compare, and its one load is an OR4x1 2 um away. B needs its complement
for CAP_OVERFLOW, and the spare mapping gave that inverter the free INVx1 nearest to the
gate's aim point, ``spare_picker_3_0`` at (100.4, 300.6) um, 35 um away; the predictor's own
two INVx1 serve B's other two inverters. On A's sign-off parasitics the paths through the
driver have +31.1 ps at SS (+32.0 ps on the flow's placement estimate), from
``u_predictor/score_neuron`` through the compare into ``u_neuron_queue/entry``. On the earlier
stage build the same net kept +22.1 ps after its spare pin.

Three attempts, each in a scratch checkout with A's database of this run (equal files):

1. The stage as it was: a tap through the nearest free BUFx2 that helps, net by net. None
   helped, since the BUFx2 at 17 um from the driver went to ``u_predictor/net9651`` first:
   -20.8 ps, and the stop above.
2. The nets taken worst first, each keeping the free spare buffer that leaves its driver the
   most setup (commit 6f2f795). ``spare_predictor_0_12`` (BUFx2, 17 um) taps ``_02436_``:
   -12.0 ps at the driver on the placement estimate; the other BUFx2 within reach read -22.0 to
   -28.6 ps. A trial of other spare functions as the tap, not committed, read -12.2 ps for the
   HB1xp67 at 18 um and -23.4 ps or worse for an OR2x2 with its inputs joined. From this
   commit the stage reports a negative estimate and goes on, so that sign-off judges the
   routed change (doc/plan.rst, section Revision B on spares).
3. The compare computed again from start nets with at least 60 ps of setup (a trial of the
   spare mapping with the 3,331 nets of A's paths under 60 ps left out, not committed): 98
   predictor cells instead of 35, which found no free AND2x2 within 65 or 80 um and mapped only
   with a reach of 100 um; the metal stage then read -72.5 ps on ``u_predictor/_02426_``, which
   lost 111.5 ps to the spares, since the score registers that the new compare reads start the
   same paths.

B laid out on commit 6f2f795 (scratch checkout, A's database of this run, 21:51 to 22:11 UTC):
120 spares used, 2 as setup taps and 0 in series for hold, 227 nets rerouted, 0 cells added,
moved, removed or resized; on the flow's extraction its worst setup through the changed nets
was -12.6 ps and its worst hold +19.6 ps. Its whole run with the release bars (22:19 to 23:35
UTC, 5 jobs) is in the table above. A capture delay from spares was not tried: with the
inverter's pin on the net 127 endpoints were under zero and with the tap 60, more than the
free spares near the queue's registers.

The limit is the base: the predictor's compare paths keep about 31 ps at SS, and no free spare
lies within a few um of their drivers, while each um of wire on the MAJx2 costs about 2.5 ps.
A spare cluster beside the predictor's compare, or more setup margin on those paths, needs a
new base layout and with it new A and B layouts; it was not made in this session. B's setup
miss belongs in signoff/pending as ``ffn_unit-eco_b:slack:setup/func/SS``, but the sign-off
command's lock check fails on a row that the locked list does not hold (seen in a run of lock
and design on B), so the row is not committed and the miss stands in the README's open items.

After the run
-------------

On commit ad8d214 (eco_metal.tcl of 6f2f795, the cell breakdown class of ad8d214), in the same
checkout and build folder: ``make eco-b-gds`` built B again, ``make cell-breakdown
cell-breakdown-fails signoff-eco-checks handoff handoff-check`` ran the checks that the release
run could not. B's whole sign-off run was not repeated in that checkout; B's sign-off folder
from the scratch checkout was copied beside the others for the checks that read it, after B's
final DEF, netlist, SPEF and chain listing were compared with the scratch checkout's (equal).
It ran from 01:39 to 02:30 UTC on 2026-12-29 and ended with status 2, on B's flat timing
alone:

- ``make eco-b-gds``: the same log lines as in the scratch checkout (``spare_predictor_0_12``
  taps ``u_predictor/_02436_``, -12.0 ps at its driver), and B's final DEF, netlist, SPEF
  (without its date line) and chain listing equal the scratch checkout's.
- Cell breakdown: every cell classified in the slice's and the top's synthesized and routed
  netlists; the renamed gate was caught. Slice 31,122 synthesized cells and 35,308 routed, 1,007
  hold buffers (102.5 um2); top 35,882 and 46,590, 3,296 hold buffers (305.1 um2), 532 spare
  cells (55.8 um2).
- Picker loop on the sign-off parasitics: A +157.3 ps, B +156.6 ps at SS.
- Scan shift: A and B, 20 chains and 18,885 flops each, no mismatch; B's traced chains are A's.
- Flat timing on the sign-off runs' parasitics, a session a corner, 0 unconstrained endpoints:
  A func setup +1.7 ps at SS, hold +7.3 / +7.3 / +5.3 ps at SS / TT / FF, shift hold +3.1 ps at
  FF (pass); **B func setup -12.6 ps at SS** (TNS -323.6 ps, from
  ``u_predictor/score_neuron[1]`` into ``u_neuron_queue/entry[18][0]``, as in sign-off), hold
  +8.1 / +6.8 / +5.7 ps, shift hold +4.0 ps at FF (fail, on setup).
- Supply wiring of A and B equal to their start databases shape for shape (90,470 shapes); the
  moved strap was caught.
- Workload on the RTL: base 384 conflict stall and 288 lone-issue cycles, A 256 and 352, result
  streams of 2,048 beats equal; the flipped bit was caught.
- Hand-off: the folders of base, A and B hold all 31 files each, and each one's clock tree path
  lies within 5 ps of its sign-off run's arrivals at SS, TT and FF. B's is the hand-off of a
  revision that misses setup.

Not run in this session: ``make boundary-paths``, flat timing of the slice alone, and a
``make signoff`` from an empty build folder.
