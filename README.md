# gipping-ffn: sparse FFN unit

`ffn_unit` is the sparse FFN unit of an LLM inference accelerator's draft-model engine. It holds
32 neurons of a 1,024-wide ReLU model's FFN. A predictor scores the 32 neurons from a token's
low-rank code, an issue picker pairs the winners onto the weight banks, and four identical
slices (`ffn_slice`) compute the winners' up and down products over their quarter of the
columns. Tokens, weights and results move on three 512-bit valid/ready streams, and AHB-Lite on
a 500 MHz fabric clock sets the threshold, the cap and the per-neuron scales. The core clock is
1.0 GHz in ASAP7, with 73 SRAM macros (18 in each slice, one in the top).

<img src="doc/images/ffn_unit.png" alt="routed top" width="480"> <img src="doc/images/ffn_slice.png" alt="routed slice" width="136">

The pictures show the top's final database in the hold recovery's stage build (flow at commit
97f1c7c, with the slice of commit a806c4a inside) and that slice. They are drawn from each level's GDS by
scripts/layout_image.py (`make top-image`, `make slice-image`), with the routing left out.
Blue is the placement density of the logic (darker is denser), orange the SRAM macros, black
the partitions and red the signal pins.

**Release 1.0** (commit ec7d61d, tag v1.0). `make signoff SIGNOFF_FLAGS=--release` built both
levels and ECO A and B from a fresh clone into an empty build folder (flow at commit dda0c18,
started from 72b16b6; runs/release-1.0.rst) and ran the sign-off command with the release bars
on every level and revision. **All four are signed off:**

- **Slice: SIGNOFF PASS** with `--release`, 29 checks, DRC and LVS included. Its netlists are
  identical to this machine's stage build, and its figures equal the recorded ones.
- **Top (base): SIGNOFF PASS** with `--release`, 30 checks: setup +1.4 ps at SS, hold +9.2 ps
  at FF, port-register skew 33.0 ps, IR drop 1.42% per rail, DRC (258 rules) 0 markers.
- **ECO A: SIGNOFF PASS** with `--release`, 31 checks: 41 cells added, 0 moved; equivalence,
  RTL check and [frozen] pass; setup +1.7 ps at SS; 256 conflict stalls against the base's 384.
- **ECO B: SIGNOFF PASS** with `--release`, 32 checks: 275 cells added, 0 moved; equivalence,
  RTL check, [frozen] and the CAP_OVERFLOW fault pass; setup +1.1 ps at SS.
- The project's checks in the same run pass: flat timing with the four slices (func setup
  +1.4, +1.7 and +1.1 ps at SS on base, A and B; hold +4.5 ps at FF; 0 unconstrained), scan
  shift through every chain, four-state reset, the seven targets (combined IR 2.28% VDD and
  2.25% VSS, picker loop +156.2, +161.5 and +161.6 ps), the cell breakdown, the supply
  comparison of A and B, and the workload comparison (A 256 conflict stalls against 384, result
  streams equal); each `-fails` target caught its bad input.
- The hand-off folders of base, A and B were written, and `make handoff-check` passes.

