# gipping-ffn: sparse FFN unit

`ffn_unit` is the sparse FFN unit of an LLM inference accelerator's draft-model engine. It holds
32 neurons of a 1,024-wide ReLU model's FFN. A predictor scores the 32 neurons from a token's
low-rank code, an issue picker pairs the winners onto the weight banks, and four identical
slices (`ffn_slice`) compute the winners' up and down products over their quarter of the
columns. Tokens, weights and results move on three 512-bit valid/ready streams, and AHB-Lite on
a 500 MHz fabric clock sets the threshold, the cap and the per-neuron scales. The core clock is
1.0 GHz in ASAP7, with 73 SRAM macros (18 in each slice, one in the top).

<img src="doc/images/ffn_unit.png" alt="routed top" width="480"> <img src="doc/images/ffn_slice.png" alt="routed slice" width="136">

The pictures show the fourth routed top (flow at commit c55de6b, with the fifth slice run
inside) and the fifth routed slice (commit 3c1493c). They are drawn from each level's GDS by
scripts/layout_image.py (`make top-image`, `make slice-image`), with the routing left out.
Blue is the placement density of the logic (darker is denser), orange the SRAM macros, black
the partitions and red the signal pins.

The design is **not signed off**.

- **Slice: SIGNOFF PASS.** The fifth routed slice (flow at commit 3c1493c) passed a whole run of
  the sign-off command, DRC and LVS included, and its figures are recorded in runs/signoff.csv
  (commit 298cedf). Its flat timing and scan shift pass.
- **Top: SIGNOFF OPEN.** The third routed top (flow at commit 01c8fab, on the fifth slice's
  views) passed 28 checks in a whole run of the sign-off command, DRC, LVS, setup and hold at
  every corner, data slew, IR drop, the benches and mutants among them (runs/slew-top-route.rst,
  figures in runs/signoff.csv). Only the clocks check is open: clock slew 68.5 ps at TT
  (limit 60) and port-register skew 63.0 ps at SS (limit 50). Flat timing with the four slices
  still misses by 3.9 ps of setup and 2.9 ps of hold.
- **Fourth routed top** (flow at commit c55de6b, runs/clock-span-top-route.rst): both clock
  misses are cured at their causes. The tree builder had clustered the 448 gate copies as
  macros within 514 um, and register leaves ran 40 to 55 um along the rows under the predictor
  SRAM. With gate copies clustered within 20 um, leaves cut to a 20 um span, port registers
  balanced as a group and the late ones' clock stages mended on sign-off's parasitics, a run of
  the sign-off command with `--only` (no DRC, no benches) passes clocks (slew 27.5 ps at TT,
  port skew 32.9 ps at SS), LVS, equivalence, the RTL check, IR drop (0.72%) and hold (+2.8 ps
  at FF), and missed setup by 2.5 ps at SS on one output, `res_data[276]`; flat timing missed
  by 15.3 ps from the slices' `drn_valid` into a result-stage gate copy.
- **Fourth top, last two stages** (flow at commit bbb0f40, runs/slice-launch-top-eco.rst): the
  routed repair applies a late derate of 1.14 to the slice instances for paths launched from
  them (their views read 51.7 ps less delay to `drn_valid` than flat timing) with a 20 ps setup
  margin, and a new stage delays the clock pin of each register that sizing cannot bring above
  10 ps (three registers in u_activation). A run of the sign-off command with `--only`
  (parasitics, slack, clocks, electrical, lvs, routing; no DRC, no benches) passes every item:
  setup +11.0 ps at SS, hold +4.0 ps at FF. `make flat-timing` passes in both modes (func setup
  +0.6 ps at SS, hold +4.5 ps func and +2.7 ps shift at FF, 0 unconstrained endpoints).
  signoff/pending is empty. A whole sign-off run of this database with `--record` (figures in
  runs/signoff.csv) passed 28 checks, DRC (3 of 3), LVS, slack (36 of 36), clocks, IR drop,
  power, the benches, gate-level simulation and mutants among them, and failed one: `levels`,
  since the slice's own sign-off run of its GDS was not on this machine (it had been replaced
  and the slice's run was not repeated). For the same reason its recorded power, 15.6 mW, leaves
  out the four slices (the third top's run, with them, read 473.1 mW). So the top is
  **SIGNOFF FAIL** on `levels` alone. The slice's whole run was then repeated here (SIGNOFF
  PASS, its 17 recorded figures unchanged), and a run of the top with `--only levels` passes;
  the top's whole run has not been repeated since, so the top is not signed off.
- **ECO A and B** have been laid out on the second routed top (runs/eco-layout-top2.rst): A
  adds 39 cells and B 275, neither moves any, and both pass equivalence, the RTL check,
  [frozen], slack, the supply comparison and the scan shift. Their clocks check is open with
  the base's. On the clean build of the third top's flow, ECO A again added 39 cells and moved
  none, routed with 0 violations, and passed equiv, rtl, structure, frozen and slack (setup
  +12.5 ps, hold +3.4 ps); its clocks check is open with that base's (76.6 ps, 71.3 ps). B was
  not laid out there, and neither revision has a whole sign-off run.
