Hold recovery
=============

Release 1.0 carried 6,821 hold buffers in each slice and 11,494 in the top, all of them BUFx2,
18% of the unit's routed cells. This record covers the first rebuild that attacks them at their
causes. Every figure that includes the SRAMs rests on their abstract, typical-only views and is
an estimate. The "before" figures are release 1.0's own (runs/release-1.0.rst), from the clean
build of commit dda0c18.

Causes
------

We read the slice's hold repair first. At the tree stage it found 3,275 endpoints under its
20 ps margin and inserted 2,964 buffers, and global route another 1,246. A scan hop inside one
leaf has about 17 ps of hold slack at FF with no delay at all (SDFHx1 clock to QN 31 ps early,
SI hold time 5 to 7 ps, 8 ps uncertainty), so margins of 20 and 25 ps sent a buffer to nearly
every hop. The location order also crossed leaves on 1,932 of the slice's 3,182 hops, 774 of
them into a later leaf.

The margins were set in the second routed run, from scan paths that read -12.2 ps at FF once
routed. We measured the gap instead (scripts/hold_gap.py on the release slice's global-route
database and the fourth routed top's, each against sign-off's extraction of its routed
database). Endpoints whose estimate reads under 40 ps at FF:

.. list-table::
   :header-rows: 1

   * - level, estimate
     - endpoints
     - p90 (ps)
     - p95 (ps)
     - p97 (ps)
     - p99 (ps)
     - worst (ps)
   * - slice, placement
     - 4,334
     - 2.5
     - 5.4
     - 9.3
     - 22.3
     - 31.7
   * - slice, global route
     - 4,175
     - 3.4
     - 6.1
     - 9.8
     - 22.9
     - 28.9
   * - top, placement
     - 9,092
     - 1.8
     - 3.8
     - 5.1
     - 7.7
     - 28.1
   * - top, global route
     - 9,275
     - 2.2
     - 3.7
     - 5.1
     - 8.2
     - 29.6

The slice's tail lies in the down lane. There the gated trunk and the ungated one part at the
root, and their long first wires read 36.3 and 22.9 ps on the global-route estimate at FF but
21.7 and 13.6 ps once extracted, while the ungated leaf wire grew from 47.4 to 54.6 ps. On
``scale_a[57]`` the estimate read +32.0 ps and sign-off +3.8 ps.

Every hold buffer was a BUFx2, because the platform's ``*xp*`` dont-use pattern also bars the
kit's hold cells. At FF HB4xp67 (RVT) gives 45 to 53 ps in 0.102 um2, against 17 to 18 ps in
0.073 um2 for BUFx2 (scripts/hold_cells.py, 20 ps edge, 1.5 fF).

Fixes
-----

