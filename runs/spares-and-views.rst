Spares in the base, revision B on spares, and views that match the layout
==========================================================================

Release 1.2 makes revision B a change of metal and vias on A's layout, on spare cells that the
base places for it, and corrects the unit's and the slices' timing views. This record covers the
stage builds that decided the changes. The SRAM views are abstract and typical-only, so every
timing, power and IR figure below is an estimate.

Sizing the spares from B
------------------------

scripts/eco_spares.py maps B's change onto the kit's simple cells. Run on release 1.1's stage
build (B's netlist against A's final netlist), it took 51 nets of B from A by signature and 3
through an inverter, which left 49 gates of the cone patch (295 for the cell-adding B of
release 1.1), and mapped them onto the spare functions:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_predictor``
     - AND2x2 1, INVx1 3, NOR2x1 1, SDFHx1 (clk) 1
   * - ``u_registers``
     - AND2x2 8, AOI21x1 6, INVx1 16, NAND2x1 10, NOR2x1 14, OAI21x1 17, OR2x2 9, SDFHx1 (clk) 2

A richer set (AOI22, OAI22, NAND3, NOR3) took the register file from 82 to 72 cells, so the
plan keeps the ten simple functions. The register file's clusters give each function at least
twice its count there.

Spares in a scratch top
-----------------------

The spare stage was first tried on release 1.1's placed top (stage build, old slice views),
in a scratch folder, through the clock tree and global route with the stage scripts run by
hand. The spare flops joined the chains (chains 16 to 18 on clk grew from 2,005 to 2,013 and
2,014 flops) and the tree. At global route setup read -33.6 ps at SS against release 1.1's
-14.0 ps on the same database without spares, hold +7.2 and +4.6 ps at SS and FF. The same
scratch top carried B's patch up to routing, on which the reviewer worked the cases of the
design review (rows U1 to U7).

Views with re-timed output arcs
-------------------------------

The first rebuild of the top took slice views whose output delay tables were also timed again
over a lumped load at the pin (2 to 160 fF). Hold repair at the tree stage stopped on the
paths from the slices' ``drn_data`` outputs into the result stage's entry registers:

::

    [INFO RSZ-0046] Found 484 endpoints with hold violations.
        final |       0 |      21 |            0 |    +0.0% | -31.552 | -748.464 | u_result_stage/entry_data[206]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

At global route hold read -38.2 ps at SS and -52.7 ps at FF, and setup -41.4 ps. The FF view's
arc from ``clk`` to ``drn_data[78]`` read 264.3 ps at 2 and 5 fF and 254.9 ps at 10 fF, so a
hold buffer behind the pin lowered the load and raised nothing, and the resizer undid every
buffer it tried (by hand on the global-route database, 180 iterations, WNS unchanged). The
output arcs went back to ``write_timing_model``'s own tables, which the top derates by its 5%,
and only the input checks are timed again.

The stage build
---------------

The top was then built again from synthesis with the spares and the views whose input checks
are timed again (flow at commits b06d1ef and 3b726fe, views without the scan condition of
7913cb8), at 8 threads. Synthesis gave the same netlist as release 1.1's but for source
attributes.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - source
   * - global route
     - -33.1
     - +2.6 / -4.8
     - flow, global-route parasitics
   * - routed
     - -15.1
     - -6.2 / -10.2
     - sign-off parasitics and slack
   * - routed repair
     - -20.8 (17 endpoints)
     - +9.2 (worst)
     - sign-off parasitics and slack
   * - capture clock stage, final
     - -6.1 (4 endpoints)
     - see below
     - sign-off run of the base

Release 1.1's build read -14.0 ps at global route. The worst paths there ran from
``u_result_stage/read_entry`` into ``res_data``, not across the slices, and the scratch top
above lost about as much to the spares alone, so the spares' placement is the likely cause;
the rule of routing only within about 20 ps was broken by 13 ps here, and the routed repair
and the capture clock stage closed the top's own paths.

After the routed repair, 17 endpoints missed setup, all from ``wgt_data`` inputs into
``u_weight_load/wld_data`` through three HB4xp67 each (346 ps at SS), with 15 to 17 ps of hold
at FF, too little for the capture clock stage's BUFx2 on their clock pins:

::

    skew: u_weight_load/wld_data[239]$_DFF_P_ has 39.670269 ps of hold slack at SS and 15.096036 ps at FF; left

The stage now makes one HB4xp67 on each such path an HB2xp67 in place (commit 8eae052):

