Fresh build of release 1.2 and the slice input stage
====================================================

Every level was built from a clean build folder on commit 31ee63a (slice, its views, the top to
GDS) on a new machine, with the flow's 8 threads. The slice and the top came out different from
the stage build that the README's release 1.2 table describes, and the base top missed setup
and the slices' input edge limit in sign-off. This record covers that build, the stage that the
top gained after its threshold swaps (stage 20_inputs, flow/scripts/top_slice_inputs.tcl), and
the checks that were run on its result. The SRAM views are abstract and typical-only, so every
timing, power and IR figure below is an estimate.

The fresh build
---------------

The slice (15:40 UTC) passed its whole sign-off run with the release bars: **SIGNOFF PASS**,
29 checks, record 17 of 17. It is not the stage build's slice, although the two are close:

.. list-table::
   :header-rows: 1

   * - slice
     - stage build (runs/signoff.csv)
     - fresh build
   * - setup at SS (ps)
     - +8.1
     - +1.8
   * - hold at FF (ps)
     - +5.8
     - +5.4
   * - cell area (um2)
     - 4,686.11
     - 4,686.80
   * - wire length (um)
     - 336,228
     - 336,310
   * - synthesized cells
     - 31,104
     - 31,104

What makes the two builds differ was not traced. The sign-off command on this machine is
version 1.6d.