* The thread count is fixed at 8 for every build (Makefile).
* Hold repair alone frees HB4xp67_ASAP7_75t_R (flow/scripts/hold_repair.tcl, hold_cells in
  each level's settings). A trial on the release slice's tree-stage database, with all four
  HB cells freed, showed that the repair takes HB4xp67 in RVT.
* The slice repairs hold with 10 ps of margin at the tree and global-route stages, in place of
  20 and 25, and the top with 8 ps in place of 15. The rest is left to the routed repair on
  sign-off's parasitics, which the slice always runs (5 ps) and the top runs below 10 ps.
* The chains are stitched again on the balanced leaves (flow/scripts/scan_order.tcl, plan
  section Modes and scan).
* An ECO's new flop is chained between two flops of its own leaf (flow/scripts/eco_layout.tcl).
* The top's capture clock stage now runs wherever sign-off reads less than 10 ps of setup on
  the repaired database, not only where it fails.

Slice
-----

The slice was built from synthesis with the changes above (``make slice-abstract``, flow of
commit a806c4a; the first pass, before the slew split, at a0df6e0 with the rest in the working
tree). Synthesis and placement came out as in release 1.0, and the tree stage's unrepaired
figures equal the release's. The new order left 513 hops between leaves, 44 of them into a
later leaf, and lengthened the hops from 6.6 to 22.8 mm::

    scan order: hops between leaves 1932 (774 into a later leaf) before, 513 (44) after; 6645 um of hops before, 22810 um after

The first pass's routed database missed hold at FF on 16 endpoints by up to 18.4 ps, the first
of them the scan hop from ``u_drain/drn_data[69]`` into ``u_down_lane/stage1_word[2]``, and the
routed repair mended them with 30 buffers, as planned. Its whole sign-off run then failed the
electrical check on three scan-enable pins of the up lane's gate copies, 323.1 ps at FF against
320 ps, behind a BUFx24 that repair_design did not split even with a 5% slew margin. The routed
repair now splits such nets (4 in this build), and the second whole run passed every check but
the record, whose cell area and wire length moved beyond their bars (the record is still release
1.0's). The tree-stage unrepaired setup went from -472.0 to -482.1 ps with the new order, since
the hops load the QN nets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this build
   * - hold buffers inserted: tree, global route, routed repair
     - 2,964 / 1,246 / 12
     - 428 / 60 / 30
   * - global route: setup at SS, hold at FF (flow)
     - +0.6 / +24.0 ps
     - -8.2 / +9.3 ps
   * - global route: wire, overflow
     - 384,642 um, 0
     - 390,560 um, 0
   * - routed wire (sign-off)
     - 328,580 um
     - 336,295 um
   * - sign-off setup at SS / TT / FF
     - +13.4 / +143.3 / +215.4 ps
     - +5.4 / +161.9 / +236.1 ps
   * - sign-off hold at SS / TT / FF
     - +31.0 / +21.6 / +5.3 ps
     - +17.3 / +14.2 / +4.8 ps
   * - register clock arrival at SS: min / mean / max
     - 296.0 / 337.6 / 372.1 ps
     - 296.8 / 337.1 / 373.3 ps
   * - port skew, clock slew at TT
     - 34.4 ps, 59.2 ps
     - 36.1 ps, 39.8 ps
   * - hold buffers (cell breakdown)
     - 6,821 cells, 497.3 um2
     - 1,002 cells, 102.2 um2
   * - repair buffers
     - 3,007 cells, 341.5 um2
     - 3,168 cells, 359.7 um2
   * - routed cells (size), cell area
     - 41,000, 5,066.2 um2
     - 35,342, 4,689.2 um2
   * - utilization
     - 48.0%
     - 46.6%
   * - power, total
     - 114.5 mW
     - 114.2 mW
   * - power: SRAM models / clock / sequential / combinational
     - 101.0 / 4.81 / 2.87 / 5.85 mW
     - 101.0 / 4.80 / 2.94 / 5.44 mW
   * - leakage
     - 2.53 mW
     - 2.52 mW

``make scan-shift-slice`` shifted every chain of the slice's final netlist on its new listing:
4 chains, 3,186 flops, 0 mismatches. The logic and clock draw 13.2 mW against 13.5 mW. The SRAM figures are estimates from the
abstract views. The clock arrivals did not move, since neither the tree nor its balance changed
(finding 5 is not yet worked). Setup at SS fell from +13.4 to +5.4 ps.

Top
---

The top was first built on the first-pass slice with HB4xp67 freed as in the slice. At the tree
stage setup at SS fell to -113.1 ps, and at global route to -126.2 ps, on the weight stream's
address inputs: the repair put HB4xp67 on ``wgt_addr`` ahead of the logic cones of the weight
loader, where it took 153 to 162 ps at SS, and a second one ahead of ``wld_neuron``. That run was
stopped during detailed routing. Two runs of the tree and global-route stages by hand then
compared, on the same placed database, the hold cells with a first pass guarded by
``-setup_margin 20`` (a working-copy variant of flow/scripts/hold_repair.tcl, since dropped),
and the stock BUFx2 at the new margin and order:

.. list-table::
   :header-rows: 1

   * - run
     - tree stage: setup at SS, hold at FF
     - global route: setup at SS (TNS), hold at FF
     - cells at global route
   * - release 1.0 (BUFx2, 15 ps)
     - -40.0 / -1.9 ps
     - -17.8 ps (-806), +4.1 ps
     - 56,366
   * - HB4xp67, 8 ps
     - -113.1 / +5.6 ps
     - -126.2 ps (-1,327), +0.1 ps
     - 47,292
   * - HB4xp67 guarded, 8 ps
     - -113.1 / +6.3 ps
     - not run
     - not run
   * - BUFx2, 8 ps
     - -8.8 / +6.1 ps
     - -34.0 ps (-89), -1.7 ps
     - 50,980

The guard changed nothing, so the top repairs hold with BUFx2 at 8 ps, and finding 3 applies to
the slice alone. The worst path of the last run at global route is ``u_activation/act_slot[0]``
into ``u_slice3``, which carries the flow's own 45 ps setup margin at the slices' clock pins.

The top was then built with ``make top-gds`` on the slice with the slew split (flow of commit
e6c4e39). The new order left 847 hops between leaves on the three ``clk`` chains, 87 of them
into a later leaf, and lengthened their hops from 10.8 to 38.7 mm::

    scan order: hops between leaves 3737 (1226 into a later leaf) before, 847 (87) after; 10809 um of hops before, 38738 um after

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this build
   * - tree stage: setup at SS, hold at FF (flow)
     - -40.0 / -1.9 ps
     - -28.6 / +6.7 ps
   * - global route: setup at SS (TNS), hold at FF (flow), overflow
     - -17.8 ps (-806), +4.1 ps, 0
     - -19.4 ps (-19), +2.7 ps, 0
   * - routed wire
     - 439,762 um
     - 461,774 um
   * - routed, sign-off: setup at SS, hold at FF
     - not kept
     - -4.0 / -0.9 ps
   * - after the routed repair, sign-off: setup at SS / TT / FF
     - +1.4 / +126.0 / +177.8 ps (final)
     - -17.3 / +111.3 / +179.1 ps
   * - after the routed repair, sign-off: hold at SS / TT / FF
     - +9.9 / +9.9 / +9.2 ps (final)
     - +16.6 / +16.1 / +9.6 ps
   * - hold buffers (cell breakdown)
     - 11,494 cells, 837.9 um2
     - 7,007 cells, 510.8 um2
   * - repair buffers
     - 5,100 cells, 545.0 um2
     - 5,521 cells, 581.8 um2
   * - balance buffers
     - 1,883 cells, 137.6 um2
     - 1,338 cells, 97.8 um2
   * - routed cells (size), cell area
     - 53,815, 6,707.4 um2
     - 49,192, 6,373.6 um2

The top's figures after the routed repair are from its database before the capture clock stage
(``15_eco.odb``), which adds no cell here. The hold buffers fell by 39%, short of the half that
release 1.1 aims at: the top's inputs still need about a tenth of its 620 ps latency in hold
delay, which only finding 5 lowers.

Sign-off then read -17.3 ps of setup at SS on 13 gating checks, from ``wgt_valid`` into the
weight loader's gate copies. The routed repair at 10 ps of hold margin put a BUFx2
(``hold22857``, 48 ps at SS) behind the NAND that ``wgt_valid`` feeds, a net shared by the
enable tree and registers that need hold delay, and the routes laid again after it took the
rest. The first try of this build had the same buffer on the port's own net (-11.1 ps), which
the repair now keeps off, as the tree and global-route stages do. The capture clock stage
mends only register inputs, so it left these gating checks.

The routed repair now keeps every net between an input and the clock gate enables that it
reaches free of hold buffers (33 nets, flow/ffn_unit/eco.tcl). Run by hand on the same routed
database into ``15_eco_cone.odb``, with ``signoff run --only parasitics,slack``, it passed all
36 slack items:

.. list-table::
   :header-rows: 1

   * - routed repair
     - setup at SS / TT / FF
     - hold at SS / TT / FF
     - hold buffers
     - routed cells
   * - port and port-buffer nets kept (e6c4e39)
     - -17.3 / +111.3 / +179.1 ps
     - +16.6 / +16.1 / +9.6 ps
     - 7,007
     - 49,192
   * - every input-to-enable net kept
     - +6.0 / +129.2 / +185.8 ps
     - +17.2 / +16.3 / +9.6 ps
     - 7,008
     - 49,193

The top's capture clock stage, final database, GDS and whole sign-off run on this repair have
not been made.

The flow of commit deb7e04 was then built on with ``make top-gds`` from this routed database:
its routed repair equalled the run by hand (sign-off --only parasitics,slack on it read the same
+6.0 ps of setup at SS and +9.6 ps of hold at FF), the capture clock stage found no register
under 10 ps of setup and added nothing, and the final database and GDS were written with 7,008
hold buffers. Its whole sign-off run was not made, since the next flow replaced it.

Top: hold cells on the input paths
----------------------------------

Where the top's hold buffers stood after the routed repair of commit deb7e04 (a script run by
hand on its database, walking from each hold buffer up its chain to the first other driver):
1,916 behind ``wgt_data``, 1,102 behind ``tok_data``, 1,392 behind port buffers whose port the
walk lost after a split, 639 behind the slices' outputs (514 on ``drn_data``), 418 behind
register outputs and about 370 behind gates. On ``wgt_data[5]`` sign-off's FF parasitics put
the reference register at 343.0 ps (early) and the capturing ``wld_data[5]`` at 418.3 ps
(late), through six hold buffers and the port buffer. Every stream input needs about a tenth of
the mean latency in hold delay, since the port's reference register is taken early and the
capturing one late, and at 379 ps (FF) that alone is 38 ps, three BUFx2. The stream registers
sat near the mean arrival at both corners (on average ``pin_data`` +1.9 and -3.3 ps,
``wld_data`` +3.3 and +2.6 ps at SS and FF), so their need is that tenth and the uncertainty,
not their place in the tree.

So the top now frees HB4xp67 in a first hold pass over the paths from the data inputs and the
slices' outputs on which every net has one load, up to a last net of at most two register D
pins (flow/scripts/top_load_corners.tcl, section Input hold cells); every other signal net is
dont_touch in that pass, and the stock repair follows. The tree and global-route stages, like
the routed repair, now keep every net between an input and the clock gate enables off hold
repair. Runs by hand of the tree and global-route stages from the same placed database (7
threads), against the stage build of deb7e04 (8 threads):

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers, tree stage
     - hold buffers, global route (HB4xp67)
     - global route: setup at SS (TNS), hold at FF (flow)
     - cells, cell area at global route
   * - deb7e04 (BUFx2 only)
     - 5,861
     - 6,417 (0)
     - -19.4 ps (-19), +2.7 ps
     - 51,166, 6,404 um2
   * - HB4xp67 on 512 inputs that reach one register through buffers alone
     - 3,842
     - 4,481 (1,024)
     - -19.1 ps (-217), +3.5 ps
     - 49,232, 6,294 um2
   * - on 1,066 inputs through nets of one load, enable cones kept at every stage
     - 2,612
     - 3,538 (1,688)
     - -42.8 ps (-2,539), +4.5 ps
     - 48,279, 6,244 um2
   * - and on 685 slice outputs, last net up to two D pins (commit 97f1c7c)
     - 2,526
     - 2,745 (2,020)
     - -14.0 ps (-84), +6.3 ps
     - 47,500, 6,200 um2

The first trial missed on ``wgt_valid`` into the weight loader's gate copies: the global-route
stage, which kept only the port's net and its buffer's, put a BUFx2 behind the NAND that
``wgt_valid`` feeds (47 ps at SS), as the routed repair had done before deb7e04. The second
trial's misses were ``u_activation/act_neuron_b[2]`` into ``u_slice3`` (which carries the
flow's 45 ps setup margin at the slices' clock pins) and ``u_result_stage/read_entry`` into
``res_data`` (-27.0 ps), behind the same setup repair result as the base (+8.4 ps against
+10.1 ps before hold repair); we did not trace what moved them, and the third trial, which
differs from it in the slices' output paths, did not show them. Its misses are on
``wgt_data[228]`` to ``wgt_data[252]``, where three HB4xp67 drive the wire from the pin to the
register and take 111 to 118 ps each at SS.

