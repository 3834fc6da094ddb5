# gipping-ffn: sparse FFN unit

`ffn_unit` is the sparse FFN unit of an LLM inference accelerator's draft-model engine. It holds
32 neurons of a 1,024-wide ReLU model's FFN. A predictor scores the 32 neurons from a token's
low-rank code, an issue picker pairs the winners onto the weight banks, and four identical
slices (`ffn_slice`) compute the winners' up and down products over their quarter of the
columns. Tokens, weights and results move on three 512-bit valid/ready streams, and AHB-Lite on
a 500 MHz fabric clock sets the threshold, the cap and the per-neuron scales. The core clock is
1.0 GHz in ASAP7, with 73 SRAM macros (18 in each slice, one in the top).

<img src="doc/images/ffn_unit.png" alt="routed top" width="480"> <img src="doc/images/ffn_slice.png" alt="routed slice" width="136">

The pictures show the fourth routed top's signed-off final database (flow at commit bbb0f40,
with the fifth slice run inside) and the fifth routed slice (commit 3c1493c). They are drawn from each level's GDS by
scripts/layout_image.py (`make top-image`, `make slice-image`), with the routing left out.
Blue is the placement density of the logic (darker is denser), orange the SRAM macros, black
the partitions and red the signal pins.

Both levels and both ECO revisions pass the sign-off command in stage-by-stage builds on this
machine. They are **not released**: `make signoff` has not run to its end from a clean
checkout on the current flow.

- **Slice: SIGNOFF PASS.** The fifth routed slice (flow at commit 3c1493c) passed a whole run of
  the sign-off command, DRC and LVS included, and its figures are recorded in runs/signoff.csv
  (commit 298cedf). The whole run was repeated on this machine with the same verdict and
  figures (4bbd49b). Its flat timing and scan shift pass.
- **Top (base): SIGNOFF PASS.** The fourth routed top's final database (flow at commit
  bbb0f40, on the fifth slice's views) passed a whole run of the sign-off command with
  `--record`: 29 checks, DRC (258 rules, 0 markers), LVS, slack (36 of 36), clocks, IR drop,
  power, the benches, gate-level simulation and mutants among them (figures in runs/signoff.csv,
  commit 1762210; record runs/slice-launch-top-eco.rst). Setup +11.0 ps at SS, hold +4.0 ps at
  FF. `make flat-timing` passes in both modes (func setup +0.6 ps at SS), `make targets` passes
  7 of 7 and `make scan-shift` passes.
- **ECO A and ECO B: SIGNOFF PASS** (ffn_unit-eco_a 30 checks, ffn_unit-eco_b 31 checks,
  figures in runs/signoff.csv, flow at commit 67c5e5d), each laid out on the routed database
  of the revision before it (A on the fourth top's final database, B on A's), each in a whole
  run of the sign-off command with its own configuration (`-D variant=eco_a`, `eco_b`) and
  `--record` (runs/eco-layout-top4.rst). A adds 41 cells (2 of them slew buffers) and B 275;
  neither moves a cell. Both pass equivalence against the resynthesized patched RTL, the RTL
  check, [frozen], flat timing with the four slices, the picker loop, the scan shift with the
  revision's chain listing, and the supply comparison. A's result stream equals the base's on
  the workload, on the final netlists, with 256 conflict stall and 352 lone-issue cycles
  against the base's 384 and 288.
- `make handoff` wrote the views of base, A and B, and `make handoff-check` passes on all three.

signoff/pending is empty: no check of the sign-off command is open on any level or revision.
The open items are listed at the end of this file.

## Targets and measured results