- `make signoff` was started from a clean clone of commit f1190e5 and reached the top's GDS and
  ECO A's final database; it was stopped in ECO B for the cores, before its sign-off steps. So
  there is no release. Every figure below comes from the stage-by-stage builds named in its row.

signoff/pending lists each open miss with its figure and cause.

## Targets and measured results

Timing figures are at SS (0.63 V, 100 C) or FF with 5% OCV and the clock uncertainty, from
the sign-off command on the routed and extracted databases unless a row says otherwise. Every
figure that includes the SRAMs rests on their abstract, typical-only views and is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bench on RTL and netlists | every run passes | slice: bench, gate-level and equivalence pass (3c1493c); top: RTL bench, gate-level bench, RTL check and equivalence pass on the third routed top (01c8fab) | slice sign-off 298cedf; top whole sign-off run, 01c8fab |
| throughput, 8 winners, no conflict | at most 128 cycles per token | 127.91 | bench `workload`, slice sign-off, 298cedf |
| bank-conflict and lone-issue cycles, random winners | reported | base 384 and 288, ECO A 256 and 352 with identical result streams, on RTL and on the second top's final netlists of base and A (both as the model predicts) | `make eco-workload`, 57f26b2 (RTL); runs/eco-layout-top2.rst (netlists) |
| mutants caught | 26 of 30, 14 of 20 control | top 28 of 30 and 16 of 20 (01c8fab); slice passes (3c1493c) | whole top sign-off run; slice sign-off |
| coverage | 90% lines and branches | top 100% and 99.4% (01c8fab); slice 100% and 100% (3c1493c) | whole top sign-off run; slice sign-off |
| core clock, slice | 1.0 GHz, setup uncertainty 30 ps | setup +13.4 ps at SS, +143.3 ps at TT, +215.4 ps at FF | slice sign-off, fifth routed slice, 3c1493c |
| hold, slice | 8 ps uncertainty | +31.0 ps at SS, +21.6 ps at TT, +5.3 ps at FF | slice sign-off, 3c1493c |
| clock latency and port-register skew, slice | at most 50 ps skew | mean register arrival 338 ps at SS; skew 34.4 ps | slice sign-off, 3c1493c |
| clock slew, slice | at most 60 ps at TT | 59.2 ps | slice sign-off, 3c1493c |
| flat timing, slice alone | no negative slack | func setup +13.4 ps at SS, hold +4.8 ps at FF; shift passes; 0 unconstrained | `make flat-timing FLAT_LEVEL=ffn_slice`, 3c1493c |
| core clock, top | 1.0 GHz | fourth top after the capture clock delay: setup +11.0 ps at SS, +129.9 ps at TT, +187.4 ps at FF; third top: +4.5, +119.4 and +172.4 ps | fourth top, sign-off run with `--only`, bbb0f40; whole top sign-off run, third routed top, 01c8fab |
| hold, top | 8 ps uncertainty | fourth top: +12.2 ps at SS, +9.8 ps at TT, +4.0 ps at FF; third top: +5.1, +5.9 and +2.1 ps | same runs |
| clock latency and port-register skew, top | at most 50 ps skew | fourth top: mean register arrival 620.3 ps at SS; skew 32.9 ps at SS, 26.3 ps at TT, 22.0 ps at FF, 0 of 2,102 port registers over (third top: 63.0 ps, open) | fourth top, sign-off run with `--only`, c55de6b; third top's whole run, 01c8fab |
| clock slew, top | at most 60 ps at TT | fourth top: 27.5 ps (third top: 68.5 ps, open; clean build of f1190e5: 76.6 ps) | same runs |
| data slew, top | 320 ps | 0 pins over (65 on the second top); slice data inputs within 120 ps | same run |
| flat timing, top with four slices | no negative slack | fourth top after the capture clock delay: func setup +0.6 ps at SS (`u_slice0` drain's `drn_valid` into a result-stage gate copy's enable), +134.8 ps at TT; hold +4.5 ps func and +2.7 ps shift at FF; 0 unconstrained endpoints in both modes (pass). Before: -15.3 ps (c55de6b), -5.1 ps (3396830); third top -3.9 ps; clean build of f1190e5 -26.8 ps | `make flat-timing`, bbb0f40; runs/slice-launch-top-eco.rst |
| picker loop | one cycle | base +134.2 ps at SS on the third top; ECO A +124.0 ps and ECO B +110.9 ps on the second top (sign-off parasitics) | `make targets`, 01c8fab; `make eco-a-picker-loop`, runs/eco-layout-top2.rst |
| score to first weight word | at most 8 cycles, lanes free | 7 edges worst, 6 best, over 32 neurons | `make targets-latency`, 66c7eaf |
| partition utilization | 47% | 48.0% (band 45% to 49%) | `make targets`, 3c1493c |
| channels between partitions | at most 12 um | 10.26 um between slices, 10.8 um widest side | `make targets`, 01c8fab |
| SLVT share | at most 28% per level | slice 0% (0 of 41,000 cells); top 0% (0 of 53,783 cells) | `make targets`, 3c1493c and 01c8fab |
| layers | slice M1-M6, top M1-M7 | routing check passes at both levels | slice sign-off; top run, 01c8fab |
| static IR drop, slice | 1.5% per rail | VDD 0.86%, VSS 0.83% | slice sign-off, 3c1493c |
| static IR drop, top | 1.5% per rail | third top 1.42% (VDD 8.96 mV at u_slice0); fourth top 0.72% (4.5 mV) | whole top run, 01c8fab; fourth top, run with `--only`, c55de6b |
| static IR drop, both levels | 3% per rail | VDD 2.28%, VSS 2.25% | `make targets`, 01c8fab |
| power | reported | slice 114.5 mW, top 473.1 mW with the four slices (estimates, typical SRAM views) | slice sign-off 3c1493c, top run 01c8fab |
| scan | every chain shifts | slice: 4 chains, 3,186 flops (3c1493c); top with four slices: 20 chains, 18,847 flops (01c8fab); ECO A and B on the second top: 18,847 and 18,850 flops; no mismatch | `make scan-shift`, `scan_shift.py` on the ECO listings |
| reset | no control output unknown after reset | 7 of 7 known at 1,226 edges | `make four-state`, 1717d2b |
| size | slice about 23,000 cells, top about 17,000 | slice 31,108 after synthesis and 41,000 routed, 6,821 of them hold buffers (3c1493c); top 35,672 and 54,128 routed on the fourth top's final database, 11,746 of them hold buffers (bbb0f40; third top 53,783, 01c8fab) | `make cell-breakdown`, doc/plan.rst section Routed size |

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
| `make signoff` | both levels and ECO A and B from a clean checkout to GDS, the sign-off command on each level and revision, and the project's own checks; it takes hours and runs outside CI |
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
| `make eco-a-gds`, `make eco-b-gds` | the physical ECO: each revision's RTL resynthesized, its changed cones copied into the routed database of the revision before it, routed, filled and streamed to build/ffn_unit_eco_a and build/ffn_unit_eco_b (`ECO_BASE` names another routed base) |
| `make eco-a-check`, `make eco-b-check` | the sign-off command's equiv, rtl, structure and frozen checks on revision A or B |
| `make eco-a-timing`, `make eco-a-picker-loop`, `make eco-a-scan-shift` | the sign-off command's timing of revision A, its picker loop, and the shift through its new chain listing (likewise for B) |
| `make supply-compare`, `make supply-compare-fails` | each revision's VDD and VSS shapes against its start database, and the same with one strap moved in a copy |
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

