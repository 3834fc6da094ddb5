Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) with the 5% derates
and the clock uncertainty. Placed rows have ideal clocks and placement parasitics, and their
overflow is the global placer's routing estimate (overflowed tiles). Rows that reach the clock
tree or beyond have propagated clocks, and their hold figure is at FF. Routed rows give the
global router's overflow and the detailed router's violation count. Area is the placed design
area (macros, taps and cells), taken from the reported utilization of the 26,989 um2 core.
The SRAM views are abstract and typical-only, so every figure that includes them is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
   * - Scan enable in the slice placement, first
     - ffn_slice
     - placed
     - -52.6
     - -866
     - -7.5
     - 2.6%
     - not routed
     - 32,559
     - 11,980
     - 44.4%
   * - Scan enable in the slice placement, enable free
     - ffn_slice
     - placed
     - -131.7
     - -117,048
     - -7.5
     - not kept
     - not routed
     - 32,765
     - 12,040
     - 44.6%
   * - Scan enable in the slice placement, freed for repair only
     - ffn_slice
     - placed
     - -54.0
     - -826
     - -7.5
     - 2.6%
     - not routed
     - 32,845
     - 12,040
     - 44.6%
   * - Adders in the slice synthesis
     - ffn_slice
     - placed
     - -14.4
     - -59
     - -7.5
     - 2.6%
     - not routed
     - 33,347
     - 12,120
     - 44.9%
   * - Slice outline
     - ffn_slice
     - placed
     - -19.4
     - -87
     - -7.5
     - 2.5%
     - not routed
     - 32,687
     - 12,110
     - 44.4%
   * - Supply pins of repair buffers
     - ffn_slice
     - placed
     - -15.8
     - -111
     - -7.5
     - 2.5%
     - not routed
     - 32,791
     - 12,110
     - 44.4%
   * - Top on a slice view that carries its clock net
     - ffn_unit
     - global placement, before repair
     - -1,233.2
     - -791,683
     - not read
     - not kept
     - not routed
     - not kept
     - not kept
     - not kept
   * - Top on the slice view without its clock net, first slice outline
     - ffn_unit
     - placed
     - -31.3
     - -276
     - -7.4
     - 1.00 (weighted)
     - not routed
     - 38,003
     - 115,240
     - 80.0%
   * - Top on the current slice view
     - ffn_unit
     - placed
     - -105.8
     - -2,154
     - -7.4
     - 1.02 (weighted)
     - not routed
     - 38,327
     - 116,460
     - 79.9%
   * - Setup margin in the slice placement
     - ffn_slice
     - placed
     - -11.9
     - -22
     - -7.5
     - 2.5%
     - not routed
     - 32,851
     - 12,140
     - 44.5%
   * - SRAM clocks in the slice clock tree, hung on register-tree buffers
     - ffn_slice
     - clock tree, hold repair stopped
     - -313.4
     - -57,717
     - -366.7
     - not routed
     - not routed
     - 34,747 instances
     - 12,327
     - 45.2%
   * - Ideal clocks after the slice clock tree
     - ffn_slice
     - GDS, sign-off
     - -52.9
     - -2,903
     - -37.5
     - 0
     - 0
     - 37,361
     - 12,751
     - 46.7%
   * - Top on the routed slice's views
     - ffn_unit
     - placed
     - -20.2
     - -32
     - -7.4
     - not routed
     - not routed
     - 37,675
     - 116,460
     - 79.9%
   * - Routed slice
     - ffn_slice
     - GDS, sign-off
     - -29.2
     - -107
     - -12.2
     - 0
     - 0
     - 38,497
     - 12,839
     - 47.1%
   * - Slice clock tree as built, third netlist
     - ffn_slice
     - clock tree, repaired
     - -45.0
     - -517
     - -95.9
     - not routed
     - not routed
     - 44,832
     - 13,168
     - 48.3%
   * - Balanced slice tree, SRAM straps at a fifth of the pitch
     - ffn_slice
     - global route, failed
     - -76.7
     - -2,973
     - +17.4
     - 2,181 (after 100 extra iterations)
     - not routed
     - 42,753
     - 13,010
     - 47.7%
   * - Third routed slice
     - ffn_slice
     - GDS, sign-off
     - -37.1
     - -440
     - -13.5
     - 0 (6 extra iterations)
     - 0
     - 44,599
     - 13,155
     - 48.2%
   * - Top on slice clock-tree views, 30 um strip
     - ffn_unit
     - global route, stopped
     - not kept
     - not kept
     - not kept
     - still over after 76 extra iterations
     - not routed
     - 52,466
     - not kept
     - 80.0%
   * - Top on slice clock-tree views, 40 um strip
     - ffn_unit
     - global route
     - -131.8 (before repair)
     - -54,100
     - -85.1
     - 0
     - not routed
     - 55,030
     - not kept
     - 78.0%
   * - First routed top, on the third slice run's views
     - ffn_unit
     - GDS, sign-off
     - -123.4
     - -7,916
     - -17.5
     - 0 (5 extra iterations)
     - 0
     - 56,228
     - 6,679 (top cells)
     - 78.1%
   * - Fourth routed slice, grid edge off the rail
     - ffn_slice
     - GDS, sign-off
     - -40.9
     - -376
     - -8.2
     - 0 (6 extra iterations)
     - 0
     - 42,387
     - 13,119
     - 48.4%
   * - Fifth routed slice, gate copies, one tree, port group, ECO repair
     - ffn_slice
     - GDS, sign-off
     - +13.4
     - 0
     - +5.3
     - 0 (5 extra iterations)
     - 0
     - 41,000
     - 13,025
     - 48.0%
   * - Second routed top, slice spine, gate copies, two-entry result stage
     - ffn_unit
     - GDS, sign-off without DRC
     - +7.1
     - 0
     - +0.5
     - 0 (5 extra iterations)
     - 0
     - 49,669
     - 6,359 (top cells)
     - 77.9%
   * - Third routed top, constant nets, slice input edges, repair on sign-off parasitics
     - ffn_unit
     - GDS, whole sign-off run (OPEN)
     - +4.5
     - 0
     - +2.1
     - 0
     - 0
     - 53,783
     - 6,683 (top cells)
     - 78.1%
   * - Clean build of the third top's flow (f1190e5), make signoff from a fresh clone
     - ffn_unit
     - GDS and ECO A; sign-off steps not reached
     - +12.9 (sign-off, routed)
     - 0
     - -4.6 (sign-off, routed; +3.0 flow, final)
     - 0
     - 0
     - 132,528 with fill
     - 26,346 (with fill)
     - 78.1%
   * - Fourth routed top, clock leaves by span, gate copies clustered, slice boundary margin
     - ffn_unit
     - routed, sign-off timing of the routed stage
     - -8.1
     - -47.6
     - +0.7
     - 0
     - 0
     - 132,896 with fill
     - 26,350 (with fill)
     - 78.2%
   * - Fourth routed top after the routed repair with its clock step (c55de6b)
     - ffn_unit
     - GDS, sign-off run with --only (no DRC); clocks pass
     - -2.5
     - -2.5
     - +2.8
     - 0
     - 0 (router)
     - 132,919 with fill
     - 26,350 (with fill)
     - 78.2%
   * - Fourth routed top, routed repair with the slice launch margin (3396830)
     - ffn_unit
     - GDS, sign-off timing with --only
     - -5.1
     - -5.1
     - +2.7
     - 0
     - 0 (router)
     - 132,922 with fill
     - 26,350 (with fill)
     - 78.2%
   * - Fourth routed top, capture clock delay after the repair (bbb0f40)
     - ffn_unit
     - GDS, whole sign-off run: 28 checks pass (DRC, LVS, slack, clocks among them), levels fails (no slice run on this machine); flat timing passes
     - +11.0
     - 0
     - +4.0
     - 0
     - 0 (router)
     - 132,925 with fill
     - 26,350 (with fill)
     - 78.2%
   * - Fourth routed top, whole sign-off run repeated with the slice's run (1762210)
     - ffn_unit
     - GDS, whole sign-off run: SIGNOFF PASS, 29 checks; flat timing and targets pass
     - +11.0
     - 0
     - +4.0
     - 0
     - 0 (router)
     - 132,925 with fill
     - 26,350 (with fill)
     - 78.2%
   * - ECO A on the fourth top, incremental route, before the slew buffers (c1fbf5f)
     - ffn_unit-eco_a
     - GDS, whole sign-off run stopped after electrical failed (37 pins over 320 ps)
     - +10.6 (flow)
     - 0
     - +3.1 (flow)
     - 0
     - 0 (router)
     - 39 added
     - not measured
     - not measured
   * - ECO B on that A, flat timing (c6254a9)
     - ffn_unit-eco_b
     - GDS, flat timing failed: func setup -1.0 ps at SS
     - -1.0 (flat)
     - -1.0 (flat)
     - +4.5 (flat)
     - 0
     - 0 (router)
     - 275 added
     - not measured
     - not measured
   * - ECO A with slew buffers and threshold swaps (67c5e5d)
     - ffn_unit-eco_a
     - GDS, whole sign-off run: SIGNOFF PASS, 30 checks; flat timing passes
     - +10.8
     - 0
     - +3.1
     - 0
     - 0 (router)
     - 41 added, 0 moved
     - not measured
     - not measured
   * - ECO B on that A (67c5e5d)
     - ffn_unit-eco_b
     - GDS, whole sign-off run: SIGNOFF PASS, 31 checks; flat timing passes
     - +13.0
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 275 added, 0 moved
     - not measured
     - not measured
   * - Hold recovery: slice with HB4xp67, 10 ps margins and the leaf scan order (a806c4a, before the slew split)
     - ffn_slice
     - GDS, whole sign-off run: 27 checks pass; electrical (3 scan-enable pins at 323.1 ps, FF) and record fail
     - +5.6
     - 0
     - +5.4
     - 0
     - 0 (router)
     - 35,335
     - 4,687.8 (cells)
     - 46.6%
   * - Hold recovery: that slice with the routed repair's slew split (a806c4a)
     - ffn_slice
     - GDS, whole sign-off run: 28 checks pass; record fails (release 1.0's figures)
     - +5.4
     - 0
     - +4.8
     - 0
     - 0 (router)
     - 35,342
     - 4,689.2 (cells)
     - 46.6%
   * - Hold recovery: slice tree and global route with the median balance target (by hand)
     - ffn_slice
     - global route
     - +6.3 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - not routed
     - 37,540 instances
     - 12,687
     - 46.5%
   * - Hold recovery: top with HB4xp67 and 8 ps (a806c4a working tree)
     - ffn_unit
     - stopped in detailed route
     - -126.2 (global route)
     - -1,327
     - +0.1 (global route)
     - 0
     - not routed
     - 47,292
     - 6,197 (cells)
     - 77.8%
   * - Hold recovery: top tree and global route with BUFx2 at 8 ps (by hand)
     - ffn_unit
     - global route
     - -34.0 (flow)
     - -89
     - -1.7 (flow)
     - 0
     - not routed
     - 50,980
     - 6,394 (cells)
     - 77.9%
   * - Hold recovery: top with BUFx2 at 8 ps and the leaf scan order, on the split slice (e6c4e39), after the routed repair
     - ffn_unit
     - routed repair; sign-off --only parasitics,slack fails setup at SS on 13 gating checks
     - -17.3
     - -77.8
     - +9.6
     - 0
     - 0 (router)
     - 49,192
     - 6,373.6 (cells)
     - 77.9%
   * - Hold recovery: that top's routed repair with every input-to-enable net kept from hold repair (by hand)
     - ffn_unit
     - routed repair; sign-off --only parasitics,slack passes
     - +6.0
     - 0
     - +9.6
     - 0
     - 0 (router)
     - 49,193
     - 6,373.7 (cells)
     - 77.9%
   * - Hold recovery: top of commit deb7e04 (make top-gds), final database
     - ffn_unit
     - final; whole sign-off not run
     - +6.0 (sign-off, routed repair)
     - 0
     - +9.6
     - 0
     - 0 (router)
     - 49,193
     - 6,373.7 (cells)
     - 77.9%
   * - Input hold cells, first trial: HB4xp67 on 512 inputs through buffers alone (by hand)
     - ffn_unit
     - global route
     - -19.1 (flow)
     - -217
     - +3.5 (flow)
     - 0
     - not routed
     - 49,232
     - 6,294 (cells)
     - 77.8%
   * - Input hold cells, second trial: 1,066 inputs through nets of one load, enable cones kept (by hand)
     - ffn_unit
     - global route
     - -42.8 (flow)
     - -2,539
     - +4.5 (flow)
     - 0
     - not routed
     - 48,279
     - 6,244 (cells)
     - 77.8%
   * - Input hold cells, third trial: and 685 slice outputs, last net up to two D pins (by hand)
     - ffn_unit
     - global route
     - -14.0 (flow)
     - -84
     - +6.3 (flow)
     - 0
     - not routed
     - 47,500
     - 6,200 (cells)
     - 77.8%
   * - Input hold cells: top of commit 97f1c7c (make top-gds), after the routed repair
     - ffn_unit
     - final; sign-off --only parasitics,slack on the repair passes
     - +8.4
     - 0
     - +6.9
     - 0
     - 0 (router)
     - 45,237
     - 6,153.6 (cells)
     - 77.8%
   * - Release 1.1: make signoff SIGNOFF_FLAGS=--release from a fresh clone of 9b9831b, slice
     - ffn_slice
     - GDS, whole sign-off run with --release: SIGNOFF PASS, 29 checks (record equal); build equal to the stage build
     - +5.4
     - 0
     - +4.8
     - 0
     - 0 (258 rules)
     - 35,342
     - 4,689.2 (cells)
     - 46.6%
   * - Release 1.1, base
     - ffn_unit
     - GDS, whole sign-off run with --release: SIGNOFF PASS, 30 checks (record equal); build equal to the stage build
     - +6.2
     - 0
     - +7.2
     - 0
     - 0 (258 rules)
     - 45,237
     - 6,153.6 (cells)
     - 77.8%
   * - Release 1.1, ECO A
     - ffn_unit
     - GDS, whole sign-off run with --release: SIGNOFF PASS, 31 checks (record equal); build equal to the stage build
     - +9.5
     - 0
     - +7.2
     - 0
     - 0 (258 rules)
     - 45,269
     - 6,157.9 (cells)
     - 77.8%
   * - Release 1.1, ECO B
     - ffn_unit
     - GDS, whole sign-off run with --release: SIGNOFF PASS, 32 checks (record equal); build equal to the stage build
     - +10.4
     - 0
     - +7.2
     - 0
     - 0 (258 rules)
     - 45,494
     - 6,180.8 (cells)
     - 77.8%
   * - Spares, scratch trial: release 1.1's placed top with the spare stage, to global route (by hand)
     - ffn_unit
     - global route
     - -33.6
     - -385.1
     - +4.6
     - 0
     - 
     - 48,109
     - 6,266 (cells)
     - 77.8%
   * - Spares and views, first top: output arcs of the slice views timed again (make top-global-route)
     - ffn_unit
     - global route: hold repair stopped on the slices' drn_data outputs
     - -41.4
     - -2,350.8
     - -52.7
     - 0
     - 
     - 48,785
     - 6,329 (cells)
     - 77.8%
   * - Spares and views, second top: output arcs as written (make top-final), global route
     - ffn_unit
     - global route
     - -33.1
     - -441.5
     - -4.8
     - 0
     - 
     - 48,015
     - 6,262 (cells)
     - 77.8%
   * - Spares and views, second top, final with the hold cell swaps (commit 8eae052)
     - ffn_unit
     - GDS, whole sign-off run: SIGNOFF FAIL on slack alone, 29 checks pass
     - -6.1
     - -8.9
     - +9.2
     - 0
     - 0
     - 45,737
     - 6,213.5 (cells)
     - 77.8%
   * - Spares and views, ECO A on that base (make eco-a-gds)
     - ffn_unit
     - GDS, whole sign-off run (views of 7913cb8): SIGNOFF FAIL on the record alone, 30 checks pass
     - +9.0
     - 0
     - +9.2
     - 0
     - 0
     - 45,768
     - 6,212.5 (cells)
     - 77.8%
   * - Spares and views, ECO B on spares (make eco-b-gds, commit 1554ea5)
     - ffn_unit
     - GDS, whole sign-off run: FAIL on equiv, rtl and a first layer list; 0 cells changed
     - +36.1 (changed nets, flow)
     - 0
     - +3.8 (flat)
     - 0
     - 
     - 45,768
     - 6,212.5 (cells)
     - 77.8%
   * - Core reset, slice (RTL of f1909dc)
     - ffn_slice
     - GDS, whole sign-off run with --release: SIGNOFF PASS
     - +8.1
     - 0
     - +5.8
     - 0
     - 0
     - 
     - 4,686.1 (cells)
     - 
   * - Core reset, top at global route
     - ffn_unit
     - global route, flow
     - -18.3
     - -292
     - -3.8
     - 0
     - not routed
     - 
     - 
     - 
   * - Core reset, top after the second capture clock pass (commit b5f690e)
     - ffn_unit
     - GDS, slack of the sign-off run with --release: 36 of 36 items pass; flat timing -61.7 ps
     - passes
     - 0
     - passes
     - 0
     - 0
     - 
     - 
     - 77.9%
   * - Core reset, top after the slice output stage and threshold swaps (commit ee18859)
     - ffn_unit
     - GDS, whole sign-off run with --release: SIGNOFF PASS, 30 checks; flat timing passes (+8.0)
     - +8.5
     - 0
     - +1.9
     - 0
     - 0
     - 
     - 6,326.5 (cells)
     - 
   * - Core reset, ECO A on that base
     - ffn_unit
     - GDS, whole sign-off run with --release: SIGNOFF PASS, 31 checks; flat timing passes (+8.0)
     - +8.5
     - 0
     - +2.1
     - 0
     - 0
     - 
     - 6,330.7 (cells)
     - 
   * - Core reset, ECO B on spares (commits 3ad8f66 and 5e06b75)
     - ffn_unit
     - GDS, whole sign-off run with --release: SIGNOFF FAIL on a stale record figure alone, 31 checks pass; flat timing fails by 0.1 ps (hold, FF, shift)
     - +5.5
     - 0
     - +2.5
     - 0
     - 0
     - 
     - 
     - 
   * - ECO B with the pulse's reset (commit 16897ef), on A again
     - ffn_unit
     - GDS, whole sign-off run with --release: SIGNOFF PASS, 32 checks, equivalence with no [[retimed]] entry; flat timing passes (+0.7 setup, +0.5 shift hold at FF)
     - +0.7
     - 0
     - +3.0
     - 0
     - 0
     - 
     - 6,330.7 (cells)
     - 
   * - Fresh build of commit 31ee63a with the slice input stage (20_inputs), base
     - ffn_unit
     - GDS, sign-off's parasitics, slack, clocks and electrical checks (before the stage: -23.0 ps into u_slice3/drn_ready, -22.1 ps into u_activation/total_b[21], a 129.2 ps slice input edge)
     - +10.5
     - 0
     - +5.3
     - 0
     - 0
     - not read
     - not read
     - not read
   * - Release 1.2 run, ECO B on the mended metal stage (commit 6f2f795)
     - ffn_unit (ECO B)
     - GDS, whole sign-off run with the release bars (SIGNOFF FAIL on slack alone)
     - -12.6
     - -323.6
     - +5.3
     - not read
     - 0
     - 46,621
     - not read
     - 77.87%

The third top's record is slew-top-route.rst, and the fourth top's, with the clean build of the
third top's flow, clock-span-top-route.rst; the fourth top's last two stages, the routed repair
with the slice launch margin and the capture clock delay, are in slice-launch-top-eco.rst. The physical ECO runs are recorded in
eco-layout-dev.rst (on the first routed top), eco-layout-top2.rst (A and B on the second
routed top, with the workload on their netlists) and eco-layout-top4.rst (A and B on the
fourth top's final database, with their whole sign-off runs). The release, ``make signoff`` from a clean
checkout with the release bars on every level and revision, is recorded in release-1.0.rst.
The hold recovery after it is recorded in hold-recovery.rst, and release 1.1, its ``make
signoff`` from a clean checkout with the comparison of that build with the stage build and the
record written again from it, in release-1.1.rst. The spares in the base, revision B on spares
and the views that match the layout are recorded in spares-and-views.rst, and the core reset
change with the build of every level on it, and flat timing on the sign-off runs' parasitics,
in core-reset.rst. Revision B with its pulse's reset, laid out again on A and proved
equivalent, and the whole runs of the base and A with the bench's core reset in test mode, are
in eco-b-reset.rst. The fresh build of every level on commit 31ee63a, which differs from the
stage build, and the top's slice input stage are in slice-inputs.rst. The release 1.2 run,
``make signoff`` with the release bars on commit 848dba1, with revision B laid out on its
mended metal stage, is in release-1.2.rst.

Runs of the benches alone reach no layout and are not in the table. Their records are
eco-workload.rst (the workload on the base and ECO A, with the result streams compared) and
mutants-top.rst (the top's mutants before and after the long counting run).
