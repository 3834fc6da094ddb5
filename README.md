# gipping-ffn: sparse FFN unit

`ffn_unit` is the sparse FFN unit of an LLM inference accelerator's draft-model engine. It holds
32 neurons of a 1,024-wide ReLU model's FFN. A predictor scores the 32 neurons from a token's
low-rank code, an issue picker pairs the winners onto the weight banks, and four identical
slices (`ffn_slice`) compute the winners' up and down products over their quarter of the
columns. Tokens, weights and results move on three 512-bit valid/ready streams, and AHB-Lite on
a 500 MHz fabric clock sets the threshold, the cap and the per-neuron scales. The core clock is
1.0 GHz in ASAP7, with 73 SRAM macros (18 in each slice, one in the top).

![routed slice](doc/images/ffn_slice.png)

The design is **not signed off**. The slice is routed to GDS with no router violation and
passes 23 sign-off checks, DRC and LVS among them, while slack, clocks and IR drop stay open
(signoff/pending lists each). The top is placed on the routed slice's views. The top's clock tree, routing and GDS and the full sign-off runs are the next
work (see "Open items").

## Targets and measured results

Timing figures are at SS (0.63 V, 100 C) or FF with 5% OCV and the clock uncertainty. The
slice's are from its routed and extracted database, the top's from detailed placement with
ideal clocks. Every figure that includes the SRAMs rests on their abstract, typical-only views
and is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| function, bench on RTL | every run passes | 10 of 10 runs pass, results bit exact against the model | `signoff --only design,bench`, 425c526 |
| throughput, 8 winners, no conflict | at most 128 cycles per token | 127.91 | bench `workload`, 425c526 |
| bank-conflict and lone-issue cycles, random winners | reported | 384 and 288 (model: 384 and 288; ECO A model: 256 and 352) | bench `workload`, 425c526 |
| mutants caught | 26 of 30, 14 of 20 control | top 26 of 30 and 16 of 20; slice 27 of 30 and 16 of 20 | `signoff --only mutants`, 3a4b9d7 |
| coverage | 90% lines and branches | top 100% and 99.1%; slice 100% and 100% | `signoff --only coverage`, 3a4b9d7 |
| core clock, slice | 1.0 GHz, setup uncertainty 30 ps | routed and extracted (second routed run, sign-off): setup -29.2 ps at SS, hold -12.2 ps at FF; placed +24.7 ps | runs/routed-slice-route.rst |
| core clock, top | 1.0 GHz | placed: WNS -20.2 ps, TNS -32 ps (three endpoints behind one scale bit) | runs/routed-views-top-place.rst |
| fabric clock | 500 MHz, 60 ps | no failing path at placement | runs/abstract-top-place.rst |
| picker loop | one cycle, room for one more compare | +180 ps slack | runs/routed-views-top-place.rst |
| score to first weight word | at most 8 cycles, lanes free | 6, or 7 when waiting for an even pick cycle; held by RTL assertions over all ten runs | `make assertions` |
| partition utilization | 47% | 47.1% after routing | runs/ideal-clock-slice-route.rst |
| channels between partitions | at most 12 um | 10.26 um | runs/abstract-top-place.rst |
| SLVT share | at most 28% per level | 0% at both levels | placement reports |
| layers | slice M1-M6, top M1-M7 | slice signals M2-M6, supply pins M6 (floorplan check) | `make slice-check-floorplan` |
| hold | 8 ps uncertainty | see the slice's core clock row; the top has no tree yet | runs/ideal-clock-slice-route.rst |
| static IR drop | 3% per rail, 1.5% per level | slice, second routed run: 1.87% VDD, 1.76% VSS (over its 1.5% share); top not measured | runs/routed-slice-route.rst |
| size | slice about 23,000 cells, top about 17,000 | slice 29,882 after synthesis, top 36,900 after synthesis | synthesis reports |

The slice has LANES = 32 (16 up and 16 down multipliers). 24 lanes cannot be built, since a lane
group is one 64-bit word, and 48 would issue three neurons at a time and pays off only above 8
winners, so 32 is the value nearest the planned size. The measured cells are above the plan's
estimate because the registered datapaths and the four-beat drain buffer take more flops than
planned. The limits' cell counts (46,000 for the slice, 34,000 for the top) are met at 1.5 times.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy. `build/` holds all
results and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the top, the slice's bench, the RTL assertions over every run, the slice through placement with the floorplan checks, and the early sign-off of both levels |
| `make slice-gds`, `make slice-abstract` | the slice to GDS and its views for the top, stage by stage |
| `make top-place` | the top through detailed placement on the slice's views |
| `python3 tests/make_cases.py --check` | regenerates the bench's cases and compares them with the committed ones |

`.ci/run` installs what it needs and runs `make ci`.

## Documents

- doc/plan.rst: the specification, with the data flow, budgets, floorplan and clocking.
- doc/interface.rst: ports, beat formats, registers, modes, resets and latency.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for chip integration.
- runs/README.rst: the table of runs and their records.

## Open items

- The top's clock tree, routing and GDS, and the full sign-off run of both levels. No IR-drop,
  DRC or LVS figure exists yet for the top.
- The top misses setup by 20 ps at placement, behind the fan-out of one scale bit.
- The RTL is not frozen. The outlines follow the measured size and are fixed at RTL freeze.
- ECO A and ECO B are not started.