Timing figures are at SS (0.63 V, 100 C) or FF with 5% OCV and the clock uncertainty, from
the sign-off command on the routed and extracted databases unless a row says otherwise. Every
figure that includes the SRAMs rests on their abstract, typical-only views and is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bench on RTL and netlists | every run passes | slice: bench, gate-level and equivalence pass (3c1493c); top: RTL bench, gate-level bench, RTL check and equivalence pass on the fourth routed top, and on ECO A and B | slice sign-off 298cedf; whole sign-off runs of base (1762210), A and B (runs/eco-layout-top4.rst) |
| throughput, 8 winners, no conflict | at most 128 cycles per token | 127.91 | bench `workload`, slice sign-off, 298cedf |
| bank-conflict and lone-issue cycles, random winners | reported | base 384 and 288, ECO A 256 and 352 with identical result streams, on RTL and on the final netlists of the fourth top and of A laid out on it (both as the model predicts) | `make eco-workload`, 57f26b2 (RTL); runs/eco-layout-top4.rst (netlists) |
| mutants caught | 26 of 30, 14 of 20 control | top 28 of 30 and 16 of 20; slice passes (3c1493c) | whole top sign-off run, 1762210; slice sign-off |
| coverage | 90% lines and branches | top 100% and 99.4%; slice 100% and 100% (3c1493c) | whole top sign-off run, 1762210; slice sign-off |
| core clock, slice | 1.0 GHz, setup uncertainty 30 ps | setup +13.4 ps at SS, +143.3 ps at TT, +215.4 ps at FF | slice sign-off, fifth routed slice, 3c1493c |
| hold, slice | 8 ps uncertainty | +31.0 ps at SS, +21.6 ps at TT, +5.3 ps at FF | slice sign-off, 3c1493c |
| clock latency and port-register skew, slice | at most 50 ps skew | mean register arrival 338 ps at SS; skew 34.4 ps | slice sign-off, 3c1493c |
| clock slew, slice | at most 60 ps at TT | 59.2 ps | slice sign-off, 3c1493c |
| flat timing, slice alone | no negative slack | func setup +13.4 ps at SS, hold +4.8 ps at FF; shift passes; 0 unconstrained | `make flat-timing FLAT_LEVEL=ffn_slice`, 3c1493c |
| core clock, top | 1.0 GHz | base (fourth top): setup +11.0 ps at SS, +129.9 ps at TT, +187.4 ps at FF; ECO A +10.8, +129.8 and +187.1 ps; ECO B +13.0, +130.3 and +187.8 ps | whole sign-off runs: base 1762210 (flow bbb0f40), A and B (flow 67c5e5d) |
| hold, top | 8 ps uncertainty | base: +12.2 ps at SS, +9.8 ps at TT, +4.0 ps at FF; ECO A +12.1, +8.9 and +3.1 ps; ECO B +13.4, +9.2 and +3.5 ps | same runs |
| clock latency and port-register skew, top | at most 50 ps skew | base: mean register arrival 619.1 ps at SS; skew 32.3 ps at SS, 25.7 ps at TT, 21.5 ps at FF, 0 of 2,102 port registers over | whole top sign-off run, 1762210 |
| clock slew, top | at most 60 ps at TT | base: 27.5 ps | whole top sign-off run, 1762210 |
| data slew, top | 320 ps | base: 0 pins over; slice data inputs within 120 ps (worst 115.7 ps at SS); A before its slew buffers: 37 pins over (501 ps), after: 0 | whole top sign-off run, 1762210; runs/eco-layout-top4.rst |
| flat timing, top with four slices | no negative slack | base: func setup +0.6 ps at SS (`u_slice0` drain's `drn_valid` into a result-stage gate copy's enable), hold +4.5 ps func and +2.7 ps shift at FF; A: +10.8 ps, +4.5 ps and +1.9 ps; B: +13.0 ps, +4.5 ps and +2.2 ps; 0 unconstrained endpoints in both modes (pass). B before the threshold-swap stage: -1.0 ps | `make flat-timing`, bbb0f40; `make eco-a-flat-timing`, `make eco-b-flat-timing`, 67c5e5d |
| picker loop | one cycle | base +163.0 ps at SS (flow's extraction); ECO A +161.4 ps and ECO B +162.0 ps (sign-off parasitics) | `make targets`, 1762210; `make eco-a-picker-loop`, `make eco-b-picker-loop`, 67c5e5d |
| score to first weight word | at most 8 cycles, lanes free | 7 edges worst, 6 best, over 32 neurons | `make targets-latency`, 66c7eaf |
| partition utilization | 47% | 48.0% (band 45% to 49%) | `make targets`, 3c1493c |
| channels between partitions | at most 12 um | 10.26 um between slices, 10.8 um widest side | `make targets`, 1762210 |
| SLVT share | at most 28% per level | slice 0% (0 of 41,000 cells); top 0% (0 of 54,128 cells) | `make targets`, 1762210 |
| layers | slice M1-M6, top M1-M7 | routing check passes at both levels and on A and B | slice sign-off; whole top sign-off runs |
| static IR drop, slice | 1.5% per rail | VDD 0.86%, VSS 0.83% | slice sign-off, 3c1493c |
| static IR drop, top | 1.5% per rail | base: VDD 1.42% (8.96 mV at u_slice0), VSS 1.42% (8.93 mV at u_slice1) | whole top sign-off run, 1762210 |
| static IR drop, both levels | 3% per rail | VDD 2.28%, VSS 2.25% | `make targets`, 1762210 |
| power | reported | slice 114.5 mW, top 473.8 mW with the four slices (estimates, typical SRAM views) | slice sign-off 3c1493c, whole top sign-off run 1762210 |
| scan | every chain shifts | slice: 4 chains, 3,186 flops (3c1493c); top with four slices: 20 chains, 18,847 flops (bbb0f40); ECO A and B: 18,847 and 18,850 flops; no mismatch | `make scan-shift`, `make eco-a-scan-shift`, `make eco-b-scan-shift` |
| reset | no control output unknown after reset | 7 of 7 known at 1,226 edges | `make four-state`, 1717d2b |
| size | slice about 23,000 cells, top about 17,000 | slice 31,108 after synthesis and 41,000 routed, 6,821 of them hold buffers (3c1493c); top 35,672 and 54,128 routed on the fourth top's final database, 11,746 of them hold buffers (bbb0f40; third top 53,783, 01c8fab) | `make cell-breakdown`, doc/plan.rst section Routed size |
| ECO cells and equivalence | at most 400 added or moved per ECO; each proved equivalent | A 41 added, 0 moved; B 275 added, 0 moved; equiv (against the resynthesized patched RTL) and rtl (against the patched design) pass on both | whole sign-off runs of A and B, flow 67c5e5d (runs/eco-layout-top4.rst) |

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
| `make signoff` | both levels and ECO A and B from a clean checkout to GDS, the sign-off command on each level and revision (the slice first, then base, A and B side by side), the project's own checks and the hand-off folders; it takes hours and runs outside CI, and has not run to its end on the current flow |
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
| `make eco-a-gds`, `make eco-b-gds` | the physical ECO: each revision's RTL resynthesized, its changed cones copied into the routed database of the revision before it, its wide new nets buffered, the changed nets routed incrementally, threshold swaps on paths under the base repair's margin, fill and GDS in build/ffn_unit_eco_a and build/ffn_unit_eco_b (`ECO_BASE` names another routed base) |
| `make eco-a-check`, `make eco-b-check` | the sign-off command's equiv, rtl, structure and frozen checks on revision A or B |
| `make eco-a-timing`, `make eco-a-picker-loop`, `make eco-a-scan-shift`, `make eco-a-flat-timing` | the sign-off command's timing of revision A, its picker loop, the shift through its new chain listing, and its flat timing with the four slices (likewise for B) |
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

- No release: `make signoff` has not run to its end from a clean checkout on the current flow
  (the last attempt, of f1190e5, was stopped in ECO B). It takes more than five hours, most of
  it in the whole sign-off runs of the top and the two revisions. Every verdict above comes
  from stage-by-stage builds on this machine: the top's stages after routing (the routed
  repair and the capture clock delay) and both revisions' ECO stages have not run from a clean
  checkout.
- Flat timing passes the base's `drn_valid` path by 0.6 ps only. The slice late derate of 1.14
  that the routed repair and the revisions' threshold-swap stage use was fitted on that one
  path.
- The unit's Liberty views give a `clk` clock tree path of 256.8 to 276.7 ps at SS, about the
  arrival at the slices' clock pins, while the registers sit at a mean of 619.1 ps; the cause
  in `write_timing_model` was not found. doc/integration.rst gives the measured latency for the
  chip's clock balancing.
- The hand-off SPEF is the flow's own extraction, not the sign-off command's.
- The top carries 11,746 hold buffers of 54,128 routed cells (doc/plan.rst, section Routed size).
- The result stage changed after the RTL freeze (commit 8cc8d8b, reason in the commit): with
  an output register, `res_ready` gated 512 registers across the die and missed setup by
  140 ps.
