# gipping-ffn: sparse FFN unit

`ffn_unit` is the sparse FFN unit of an LLM inference accelerator's draft-model engine. It holds
32 neurons of a 1,024-wide ReLU model's FFN. A predictor scores the 32 neurons from a token's
low-rank code, an issue picker pairs the winners onto the weight banks, and four identical
slices (`ffn_slice`) compute the winners' up and down products over their quarter of the
columns. Tokens, weights and results move on three 512-bit valid/ready streams, and AHB-Lite on
a 500 MHz fabric clock sets the threshold, the cap and the per-neuron scales. The core clock is
1.0 GHz in ASAP7, with 73 SRAM macros (18 in each slice, one in the top).

<img src="doc/images/ffn_unit.png" alt="routed top" width="480"> <img src="doc/images/ffn_slice.png" alt="routed slice" width="136">

The pictures show the first routed top (commit bb925a3, with the third slice run inside) and the
fourth routed slice (commit 3789a8c). They are drawn from each level's GDS by
scripts/layout_image.py (`make top-image`, `make slice-image`), with the routing left out.
Blue is the placement density of the logic (darker is denser), orange the SRAM macros, black the
partitions and red the signal pins.

The design is **not signed off**. The RTL is frozen at commit 30d52b8 (see "RTL freeze").
Both levels have been taken through the whole flow to GDS and through every check of the
sign-off command. The slice's third routed run (commit 44b393b) gives SIGNOFF OPEN with 24
checks passing, DRC and LVS among them, and slack, port skew, VSS drop and the sign-off record
open. The top's first routed run (commit bb925a3), on that slice run's views, reaches GDS
with no router violation and gives SIGNOFF FAIL with 21 checks passing, DRC, LVS, equivalence
and the gate-level bench among them. It fails setup, hold, data and clock slew, and four
checks whose configuration or script was mended after the run (structure, crossings, grid and
IR drop). The first three then passed in runs of those checks alone, and the IR drop, now
measured, misses on both rails. The fourth routed slice run (commit
3789a8c) mends the VSS rail and went through every check alone. Its only failures beyond
slack, port skew and the record were the stale IR row in signoff/pending, now removed. The top
has not yet been rebuilt on its views. signoff/pending lists each miss with its figure and cause.

## Targets and measured results