The base top on those views, sign-off's timing of each stage (setup at SS, worst path):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - worst path
   * - global route (flow's estimate)
     - -48.9
     - ``u_result_stage/drn_ready`` into ``u_slice3/drn_ready``
   * - routed
     - -31.7
     - the same
   * - routed repair (15_eco)
     - -23.3
     - the same
   * - capture clock passes (16_skew, 17_skew)
     - -22.8
     - the same, and ``u_activation/total_b[21]`` at -22.1
   * - slice output stage (18_outputs)
     - -23.0
     - the same two endpoints (45.1 ps in all), and a 129.2 ps edge at
       ``u_slice3/act_neuron_a[0]`` against the view's 120 ps

The threshold swaps (19_vt) found every cell of both paths already at the low threshold. The
first capture clock pass left ``total_b[21]``, since it needed 32.2 ps and one buffer gives
25 ps.

Cause
-----

``u_result_stage/drn_ready`` drives all four slices from the strip above ``u_slice0`` (104.9,
284.7 um); ``u_slice3``'s pin is at (438.3, 267.8) um. The path is an inverter and six buffers
(373 ps from the register's clock pin at SS, 265 ps of it after the inverter), and the
register is clocked 122 ps after its tree's level-four buffer, through three balance delay
buffers and its leaf buffer (routed database). A chain of its own for ``u_slice3``, four BUFx16f 87 um apart from the
inverter, read -34.7 ps on the placement estimate where the existing chain read -14.6 ps, so
more repeaters are not the lever. The register's D pin had +172.2 ps and its output +37.6 ps
of hold, and it sits 7 ps after the mean of the port registers (694.2 ps at SS, from 669.5 to
717.0 ps), so it can be clocked earlier.

``u_activation/total_b[21]`` is captured behind a clock gate copy. Its launching register
``input_b[3][4]`` sits behind another copy, which is 19 ps behind the delay buffer ahead of it.

Change
------

Stage 20_inputs runs after the threshold swaps, on sign-off's parasitics of the slice output
stage (the swaps move no wire):

* Each slice data input whose edge at SS is over 112 ps gets a BUFx12f halfway from its driver.
* Each register still under zero at its D pin gets one cell on its clock pin, the slowest of
  HB2xp67, HB1xp67 and BUFx2 that keeps 5 ps of hold at SS and FF and 20 ps on its launched
  paths.
* Each register that launches a path into a slice input under 15 ps, or into such a register
  still under zero, is clocked earlier: its clock pin, or its clock gate copy's, moves up the
  clock path one buffer at a time while the D pins keep 20 ps of setup, the outputs 10 ps of
  hold at SS and FF with the test ports free, and port registers stay within 40 ps of the port
  registers' mean.
* Only the changed nets are routed again.

The stage's log on this build::

    inputs: u_slice3/act_neuron_a[0], edge 129.2 ps at SS: repeater
    inputs: u_slice3/drn_ready, setup -23.0 ps at SS from u_result_stage/drn_ready$_SDFF_PN0_
    inputs: u_activation/total_b[21]$_DFF_P_ behind clock_capture_... (HB1xp67_ASAP7_75t_L), setup now -4.7 ps at SS
    inputs: u_result_stage/drn_ready$_SDFF_PN0_/CLK (1 registers) clocked from clock_delay_net_156413809;
        before arrival 701.1 ps, QN setup -23.0, QN hold +37.6 ps; after arrival 668.7 ps, QN setup +13.0, QN hold +16.9 ps
    inputs: u_activation/u_datapath_gate/u_icg_copy54/CLK (11 registers) clocked from clock_delay_net_7012315;
        before arrival 707.6 ps, QN setup -4.7, QN hold +17.8 ps; after arrival 689.0 ps, QN setup +13.9, QN hold +13.8 ps
    inputs: 2 repeaters, 1 capture delays, 2 registers clocked earlier, 10 nets to route

The figures after each change rest on the placement estimate of the new nets and sign-off's
parasitics of the rest.

Result
------

``make top-gds`` on commit 4c45253 ran the stage on the 19_vt database (19:20 to 19:42 UTC, 10
nets routed, 0 violations), then the final database and the GDS. ``signoff run
signoff/ffn_unit.toml --only parasitics,slack,clocks,electrical`` on it (19:42 to 19:52 UTC):

.. list-table::
   :header-rows: 1

   * - base top
     - before the stage (18_outputs, 19_vt)
     - after the stage (final)
   * - setup at SS (ps)
     - -23.0 (``u_slice3/drn_ready``), -22.1 (``total_b[21]``), 2 endpoints
     - +10.5 (``tok_valid`` into ``u_ingress/pin_data[39]``), 0 endpoints under zero
   * - setup at TT / FF (ps)
     - not read
     - +125.8 / +182.9
   * - hold at SS / TT / FF (ps)
     - +9.6 / not read / +5.3 (19_vt's own figures)
     - +9.6 / +6.2 / +5.3, func and shift alike
   * - worst slice input edge at SS (ps)
     - 129.2 (``u_slice3/act_neuron_a[0]``), limit 120
     - 102.8 (``u_slice1/act_value_a[1]``)
   * - port-register skew at SS (ps)
     - not read
     - 25.1 (0 of 2,101 over 50)
   * - clock slew at TT (ps)
     - not read
     - 28.8

slack, electrical, clocks and parasitics pass (SIGNOFF PARTIAL, since the other checks were
left out of that run).

Other checks
------------

``signoff run signoff/ffn_unit.toml --only lock,design,structure,equiv,rtl,placement,macros,grid,routing,power,ir,lvs,corners,sdc,constrained,exceptions,levels,goals,record,parasitics,slack,clocks,electrical``
at 5 jobs (19:52 to 20:06 UTC): lock, design, placement, structure, grid, equiv, parasitics,
electrical, slack, corners, macros, LVS, routing, power, rtl, IR, clocks, constrained,
exceptions, SDC, levels and record (13 of 13) pass. goals fails with an error on one item,
``bench_cycles_per_token``, because that run left the bench out; its other two items pass. The
verdict is SIGNOFF FAIL for that reason, and the goal was not judged. Figures: cell area
6,280.5 um2, wire length 460,990 um, power 472.1 mW (estimate).

Not run
-------

- The base's whole sign-off run with the release bars: DRC, mutants, the gate-level bench,
  bench, coverage, crossings, antenna and faults were not run on the final database. A run of
  the other checks is in section Other checks.
- ECO A's whole run and its logic checks; B was not built on this base. A's layout on it
  (``make eco-a-gds``, 19:42 to 20:08 UTC) was timed by ``signoff run signoff/ffn_unit.toml -D
  variant=eco_a --only parasitics,slack,clocks,electrical`` (SIGNOFF PARTIAL, 4 passed): slack,
  electrical, clocks and parasitics pass, setup +10.9 / +183.9 ps at SS / FF, hold +9.6 /
  +5.3 ps at SS / FF, port-register skew 25.1 ps at SS, worst slice input edge 102.8 ps.
- Flat timing, the boundary comparison, scan shift, the targets, the cell breakdown and the
  hand-off folders were not run on this build.
- ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone was not run.
- The first version of the stage (commit 02c3016), without the capture delay and the gate copy
  step, ran to GDS, and sign-off's timing of it read ``u_slice3/drn_ready`` met and
  ``total_b[21]`` at -22.1 ps (the one endpoint under zero). The base's whole run and ECO A's
  layout started on that database were stopped.
