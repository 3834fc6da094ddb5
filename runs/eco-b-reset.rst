Revision B: the CAP_OVERFLOW pulse with its reset, proved equivalent
====================================================================

Revision B's CAP_OVERFLOW pulse and the flag that it sets sit in spare flops of A's layout,
named after their clusters. The sign-off command's equivalence and RTL checks pair registers
by name or by their next-state function from a common start, and paired neither, so B's
configuration listed both under ``[[retimed]]`` (commit 7c6f377) and what they feed rested on
random runs. This record covers the change that lets both checks prove them, B laid out again
on A with it, B's whole sign-off run with the release bars, its flat timing, and whole runs of
the base and A with the bench of commit 958ecf5. The SRAM views are abstract and typical-only,
so every timing, power and IR figure below is an estimate.

Cause and change
----------------

B's patch registered the predictor's ``cap_overflow`` pulse with no reset, while the Interface
specification, section Resets, says that every register is reset synchronously. The pulse so
had no defined start state in the RTL, and the check found no partner for it among the final
netlist's flops; the flag, whose next state reads the pulse, then had none either. The mask
register, which has a reset, was paired by function on the same spares.

Commit 16897ef gives the pulse a synchronous reset from the predictor's ``reset_n`` (the core
reset) and removes the ``[[retimed]]`` entry from signoff/ffn_unit.eco_b.toml. Outside a core
reset the pulse is as before.

B's bench on the patched RTL (``signoff run signoff/ffn_unit.toml -D variant=eco_b --only
lock,design,bench``, 12:34 to 12:37 UTC) passed 16 of 16 runs, with the same figures as before:
127.91 cycles a token, 256 conflict stall cycles, 352 lone issue cycles.

Layout
------

B was laid out again on A's final database with ``make eco-b-gds`` at 8 threads (12:34 to
13:18 UTC). A's RTL, flow and database are unchanged, but the checkout's files were newer than
A's build, so make was given A's outputs and the base's synthesized netlist and final database
as old files (``-o``), and nothing of A or the base was rebuilt.

- Synthesis of B: 36,142 cells (36,038 with the pulse without reset).
- scripts/eco_spares.py: 118 gates and registers on spares (predictor 35, register file 82, one
  inverter at the top), 120 spares with the two setup taps. The pulse's flop is
  ``spare_picker_0_14`` with its reset gate on D. 24 of the predictor's cells take spares of
  the picker's clusters, 6 the register file's and 5 the result stage's; 81 of the register
  file's take its own clusters' and one the bridge's.
- flow/scripts/eco_metal.tcl: 0 cells added, moved, removed or resized; worst setup through
  the changed nets +5.9 ps on placement parasitics; 261 nets rerouted.
- flow/scripts/eco_metal_fix.tcl, on the flow's extraction of the routed change: worst setup
  through the changed nets +0.7 ps at ``u_neuron_queue/entry[21][0]``, worst hold +19.5 ps;
  no spare in series for hold.

The layout before this change used 115 spares and rerouted 257 nets.

Sign-off of B with the release bars
-----------------------------------

``signoff run signoff/ffn_unit.toml -D variant=eco_b --release`` at 6 jobs, 13:25 to 14:47 UTC,
beside the base's and A's whole runs: **SIGNOFF PASS**, 32 checks (not applicable: antenna,
rebuilt).

.. list-table::
   :header-rows: 1

   * - item
     - B
   * - equiv
     - 6,141 of 6,141 registers' next states, 551 of 551 outputs and 1,390 of 1,390 macro
       inputs proved; points.txt empty; no ``[[retimed]]`` entry
   * - rtl
     - 6,105 of 6,153 registers' next states proved, 48 compare points (``u_predictor.pair_sum``
       bits) on 64 random runs of 20,000 cycles with 0 differences
   * - frozen
     - 0 cells added, removed, moved or resized; M8, M9, V7, V8 and the base layers unchanged;
       246 nets rerouted
   * - setup (SS / TT / FF)
     - +0.7 / +113.3 / +168.2 ps
   * - hold (SS / TT / FF)
     - +13.3 / +10.8 / +3.0 ps
   * - port-register skew
     - 46.1 ps at SS (at most 50)
   * - IR drop, DRC
     - 1.42%; 0 markers
   * - mutants
     - 29 of 30 and 16 of 20 caught
   * - faults
     - the CAP_OVERFLOW clear-wins fault caught
   * - record
     - 19 of 19 figures within the bars of runs/signoff.csv