::

    skew: hold16095 on u_weight_load/wld_data[239]$_DFF_P_/D from wgt_data[239] is now HB2xp67_ASAP7_75t_R, setup +43.2 ps, hold +15.1 ps at FF
    skew: 13 hold cells made smaller

Sign-off of the final base then read -6.1 ps at SS on four paths from ``scan_in`` ports into
the slices' scan inputs in mode func:

::

    fail setup/func/SS: -0.006113 ns (at least 0), scan_in[13] to u_slice3/scan_in[1]; 4 of 14066 endpoints miss

The views keep a scan input's setup check in every mode, while in flat timing the scan flop's
mux turns it off with ``scan_en`` held at 0. Release 1.1's flow carried 45 ps of extra setup
uncertainty at the slices' clock pins, which covered these paths. Commit 7913cb8 puts the
views' scan-input checks on ``scan_en``. With those views on the same database (sign-off's
parasitics and slack checks, ``-D slice_views`` on a scratch copy) the four paths are not
timed in func mode and the worst setup is -1.3 ps, from ``wgt_addr[5]`` into
``u_weight_load/row_write`` (3 endpoints, 2.8 ps in all). The flow's own extraction read
+5.7 ps on the final database and flat timing +5.3 ps, so the remaining miss lies in the
difference between the flow's extraction and sign-off's on an input path. The top was not
built again with the new views in this session, so the base stays open.

Spares before and after
-----------------------

From ``make cell-breakdown``'s script on the final databases and from the sign-off runs
(release 1.1 from its run record; the stage build from the runs above):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - stage build
   * - routed cells of the top (size)
     - 45,237
     - 45,737 (A and B 45,768)
   * - spare cells
     - 62 (5.16 um2), two groups of gates
     - 532 (55.75 um2): picker 56 gates, 4 flops, 4 ties (6.94 um2); predictor the same;
       registers 252, 12, 12 (27.99 um2); bridge 28, 2, 2 (3.47 um2); result and loader
       42, 3, 3 (5.21 um2) each
   * - hold buffers
     - 3,046
     - 2,950
   * - cell area (um2)
     - 6,153.6
     - 6,213.5
   * - utilization of the top (flow)
     - 77.8%
     - 77.8%
   * - base setup at SS, hold at FF (sign-off)
     - +6.2, +7.2 ps
     - -6.1, +9.2 ps (-1.3 ps setup with the views of 7913cb8)

ECO A on the new base
---------------------

``make eco-a-gds`` on the stage build's base: 40 cells added, 13 of them spares, 0 moved, 9
removed; 2 slew buffers; the threshold-swap stage ran without the fitted derate (two rounds,
113 cells swapped, +3.9 ps at SS on the flow's extraction). A's [frozen] exception now names
the nine removed gates; a probe run without it printed them, and with them the check passes
with its ``listed`` item (no name that matches no change).

Revision B on spares
--------------------

``make eco-b-gds`` on that A (commit 1554ea5): the mapping gave the counts of the table above
again, and 88 spares took B's cells (83 of the register file's, 3 of the picker's, among them
the pulse register, and 2 of the predictor's). Two start nets were tapped through spare
buffers:

::

    eco: spare_predictor_0_12 taps u_predictor/_02386_ for 2 spare pins, setup at its driver +40.2 ps before, +25.2 ps with the pins, +36.4 ps tapped, slew 14.6, 40.8 and 20.1 ps
    eco: spare_registers_4_18 taps u_registers/net10564 for 5 spare pins, setup at its driver +276.1 ps before, +257.6 ps with the pins, +286.9 ps tapped, slew 183.6, 243.9 and 190.1 ps
    eco b: 0 cells added, 0 moved, 0 removed, 0 resized
    eco b: 90 spares used, 2 as setup taps and 0 in series for hold

No endpoint was under 12 ps of hold on the placement estimate, and on the flow's extraction of
the routed change the worst paths through the changed nets read +36.1 ps of setup and +18.3 ps
of hold, so no series spare was needed. B's traced chain listing equals A's.

The sign-off command's frozen check with every layer listed (a probe run) found 0 cells added,
removed, moved or resized, the base layers unchanged, and changes on M1 to M7 and V1 to V6:
the detailed router rerouted 213 nets, clock nets among them, besides B's own. Only M8, M9, V7
and V8 stay as A has them, so B costs thirteen masks as built. Holding the upper layers needs
B's routing kept below them, which this stage does not do yet.

The views against flat timing
-----------------------------

``make boundary-paths`` times the 20 worst paths into and out of the slices on the slices'
views and flat, through the same slice pins. Before: release 1.1's views on release 1.1's
stage build. After: the views of commit 3b726fe (input checks timed again, output arcs as
written) on this stage build. Differences are views minus flat (ps).

.. list-table::
   :header-rows: 1

   * - paths
     - before: largest difference, worst slack views / flat
     - after: largest difference, worst slack views / flat
   * - setup into the slices, SS
     - 44.4, 72.7 / 35.8
     - 4.8, 22.0 / 24.1
   * - hold into the slices, FF
     - 12.8, 47.0 / 36.1
     - 3.4, 47.6 / 45.0
   * - setup out of the slices, SS
     - 61.1, 64.3 / 11.1
     - 61.8, 36.8 / 16.2
   * - hold out of the slices, FF
     - 12.8, 22.1 / 13.8
     - 11.8, 18.9 / 8.1

The views no longer leave out the derates on the checks into the slices, which was most of the
gap there: ``write_timing_model`` writes no derate at all (a view written after
``unset_timing_derate`` was byte for byte the same), and an input was timed from a sharp edge,
worth about 12 ps against the 42 ps edge that the top delivers. Out of the slices the gap is
the slice's wire from its last buffer to the pin: ``drn_valid`` leaves a BUFx12f 95 um from
its pin, and flat timing drives that wire and the top's net together (70 ps and a 212 ps edge
at the first top buffer), while the view drives the top's net from the pin with a clean edge
(16 ps and 59 ps). 94 of the slice's 183 outputs have more than 40 um there. Tables timed
again over a lumped load did not close it (58.3 ps) and broke hold repair (section Views with
re-timed output arcs), so the output arcs stay as written. Flat timing of the stage build
passes by 5.3 ps of setup at SS and 4.2 ps of hold at FF, on paths inside a slice and from a
slice's ``drn_data`` into the result stage.