``make top-gds`` then built the top with the flow of commit 97f1c7c (8 threads; the tree and
global-route stages equalled the third trial's figures above). The detailed route ended with
no violation. On the routed database sign-off read -19.3 ps of setup at SS and -7.0 / -5.8 ps of
hold at SS / FF; the routed repair, whose first hold pass also uses the input hold cells, ended
at +8.4 ps of setup at SS and +15.7 / +11.3 / +6.9 ps of hold at SS / TT / FF on sign-off's
parasitics, and the capture clock stage found no register under 10 ps of setup. ``make
cell-breakdown`` on the final database:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - commit deb7e04
     - commit 97f1c7c
   * - hold buffers
     - 11,494 cells, 837.9 um2
     - 7,008 cells, 510.9 um2
     - 3,046 cells, 286.3 um2 (2,181 HB4xp67)
   * - repair buffers
     - 5,100 cells, 545.0 um2
     - 5,521 cells, 581.8 um2
     - 5,527 cells, 583.4 um2
   * - balance buffers
     - 1,883 cells, 137.6 um2
     - 1,338 cells, 97.8 um2
     - 1,338 cells, 97.8 um2
   * - routed cells (size), cell area
     - 53,815, 6,707.4 um2
     - 49,193, 6,373.7 um2
     - 45,237, 6,153.6 um2
   * - routed wire
     - 439,762 um
     - 461,774 um
     - 452,515 um

The top's hold buffers fell by 73% against release 1.0, and the unit's (four slices and the
top) from 38,778 to 7,054.

Its whole sign-off run (``signoff run signoff/ffn_unit.toml``, 7 jobs, 47 minutes of which
DRC took 43) passed 28 checks and failed two: ``record``, on cell area (6,153.5 against the
recorded 6,734.4 um2) and wire length (452,516 against 440,760 um), since runs/signoff.csv
still holds release 1.0's figures, and ``levels``, which reads the slice's verdict and found
the slice's own run failed on its record alone. The figures, against release 1.0's (its own
run record):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - commit 97f1c7c
   * - setup at SS / TT / FF
     - +1.4 / +126.0 / +177.8 ps
     - +6.2 / +123.9 / +178.4 ps
   * - hold at SS / TT / FF
     - +9.9 / +9.9 / +9.2 ps
     - +15.9 / +11.6 / +7.2 ps
   * - register arrival at SS, min / mean / max
     - 586.9 / 619.9 / 645.6 ps
     - 579.4 / 613.3 / 637.9 ps
   * - port-register skew at SS
     - 33.0 ps
     - 24.7 ps
   * - clock slew at TT
     - 27.6 ps
     - 31.3 ps
   * - power, workload at SS (estimate)
     - 473.8 mW
     - 471.5 mW
   * - the top's clock, sequential and combinational power
     - 6.11, 3.11 and 2.51 mW (11.7 mW; the stage build of release 1.0's flow, whose total
       was the same 473.8 mW)
     - 5.43, 3.12 and 2.27 mW (10.8 mW)
   * - IR drop, VDD / VSS
     - 1.42% / 1.42%
     - 1.42% / 1.41%
   * - DRC
     - 0 markers
     - 0 markers

The power figures include the four slices and the SRAMs through their views, so they are
estimates. The setup at SS came out 2.2 ps under the routed repair's +8.4 ps, after the
capture clock stage's detailed route. The project's checks on this build (``make -k
scan-shift scan-shift-fails four-state four-state-fails flat-timing flat-timing-fails targets
targets-fails cell-breakdown cell-breakdown-fails``) all passed, and each ``-fails`` target
caught its bad input:

* scan shift through the slice's 4 chains (3,186 flops) and the top's 20 chains with the four
  slices (18,847 flops) on the new chain listings: 0 mismatches;
* flat timing with the four slices: func setup +5.3 ps at SS, hold +17.3 ps at SS and +5.1 ps
  at FF, shift hold +15.9 ps at SS and +5.1 ps at FF, 0 unconstrained endpoints;
* the seven targets: utilization 46.64%, widest channel 10.8 um, SLVT 0% at both levels,
  combined IR drop 2.28% (VDD) and 2.25% (VSS), picker loop +110.6 ps at SS (release 1.0:
  +156.2 ps), 7 edges from score to first weight word;
* four-state reset: 7 of 7 control outputs known over 1,226 edges.

ECO A and B on the new base
---------------------------

``make eco-a-gds eco-b-gds`` rebuilt both revisions on this base by their unchanged scripts:
ECO A added 41 cells (12 spares used), moved none and removed 9 (release 1.0: 41, 12, 0 and 9);
ECO B added 273 cells (25 spares), moved none and removed 48 (275, 23, 0 and 47). Their whole
sign-off runs (``make -j 2 SIGNOFF_JOBS=6 signoff-eco-a signoff-eco-b``) failed only
``record`` (cell area and wire length against release 1.0's figures) and ``levels`` (the
slice's verdict), as the base's did; equivalence, the RTL check, [frozen] (0 changes) and, on
B, the CAP_OVERFLOW fault passed.

.. list-table::
   :header-rows: 1

   * - revision
     - setup at SS / TT / FF
     - hold at SS / TT / FF
     - routed cells, cell area
     - conflict stalls, lone issues
   * - base
     - +6.2 / +123.9 / +178.4 ps
     - +15.9 / +11.6 / +7.2 ps
     - 45,237, 6,153.5 um2
     - 384, 288
   * - ECO A
     - +9.5 / +123.7 / +178.1 ps
     - +16.1 / +11.7 / +7.2 ps
     - 45,269, 6,157.9 um2
     - 256, 352
   * - ECO B
     - +10.4 / +124.6 / +178.5 ps
     - +14.9 / +10.8 / +7.2 ps
     - 45,494, 6,180.8 um2
     - 256, 352

``make -k signoff-eco-checks`` then passed on both: the picker loop at +115.9 ps of setup at
SS on A and B (sign-off's parasitics); scan shift through 20 chains (18,847 flops on A and
18,850 on B, with their own chain listings) with 0 mismatches; flat timing with the four slices
at +5.3 ps of setup at SS and +5.1 ps of hold at FF in both modes, 0 unconstrained endpoints;
the supply comparison (the same shapes on A and B, and the moved strap caught); and the
workload on RTL (384 against 256 conflict stalls, the 2,048 result beats equal, the flipped
bit caught).

Record of the stage build
-------------------------

Since every build runs at 8 threads, the stage build is the build that the release will make
again, and the release run compares its figures with runs/signoff.csv. The record was therefore
written from the stage build, by whole runs with ``--record`` (``signoff run
signoff/ffn_slice.toml --record``, then ``signoff/ffn_unit.toml`` for the base and with
``-D variant=eco_a`` and ``eco_b``, 5 jobs each, side by side): the slice gave SIGNOFF PASS with
28 checks, the base with 29 and ECO A with 30, their record check having nothing to compare.
The first ECO B run was stopped by the kernel's out-of-memory killer while the three top runs
and a CI run shared the machine (its sign-off process held 8.4 GB), and it was started again
alone beside the other two: SIGNOFF PASS with 31 checks (the CAP_OVERFLOW fault included). The release run of release 1.1
built the same databases, file for file, and the record written again from its build left the
file unchanged (release-1.1.rst).

Clock latency, a first look
---------------------------

The slice's registers arrive at SS between 296.8 and 373.3 ps (mean 337.1 ps on sign-off's
parasitics). Two trees leave the root buffer under the north pin: the gate copies' tree
reaches its leaves at about 234 ps on sign-off's SS parasitics, and the registers' tree, which
the tree builder delays to match, at about 231 ps. The balance step then delays every leaf
towards the 90th percentile of the leaf means (393.7 ps on the placement estimate), so that an
ungated register on an early leaf carries up to five BUFx2 (about 100 ps at SS). The registers
on port paths are then brought to the latest port leaf (420.6 ps on the estimate). A run of the
tree and global-route stages by hand with the target at the median (``clock_target_quantile
0.5``) lowered the mean register arrival on the placement estimate from 390.7 to 362.3 ps and
the balance buffers from 1,265 to 701, and global route read +6.3 ps of setup at SS and
+10.2 ps of hold at FF (against -8.2 and +9.3 ps). The latest register stayed at 420 to 426 ps,
and the port registers, which set the slice's insertion delay at its pins and so the top's
latency, are balanced to the latest port leaf either way. That change is not in the flow yet.

The top's latency was read on the routed top of commit deb7e04 with sign-off's SS parasitics
(a script run by hand, early arrivals). The root buffer under the west pin reaches the spine at
30 ps. The spine's seven BUFx16f stages take 23 to 25 ps each plus 5 to 8 ps of wire, and the
nearer slices' taps carry chains of BUFx2 (eleven ahead of ``u_slice0``, 190 ps) so that every
slice pin sees the last one's arrival, about 263 ps. The top's own tree then starts behind a
chain of eleven BUFx2 (223 ps), which brings its registers to the slices' latest registers: the
slice pin plus the slice view's clock tree path of 373.6 ps, set by the slice's port registers,
which the slice balances to its latest port leaf. The top's registers thus arrive at a mean of
618.5 ps at SS and 379.0 ps at FF.

Lowering it needs a faster spine or earlier port registers in the slice. Each 100 ps of mean
arrival takes about 10 ps of hold delay at SS and 6 ps at FF off each input, a sixth of one
HB4xp67 at FF, and the slice's latest register sits 36 ps after its mean (373.3 against
337.1 ps on sign-off's extraction). With the hold cells on
the input paths (section Top: hold cells on the input paths), release 1.1 does not change
either: finding 5 stays measured, not lowered.