make itself ended with an error (the recipe's status 1): the first slice run inside the recipe was refused, since the
sign-off command takes `--release` and `--record` only apart, and it was run again by hand
with the recipe's command (runs/release-1.0.rst). signoff/pending is empty. Setup at SS passes
by 1.1 to 1.7 ps only on the clean build, against 10.8 to 13.0 ps on the stage builds that
runs/signoff.csv records; the release runs' record check passed within its 20 ps bar.
The open items are listed at the end of this file.

**After release 1.0: hold recovery, towards release 1.1 (not yet a release).** main now
carries flow changes that cut the hold buffers at their causes (runs/hold-recovery.rst):
every build runs at one fixed thread count (8); the slice's hold repair uses the kit's hold
cell HB4xp67, and the top uses it in a first hold pass over the paths from its inputs and the
slices' outputs on which every net has one load; both levels repair hold with margins set from
the measured gap between the flow's estimates and sign-off's extraction, and stitch their scan
chains again on the balanced clock leaves. In the stage build of this flow (slice at commit
a806c4a, top at commit 97f1c7c):

- slice: 1,002 hold buffers against 6,821, 35,342 routed cells against 41,000, cell area
  4,689.2 against 5,066.2 um2; setup +5.4 ps at SS, hold +4.8 ps at FF;
- top: 3,046 hold buffers against 11,494, 45,237 routed cells against 53,815, cell area
  6,153.6 against 6,707.4 um2; setup +6.2 ps at SS, hold +7.2 ps at FF; power 471.5 mW
  against 473.8 (estimates);
- the unit: 7,054 hold buffers against 38,778.

ECO A and B were rebuilt on the new base by their scripts (41 and 273 cells added, none
moved). The whole sign-off runs that wrote the record of this build (`--record`) gave SIGNOFF
PASS on the slice, the base, ECO A and ECO B; the project's checks pass on the base,
A and B (scan shift, flat timing, targets, four-state reset, cell breakdown, the revisions'
picker loop, supply and workload checks), and the hand-off folders pass `make handoff-check`. The table below gives release 1.0's
figures, and the open items at the end of this file list what release 1.1 still needs.

## Targets and measured results

Timing figures are at SS (0.63 V, 100 C) or FF with 5% OCV and the clock uncertainty, from
the sign-off command on the routed and extracted databases unless a row says otherwise. Every
figure that includes the SRAMs rests on their abstract, typical-only views and is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bench on RTL and netlists | every run passes | slice, base, A and B: bench, gate-level bench, equivalence and RTL check pass | release run, dda0c18 (runs/release-1.0.rst) |
| throughput, 8 winners, no conflict | at most 128 cycles per token | 127.91 | bench `workload`, slice sign-off, 298cedf |
| bank-conflict and lone-issue cycles, random winners | reported | base 384 and 288, ECO A 256 and 352, with identical result streams over 2,048 beats (as the model predicts); the same on the final netlists of the stage build | `make eco-workload` (RTL) in the release run, dda0c18 (runs/release-1.0.rst); runs/eco-layout-top4.rst (netlists, stage build) |
| mutants caught | 26 of 30, 14 of 20 control | slice 27 of 30 and 16 of 20; base, A and B 28 of 30 and 16 of 20 | release run, dda0c18 (runs/release-1.0.rst) |
| coverage | 90% lines and branches | slice 100% and 100%; base 100% and 99.4%, A 100% and 99.4%, B 100% and 99.4% | release run, dda0c18 (runs/release-1.0.rst) |
| core clock, slice | 1.0 GHz, setup uncertainty 30 ps | setup +13.4 ps at SS, +143.3 ps at TT, +215.4 ps at FF | release run, dda0c18 (runs/release-1.0.rst); first at 3c1493c |
| hold, slice | 8 ps uncertainty | +31.0 ps at SS, +21.6 ps at TT, +5.3 ps at FF | release run, dda0c18 (runs/release-1.0.rst) |
| clock latency and port-register skew, slice | at most 50 ps skew | mean register arrival 337.6 ps at SS; skew 34.4 ps | release run, dda0c18 (runs/release-1.0.rst) |
| clock slew, slice | at most 60 ps at TT | 59.2 ps | release run, dda0c18 (runs/release-1.0.rst) |
| flat timing, slice alone | no negative slack | func setup +13.4 ps at SS, hold +4.8 ps at FF; shift passes; 0 unconstrained | `make flat-timing FLAT_LEVEL=ffn_slice`, 3c1493c |
| core clock, top | 1.0 GHz | base: setup +1.4 ps at SS, +126.0 ps at TT, +177.8 ps at FF; ECO A +1.7, +125.0 and +178.7 ps; ECO B +1.1, +127.0 and +179.2 ps (stage builds: +11.0, +10.8 and +13.0 ps at SS) | release run, dda0c18 (runs/release-1.0.rst) |
| hold, top | 8 ps uncertainty | base: +9.9 ps at SS, +9.9 ps at TT, +9.2 ps at FF; ECO A +10.3, +10.3 and +9.6 ps; ECO B +8.6, +8.9 and +9.0 ps | release run, dda0c18 (runs/release-1.0.rst) |
| clock latency and port-register skew, top | at most 50 ps skew | base: mean register arrival 619.9 ps at SS; skew 33.0 ps at SS, 26.4 ps at TT, 22.1 ps at FF, 0 of 2,102 port registers over; A 32.7 ps and B 33.4 ps at SS | release run, dda0c18 (runs/release-1.0.rst) |
| clock slew, top | at most 60 ps at TT | base, A and B: 27.6 ps | release run, dda0c18 (runs/release-1.0.rst) |
| data slew, top | 320 ps | base, A and B: 0 pins over; slice data inputs within 120 ps (worst 109.1 ps at SS on the base, 109.3 ps on A and B); A before its slew buffers (stage build): 37 pins over (501 ps), after: 0 | release run, dda0c18 (runs/release-1.0.rst); runs/eco-layout-top4.rst |
| flat timing, top with four slices | no negative slack | base: func setup +1.4 ps at SS, hold +4.5 ps at FF in func and shift; ECO A +1.7 ps and +4.5 ps, ECO B +1.1 ps and +4.5 ps; 0 unconstrained endpoints in both modes (pass) | `make flat-timing`, `make eco-a-flat-timing`, `make eco-b-flat-timing` in the release run, dda0c18 (runs/release-1.0.rst) |
| picker loop | one cycle | base +156.2 ps at SS (flow's extraction); ECO A +161.5 ps and ECO B +161.6 ps (sign-off parasitics) | `make targets`, `make eco-a-picker-loop`, `make eco-b-picker-loop` in the release run, dda0c18 (runs/release-1.0.rst) |
| score to first weight word | at most 8 cycles, lanes free | 7 edges worst, 6 best, over 32 neurons | `make targets` in the release run, dda0c18 (runs/release-1.0.rst) |
| partition utilization | 47% | 48.0% (band 45% to 49%) | `make targets` in the release run, dda0c18 (runs/release-1.0.rst) |
| channels between partitions | at most 12 um | 10.26 um between slices, 10.8 um widest side | `make targets` in the release run, dda0c18 (runs/release-1.0.rst) |
| SLVT share | at most 28% per level | slice 0% (0 of 41,000 cells); top 0% (0 of 53,815 cells) | `make targets` in the release run, dda0c18 (runs/release-1.0.rst) |
| layers | slice M1-M6, top M1-M7 | routing check passes at both levels and on A and B | release run, dda0c18 (runs/release-1.0.rst) |
| static IR drop, slice | 1.5% per rail | VDD 0.86%, VSS 0.83% | release run, dda0c18 (runs/release-1.0.rst) |
| static IR drop, top | 1.5% per rail | base, A and B: VDD 1.42% (8.96 mV at u_slice0), VSS 1.42% (8.93 mV at u_slice1) | release run, dda0c18 (runs/release-1.0.rst) |
| static IR drop, both levels | 3% per rail | VDD 2.28%, VSS 2.25% | `make targets` in the release run, dda0c18 (runs/release-1.0.rst) |
| power | reported | slice 114.5 mW, top 473.8 mW with the four slices, on base, A and B (estimates, typical SRAM views) | release run, dda0c18 (runs/release-1.0.rst) |
| scan | every chain shifts | slice: 4 chains, 3,186 flops; top with four slices: 20 chains, 18,847 flops; ECO A and B: 18,847 and 18,850 flops with their own chain listings; no mismatch | `make scan-shift`, `make eco-a-scan-shift`, `make eco-b-scan-shift` in the release run, dda0c18 (runs/release-1.0.rst) |
| reset | no control output unknown after reset | 7 of 7 known at 1,226 edges | `make four-state` in the release run, dda0c18 (runs/release-1.0.rst) |
| size | slice about 23,000 cells, top about 17,000 | slice 31,108 after synthesis and 41,000 routed, 6,821 of them hold buffers; top 35,672 and 53,815 routed, 11,494 of them hold buffers | `make cell-breakdown` in the release run, dda0c18 (runs/release-1.0.rst); doc/plan.rst section Routed size (stage build) |
| ECO cells and equivalence | at most 400 added or moved per ECO; each proved equivalent | A 41 added (12 spares), 0 moved, 9 removed; B 275 added (23 spares), 0 moved, 47 removed; equiv (against the resynthesized patched RTL) and rtl (against the patched design) pass on both; [frozen] 0 changes | release run, dda0c18 (runs/release-1.0.rst) |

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

Every build runs OpenROAD and synthesis at 8 threads, fixed in the Makefile (make stops where
another count is given), so that a stage build and `make signoff` give the same databases.
The project needs the installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy. `build/` holds all
results and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the top, the slice's bench and coverage, the RTL assertions over every run, the four-state reset run, the slice through placement with the floorplan checks, the early sign-off of both levels, and the benches of ECO A and B with the patch check |
| `make slice-gds`, `make slice-abstract` | the slice to GDS and its views for the top, stage by stage |
| `make top-gds` | the top to GDS on the slice's views (`SLICE_ABSTRACT_DIR` names another set) |
| `make signoff` | both levels and ECO A and B from a clean checkout to GDS, the sign-off command on each level and revision (the slice beside the top's layout, then base, A and B side by side), the project's own checks and the hand-off folders; `SIGNOFF_FLAGS=--release` applies the release bars; it takes about six hours (370 minutes in the release run) and runs outside CI |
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

Release 1.1 (hold recovery, runs/hold-recovery.rst), not yet made:

- The closing `make signoff SIGNOFF_FLAGS=--release` from a fresh clone into an empty build
  folder (about six hours), the `--record` runs of that build, the comparison of its routed
  netlists with the stage build's (finding 1) and the tag v1.1 are not done. runs/signoff.csv
  now holds the stage build's figures, written by whole runs with `--record` on the slice, the
  base, A and B (SIGNOFF PASS on each), which the release run is compared with. doc/integration.rst
  still gives release 1.0's hand-off figures; the stage build's hand-off folders (written, and
  `make handoff-check` passes) are not committed, and the notes are to be written again from
  the release build's.
- The clock latency (finding 5) is measured, not lowered: slice registers at 296.8 / 337.1 /
  373.3 ps (min, mean, max at SS), top at 579.4 / 613.3 / 637.9 ps (release 1.0: 586.9 / 619.9 /
  645.6 ps). The top's mean is the spine (about 263 ps to the
  slice pins) plus the slice's latest register path (373.6 ps); each 100 ps of it costs each
  input about 6 ps of hold delay at FF, a sixth of one HB4xp67, so release 1.1 leaves it.
- On the input paths the top's HB4xp67 cells drive the wire from the pin to the register and
  take 111 to 118 ps each at SS. At global route they set the worst setup (-14.0 ps on
  `wgt_data[228]` into `u_weight_load/wld_data[228]`), which the routed repair closed.
- A trial of the top's input hold cells (runs/hold-recovery.rst, second trial) read -27.0 ps of
  setup at global route from `u_result_stage/read_entry` into `res_data`, which the base did
  not; what moved that path was not traced, and the flow's build does not show it.

Release 1.0:

- The clean build's setup slack at SS is small: +1.4 ps on the base, +1.7 ps on A and +1.1 ps
  on B, on the path `u_activation/scale_b[6]` into `product_b[1][27]` (release run). The stage
  builds of the same flow had +11.0, +10.8 and +13.0 ps; the top's route differs between the
  two builds (439,762 against 441,783 um of wire).
- runs/signoff.csv holds the stage builds' figures. The release runs compared their figures
  with it and passed, but the clean build's figures were not recorded: the sign-off command
  takes `--record` only in a whole run of its own, which did not fit in the session.
- make ended with an error in the release run (the recipe's status 1), because its first slice run was refused (the
  sign-off command takes `--release` and `--record` only apart); the slice's release run was
  repeated by hand with the recipe's command, and the checkout moved from 72b16b6 to dda0c18
  during the top's layout (runs/release-1.0.rst). A `make signoff SIGNOFF_FLAGS=--release`
  that runs through without those steps has not been made.
- Flat timing passes the base by 1.4 ps at SS in the release run (0.6 ps on the `drn_valid`
  path in the stage build). The slice late derate of 1.14 that the routed repair and the
  revisions' threshold-swap stage use was fitted on that one path.
- The unit's Liberty views give a `clk` clock tree path of 256.8 to 276.7 ps at SS in the stage build, the
  arrival at the slices' clock pins with the derate taken off, while the registers sit at a
  mean of 619.1 ps: `write_timing_model` leaves the top's registers out of the clock tree path,
  and why was not found. doc/integration.rst gives the measured latency for the
  chip's clock balancing.
- The hand-off SPEF is the flow's own extraction, not the sign-off command's.
- The top carries 11,494 hold buffers of 53,815 routed cells in the release build (11,746 of 54,128 in the stage build, doc/plan.rst section Routed size).
- The result stage changed after the RTL freeze (commit 8cc8d8b, reason in the commit): with
  an output register, `res_ready` gated 512 registers across the die and missed setup by
  140 ps.