Timing figures are at SS (0.63 V, 100 C) or FF with 5% OCV and the clock uncertainty, from
the sign-off command on the routed and extracted databases unless a row says otherwise. Every
figure that includes the SRAMs rests on their abstract, typical-only views and is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bench on RTL and netlists | every run passes | slice: bench, gate-level and equivalence pass | slice sign-off, 44b393b |
| throughput, 8 winners, no conflict | at most 128 cycles per token | 127.91 | bench `workload`, slice sign-off, 44b393b |
| bank-conflict and lone-issue cycles, random winners | reported | base 384 and 288, ECO A 256 and 352 on RTL with identical results (both as the model predicts) | `make eco-workload`, 57f26b2 |
| mutants caught | 26 of 30, 14 of 20 control | top 28 of 30 and 16 of 20 (9d025ef); slice passes (44b393b) | `signoff --only mutants` |
| coverage | 90% lines and branches | top 100% and 99.1% (3a4b9d7); slice passes (44b393b) | `signoff --only coverage` |
| core clock, slice | 1.0 GHz, setup uncertainty 30 ps | setup -37.1 ps at SS (41 endpoints), +109.8 ps at TT | slice sign-off, 44b393b |
| hold, slice | 8 ps uncertainty | -13.5 ps at FF (9 endpoints), +0.9 ps at TT, +11.4 ps at SS | slice sign-off, 44b393b |
| port-register skew, slice | at most 50 ps | 60.2 ps at SS, 58.1 ps at TT, 58.4 ps at FF | slice sign-off, 44b393b |
| clock slew, slice | at most 60 ps at TT | 41.5 ps | slice sign-off, 44b393b |
| flat timing, slice alone | no negative slack | setup -40.9 ps at SS, hold -9.2 ps at FF (func), -1.0 ps at FF (shift) | `make flat-timing FLAT_LEVEL=ffn_slice` at 1b1595e on the fourth slice run (3789a8c) |
| core clock, top | 1.0 GHz | setup -123.4 ps at SS (356 endpoints, the result stage's clock gate and registers behind res_ready) | top sign-off, bb925a3 |
| hold, top | 8 ps uncertainty | -17.5 ps at FF, -16.6 ps at SS, -16.3 ps at TT (scan paths) | top sign-off, bb925a3 |
| port-register skew, top | at most 50 ps | passes | top sign-off, bb925a3 |
| clock slew, top | at most 60 ps at TT | 77.3 ps on 8 result-stage register pins | top sign-off, bb925a3 |
| flat timing, top with four slices | no negative slack | func: setup -95.6 ps at SS (`res_ready` into the result stage's clock gate), hold -11.2 ps at SS, -18.4 ps at TT, -12.7 ps at FF (stream inputs into `u_ingress`); shift: hold -16.6 ps at SS, -17.5 ps at TT, -17.2 ps at FF (scan paths); no unconstrained endpoint | `make flat-timing` at 1b1595e on the bb925a3 top and the third slice run |
| picker loop | one cycle | +121.7 ps at SS on the routed top (flow extraction) | `make targets`, bb925a3 |
| score to first weight word | at most 8 cycles, lanes free | 7 edges worst, 6 best, over 32 neurons | `make targets-latency`, 66c7eaf |
| partition utilization | 47% | 48.2% (band 45% to 49%) | `make targets`, 44b393b |
| channels between partitions | at most 12 um | 10.26 um between slices, 10.8 um widest side | `make targets`, bb925a3 |
| SLVT share | at most 28% per level | slice 0% (0 of 41,883 cells); top 0% (0 of 53,664 cells) | `make targets`, 44b393b and bb925a3 |
| layers | slice M1-M6, top M1-M7 | slice signals M2-M6, supply pins M6; routing check passes | slice sign-off, 44b393b |
| static IR drop, slice | 1.5% per rail | VDD 0.87%, VSS 42.6% on one rail on the macro grid's edge | slice sign-off, 44b393b |
| static IR drop, top | 1.5% per rail | VDD 2.09% at a slice, VSS 5.17% on the first row above the slices | top grid and IR run, 6ea02cc |
| static IR drop, both levels | 3% per rail | VDD 2.96% with the third slice run; VSS 44.95% with it, 3.18% with the fourth | `make targets`, 6ea02cc |
| power | reported | slice 113.7 mW, top 468.3 mW with the four slices (estimates, typical SRAM views) | sign-off `power`, 44b393b and bb925a3 |
| scan | every chain shifts | slice: 4 chains, 3,186 flops; top with four slices: 20 chains, 18,845 flops; no mismatch | `make scan-shift`, 44b393b and bb925a3 |
| reset | no control output unknown after reset | 7 of 7 known at 1,226 edges | `make four-state`, c80e1ac |
| size | slice about 23,000 cells, top about 17,000 | slice 31,108 after synthesis, 41,883 routed (44b393b) and 42,387 (3789a8c); top 36,874 after synthesis and 53,664 routed (bb925a3) | `make cell-breakdown`, doc/plan.rst section Routed size |

The slice has LANES = 32 (16 up and 16 down multipliers). 24 lanes cannot be built, since a lane
group is one 64-bit word, and 48 would issue three neurons at a time and pays off only above 8
winners, so 32 is the value nearest the planned size. The measured cells are above the plan's
estimate because the registered datapaths and the four-beat drain buffer take more flops than
planned.

## RTL freeze

The RTL is frozen at commit 30d52b8, which gave each down-lane column its own copy of the
activation. The two ECOs after netlist freeze are patches in eco/ that make applies to a copy
of the sources (doc/plan.rst, section Revisions), so rtl/ stays the base. The outlines follow from it (doc/plan.rst, section Sizes): the slice is 107.676 x
257.040 um and the top 473.904 x 321.840 um. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy. `build/` holds all
results and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the top, the slice's bench and coverage, the RTL assertions over every run, the four-state reset run, the slice through placement with the floorplan checks, the early sign-off of both levels, and the benches of ECO A and B with the patch check |
| `make slice-gds`, `make slice-abstract` | the slice to GDS and its views for the top, stage by stage |
| `make top-gds` | the top to GDS on the slice's views (`SLICE_ABSTRACT_DIR` names another set) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks; it takes hours and runs outside CI |
| `make scan-shift`, `make scan-shift-fails` | shifts every chain of both final netlists in Verilator, and shows that a swapped or cut scan input is caught |
| `make four-state`, `make four-state-fails` | the RTL after reset in Icarus, with every control output checked for X and Z |
| `make flat-timing`, `make flat-timing-fails` | both levels' final netlists and every copy's SPEF in sta, in both modes at SS, TT and FF |
| `make targets`, `make targets-fails` | the targets that the sign-off command does not measure: utilization, channels, SLVT share, both levels' IR drop, the picker loop and the score-to-weight latency |
| `make cell-breakdown`, `make cell-breakdown-fails` | both levels' synthesized netlists and routed databases by class of cell (logic, flops, clock gates, clock, hold, repair and port buffers, taps and ties, spares, fill, macros), failing on any cell that fits no class |
| `make eco-a`, `make eco-b` | the ECO revisions' sources in build/eco_a/src and build/eco_b/src, from the patches in eco/ |
| `make eco-signoff-a`, `make eco-signoff-b` | the sign-off command's lock, design and bench checks on revision A or B |
| `make eco-workload`, `make eco-workload-fails` | the workload on the base and ECO A with their result streams compared, and the same with one result bit flipped |
| `make handoff`, `make handoff-check`, `make handoff-check-fails` | each revision's views for chip integration in build/handoff/REVISION from its final database and the slice's views (GDS, LEF, Liberty and clock latency at SS, TT and FF, netlist, SPEF, flat SDC per mode, north pin order, scan chains), stopping on a revision without a database; the check fails on a missing or empty file, which the -fails target shows |
| `make eco-patch-fails` | shows that a patch whose context has changed is refused |
| `python3 tests/make_cases.py --check` | regenerates the bench's cases and compares them with the committed ones |

Each project check fails when it cannot run (a missing netlist, listing or report), and each
`-fails` target passes only when the check fails on its bad input.

`.ci/run` installs what it needs and runs `make ci`.

## Documents

- doc/plan.rst: the specification, with the data flow, budgets, floorplan and clocking.
- doc/interface.rst: ports, beat formats, registers, modes, resets and latency.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for chip integration.
- runs/README.rst: the table of runs and their records.

## Open items

- Slice: setup at SS misses inside the down lane's multiplier and on the enable paths from
  `drn_ready` into the drain's clock gate, which is clocked about 200 ps before its
  registers. Port-register skew misses by 15 ps, because the tree's balance step aims at the
  90th percentile of the leaves; the top's run aims at the latest leaf, which the slice has
  not tried.
- Top: the result stage's clock gate is clocked 346 ps before its 512 registers, so the
  enable path from `res_ready` misses setup by 123 ps. Splitting the gate per leaf or
  registering `res_ready` first is the next change, and the second needs an RTL reason.
- Top: data slew at SS in the activation, clock slew on 8 result-stage registers, and hold on
  20 scan paths at FF are open. The spare cells' supply connection, the unread-input entry
  and the crossing list were mended after the run, and the last two passed a run of those
  checks alone on the same database.
- The top was built on the third slice run's views. The fourth slice run mends the VSS rail
  and has not yet been placed under the top.
- The own checks ran on the final netlists of these runs. The scan shift of the top used a
  chain listing of the third slice run rebuilt from its routed database, because the flow's
  own listing had been overwritten by the fourth run.
- ECO A and ECO B exist as patches with their benches, design files and sign-off variants.
  Their benches pass on RTL. Their physical ECO has not been run, so neither has a netlist,
  and nothing past the bench, coverage and mutants has been checked on them.