Sign-off of the stage build
---------------------------

Whole runs of the sign-off command without ``--release``, base with -j 5, A and B with -j 4 side
by side. The base's run read the views that built it; A's and B's started after the views of
commit 7913cb8 had been written, and read those.

* Base: SIGNOFF FAIL on slack alone (section The stage build), 29 checks pass, DRC 0 markers,
  IR drop 1.42%, port-register skew 26.0 ps, hold +18.1, +14.1 and +9.2 ps at SS, TT and FF,
  power 471.7 mW (estimate).
* A: SIGNOFF FAIL on the record check alone (``eco_cells_added_or_moved: 40, recorded as
  41``, release 1.1's figure); the other 30 checks pass, frozen with the nine names, DRC 0
  markers; setup +9.0, +122.1 and +174.6 ps and hold +18.1, +14.2 and +9.2 ps at SS, TT and
  FF; mutants 93.3% and 80.0% of control mutants.
* B: equivalence and the RTL check fail on two registers:

::

    fail registers: 2 of 6128 registers' next states differ from the synthesised netlist: u_bridge_core.read_data[3], u_registers.irq_core
    note: 2 registers of the synthesised netlist have no partner: u_predictor.cap_overflow, u_registers.cap_overflow_flag
    note: 2 registers of the final netlist have no partner: spare_picker_1_14, spare_registers_5_21

The check pairs registers by name, or by their next-state function from a common start. The
cell-adding B of release 1.1 gave its new flops the RTL's names. On spares the names are the
clusters', and the mask register (with a reset) found its partner while the pulse (with no
reset in B's RTL) and the flag that it sets did not, so the two registers that read them are
not proved. A copy of B's database with the pulse's spare renamed failed the [frozen] check
(placement: ``spare_picker_1_14 (removed)``; clock tree: removed and added), so renaming is no
fix under the metal-only rule. B's frozen check failed in the whole run on a first layer list
(M6, M7 and V6 changed) and passes with the committed list (M8, M9, V7, V8) in a run of its
own. Slack, the bench, the gate-level bench (24 runs, the CAP_OVERFLOW runs among them), LVS,
routing, power and IR pass; DRC was still running when this record was written.

What was not run
----------------

``make signoff`` with ``--release`` was not run, nor ``--record``: runs/signoff.csv still holds
release 1.1's figures. The top was not built again with the views of commit 7913cb8, and the
slice was not rebuilt. ``make eco-workload`` was not run again, since neither the RTL nor the
patches changed.