The worst setup path at SS runs from ``u_predictor/score_neuron[4]`` through the predictor's
score compare into ``u_neuron_queue/entry[21][0]``. Two of its nets, ``u_predictor/net9657``
(fanout 19) and the compare's ``u_predictor/_02436_``, carry spare pins of B's change, so the
spares' load and their routing take most of what A had on it. A's worst setup path at SS,
inside ``u_activation``, has +8.5 ps.

B's record was then written again from this layout with ``--record`` on the checks that hold
its figures (size, placement, frozen, slack, routing, bench, power, exceptions, constrained,
goals), in a folder of its own.

Flat timing of B
----------------

``make eco-b-flat-timing`` on the parasitics of B's whole run (13:27 to 13:42 UTC), a session
for each corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS / TT / FF
     - result
   * - func
     - +0.7 ps
     - +9.3 / +8.3 / +3.0 ps
     - PASS
   * - shift
     - (10 ns period)
     - +11.8 / +5.6 / +0.5 ps
     - PASS

The shift hold path at FF is still the input ``tok_data[127]`` into
``u_ingress/pin_data[127]``, which read -0.1 ps on the layout before this change; the row
``flat_timing`` is removed from signoff/pending.

Whole runs of the slice, the base and A with the bench of commit 958ecf5
------------------------------------------------------------------------

That commit changed the unit's bench, which is the slice's bench too, after the slice's, the
base's and A's whole runs of the previous record (runs/core-reset.rst).

The slice's layout is unchanged; its whole run with ``--release`` at 6 jobs (15:27 to 15:44
UTC) gave **SIGNOFF PASS**, 29 checks (not applicable: frozen, antenna, rebuilt, levels,
faults), with setup +8.1 ps at SS, hold +5.8 ps at FF and mutants 27 of 30 and 16 of 20, as
before.

The base's layout is unchanged; its whole run with ``--release`` at 5 jobs (12:35 to 14:05
UTC) gave **SIGNOFF PASS**, 30 checks (not applicable: frozen, antenna, rebuilt, faults), with
the same timing, IR and DRC figures as its run before that commit, and mutants 29 of 30 and
16 of 20 caught (28 of 30 before). The five survivors, as the check prints them (20:
``u_picker.pick_issue`` stuck at 1 in the logic of ``iss_slot``; 96: ``bridge_reset_n`` stuck
at 1; 102: the up lane's ``stage5_valid && stage5_last`` stuck at 1; 103: the scale gate's
enable stuck at 1; 107: the hidden store's ``write_enable`` reset removed), make the same
changes as five of the six that runs/mutants-top.rst explains on an earlier draw; the caught
one is the test-mode ``rst_n`` mutant that commit 958ecf5 was written for.

A's layout is unchanged too; its whole run with ``--release`` at 4 jobs (13:48 to 15:24 UTC)
gave **SIGNOFF PASS**, 31 checks (not applicable: antenna, rebuilt, faults): 40 cells added,
0 moved, setup +8.5 ps at SS, hold +2.1 ps at FF, port-register skew 45.9 ps, as in its run
before that commit, and mutants 29 of 30 and 16 of 20 caught.

CI
--

``.ci/run`` on a fresh clone of commit b3f4143, with an empty HOME and the lock folder beside
it, passed in 25 minutes (ci: 1 passed, 0 failed), B's bench on the patched RTL among its runs.

Not run
-------

- ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone.
- The gate-level bench of B outside the sign-off command's ``gatesim`` check (24 runs, passed).