- Top: the fourth top's final database (flow at bbb0f40) fails its whole sign-off run on
  `levels` alone: the slice's own run of its GDS was not on this machine. Its recorded power
  (15.6 mW) leaves out the slices for the same reason. Every other check passes, and flat
  timing passes. Flat timing passes the `drn_valid` path by 0.6 ps only, and the slice late
  derate of 1.14 that the routed repair uses was fitted on that one path. The stages after
  routing, the routed repair and the capture clock delay, were run on this machine's build
  only, not from a clean checkout.
- The fourth top's combined IR drop with the slice was not measured; its picker loop reads
  +152.1 ps at SS, its channels and SLVT share pass, and the other targets rows that name
  01c8fab are the third top's. Its final database (bbb0f40) passes the scan shift (20 chains,
  18,847 flops) and has 54,128 routed cells, 11,746 of them hold buffers.
- The clean `make signoff` of f1190e5 was stopped in ECO B to free the cores; its sign-off steps
  did not run. ECO A on it passed equiv, rtl, structure, frozen and slack, with its clocks check
  open like its base's.
- The third top carries 11,726 hold buffers against 9,218 on the second, from its 15 ps hold
  margin.
- The result stage changed after the RTL freeze (commit 8cc8d8b, reason in the commit): with
  an output register, `res_ready` gated 512 registers across the die and missed setup by
  140 ps.
- ECO A and B: laid out and checked on the second routed top, and A again on the clean build
  of the third top's flow (39 cells added, none moved). Neither revision has a whole sign-off
  run (DRC, power, IR drop, gate-level bench) or a hand-off folder, and neither has been laid
  out on the fourth top's final database. Their layout stage routes every signal net again and
  has no repair, which moved a path of the base by up to 20 ps; a revision's slack may miss
  there by that much.
- `make signoff` has not run to its end from a clean checkout, so there is no release 1.0.
- The integration notes' latency table comes from the development base.
