Design review
=============

The plan was reviewed before design work by working concrete cases through it, and every fault
that could be shown is listed below with its fix. Rows R1 to R11 come from that review and rows
S1 to S5 from a second reading of the specification. The last column names the testbench run
or flow step that covers each fault. Their results are kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A token with no winner never drains, since nothing marks the end of its passes. With
       THRESHOLD above every score, four such tokens hold all slots and ``tok_ready`` stays
       low. A token whose only winner issues early has the same fault.
     - serious
     - The predictor appends an end marker for the slot when scoring ends, and the drain
       waits for it. A token without winners gives 64 beats of zeros. All reset values are
       legal (CAP 16).
     - ``selection`` (no winner, one early winner, CAP 1 and 16, each followed by tokens)
   * - R2
     - The drain and the down pass collide on the partial-output SRAMs. Half of the drain
       beats need the set that the down pass is using, which puts two reads on one port.
     - serious
     - The drain reads a whole 8-column group when the down pass uses the other set, buffers
       it, and clears it in a cycle of the same parity. The down pass's read-to-write latency
       is even.
     - assertion of one access per port per cycle in the SRAM models, ``workload`` and
       ``backpressure``
   * - R3
     - Toggle handshakes break when one side alone is reset. A fabric reset after an odd
       number of accesses makes a phantom access, and a core reset mid-access returns stale
       data with OKAY.
     - serious
     - Four-phase request and acknowledge. Each reset is synchronized into the other domain
       and resets both halves of the bridge. A core-ready level crosses to ``hclk`` and the
       slave answers ERROR while it is low.
     - ``core_reset``, ``fabric_reset``, ``both_resets``
   * - R4
     - The first access after ``hresetn`` is lost when ``hresetn`` passes a synchronizer in
       ``hclk``, because the slave is still in reset at that edge.
     - moderate
     - ``hresetn`` is used directly in ``hclk`` and synchronized only into ``clk``.
     - ``fabric_reset`` (access in the first cycle after the reset)
   * - R5
     - A switch to load mode in mid-token deadlocks if weights wait for the token, or makes
       weight writes meet predictor and bank reads if they do not.
     - moderate
     - The switch takes effect after the token's ``tok_last`` and ``wgt_ready`` rises once
       every slot has drained. The switch back waits for the last weight write.
     - ``mode`` (switch at every beat of a token, and back)
   * - R6
     - The 8-cycle score-to-weight bound cannot hold under load. At 8 winners both lanes are
       busy for all 128 cycles, so a neuron listed during a pass waits up to about 200 cycles.
     - moderate
     - The bound is stated for free lanes, as the pipeline depth. No depth avoids the wait.
     - latency assertion of the testbench, active in every run while the lanes are free
   * - R7
     - Lone issues are counted as bank conflicts. Winners 0, 1, 5, 6, 10, 11, 15 and 16 after
       an idle period count two single issues as conflicts, which spoils the comparison of
       ECO A with the base.
     - moderate
     - Separate counters CONFLICT_STALLS and LONE_ISSUES.
     - ``workload`` on the base and on A
   * - R8
     - The slice's cell growth allowance of 1.15 was too small. Scan, routing repair and the
       hold needs of 1,372 SRAM inputs push utilization to 49 to 52%.
     - moderate
     - Allowance 1.35, slice about 107 x 257 um. SRAM clock pins are tapped early, so no hold
       chains are needed. The outline is fixed from measured figures at RTL freeze.
     - placement of each level, utilization checked by the floorplan check in CI
   * - R9
     - LANES = 48 gives no speed-up at 8 winners, and 24 cannot be built.
     - moderate
     - The plan keeps 32 and lets the first synthesis decide.
     - first synthesis cell count of each level
   * - R10
     - A 20-bit score overflows. Code and predictor row all at -128 give 524,288, which wraps
       negative, so the strongest neuron is dropped.
     - minor
     - Score and THRESHOLD are 21 bits.
     - ``selection``
   * - R11
     - ``irq`` was an OR of several ``clk`` flops ahead of its synchronizer, which can glitch
       when one bit sets as another clears.
     - minor
     - The OR is registered in ``clk`` before the synchronizer. ECO B's bit joins ahead of
       that register.
     - crossing check of sign-off, ``registers``
   * - S1
     - A pass that starts at an odd offset, for example after a gap between tokens, makes the
       drain's clear meet a down-pass write on the same port.
     - serious
     - Picks happen only at even cycles of a free-running parity bit, so every down pass has
       the same parity. The drain uses only the set that the down pass neither reads nor
       writes.
     - RTL assertions on the sets, ``backpressure`` (gaps between tokens)
   * - S2
     - A fabric reset during a write can corrupt a core register when the bridge's held
       address or data are cleared while the ``clk`` half performs the write.
     - serious
     - The bridge's address, data and direction registers are not reset by ``hresetn``, so a
       cut write lands whole or not at all.
     - ``fabric_reset`` (``hresetn`` in every cycle of a transfer)
   * - S3
     - After a core reset alone, tokens waiting at the port are computed with cleared
       settings and leave with correct framing and wrong values.
     - serious
     - CTRL resets to load mode, so no token is taken until software writes run mode.
     - ``core_reset`` (``tok_ready`` stays low until run mode is written)
   * - S4
     - Recovery from a misframed token was undefined, and a core reset in mid-token causes one
       when the sender continues the old token.
     - moderate
     - The token is discarded up to its ``tok_last``, FRAME_ERR is set, and it takes no slot
       and gives no result.
     - ``framing``
   * - S5
     - SCALE had no binary point and no rounding rule, so the model and the RTL could differ in
       the last bit.
     - moderate
     - 16 fraction bits, a half rounded up, with a worked example in the specification.
     - reference model, scale cases of ``selection``

Clock structure
---------------

The clock structure of the plan (section Clock structure) was reviewed again after it changed,
by working concrete cases through the plan and the requirements alone. Rows C1 to C12 list
what that review found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The top's registers are balanced to the slices' registers at SS only. The spine is
       wire-heavy and the top's root delay is made of cells, so at FF, where cells are faster
       and wires are not, a top register clocks earlier than a slice register by a share of
       the spine's wire delay. With 240 ps of spine wire this is 70 to 120 ps at FF, which
       every top-to-slice path needs as extra hold delay.
     - serious
     - The spine has a stage midway between slice pins, so its delay is mostly cells. Every
       delay chain is grown one buffer at a time against the measured arrival. Hold is
       repaired at SS and FF together in every stage, and the ECO stage repairs it again on
       the sign-off command's parasitics.
     - top sign-off hold at SS, TT and FF; ``make flat-timing`` at the three corners
   * - C2
     - The plan's hold figure for a stream input (95 ps) leaves out the hold uncertainty,
       the register's hold time and the port register's offset from the mean, and another
       section gives 190 ps for the same input.
     - moderate
     - The Clock structure section now derives the need as about 10% of the latency plus
       8 ps of uncertainty, the hold time and the register's offset from the mean.
     - plan text
   * - C3
     - The port setup budgets (520 and 470 ps) leave out the derate that the plan counts for
       hold. With a reference taken late and a register early, 520 ps becomes about 425 ps
       less the setup time at 950 ps of latency.
     - moderate
     - The budgets are restated with the derate, and the latency that sets it is lower.
     - plan text, top sign-off setup
   * - C4
     - A port group that mixes gated and ungated registers spreads by a gate delay if it is
       balanced at the leaves.
     - moderate
     - None needed. The balance step measures each leaf's mean at its registers' clock pins,
       so a gate copy's delay is included.
     - slice sign-off port skew (34.4 ps at SS, fifth routed slice)
   * - C5
     - The top's port registers have no balance rule of their own.
     - moderate
     - The top balances every leaf to its latest one, so its port registers are within one
       leaf's spread of each other.
     - top sign-off port skew at SS, TT and FF
   * - C6
     - A gate enable from a port that must reach copies across the whole strip has no
       budget. ``res_ready`` enters at 237 um and reaches copies 230 um away in each
       direction within about 425 ps less the gate's setup.
     - serious
     - The result stage holds two entries and selects res_data by a read pointer, so
       ``res_ready`` steers only the pointer and flags beside the pins (commit 8cc8d8b).
       Shared enables get a buffer tree over the copies, and their last gate is moved to the
       copies' centre.
     - top clock tree stage (-140.0 ps before the RTL change), top sign-off setup
   * - C7
     - A resettable register behind a clock gate keeps its old value through a reset if the
       gate stays closed.
     - serious
     - None needed. Every gate that holds resettable registers has the reset in its enable
       (for example the register file's scale gate), and the gated datapath registers have
       no reset.
     - ``core_reset``, ``both_resets``, four-state run
   * - C8
     - A max delay between ``clk`` and ``hclk`` that counts clock latency fails at 950 ps of
       latency.
     - moderate
     - None needed. The crossings' bounds are set with ``-ignore_clock_latency``.
     - sign-off ``constrained`` and ``crossings``
   * - C9
     - The SRAM's early tap is sized at SS, where its cell delay is largest, and falls short
       of the SRAM's hold need at FF.
     - minor
     - Hold into the SRAM is repaired at FF with the rest.
     - top sign-off hold at FF
   * - C10
     - Nothing reserves clock leaves for the ECOs' new flops near the spare cells, and a new
       scan hop may need hold buffers.
     - moderate
     - New flops join the nearest gate copy or leaf of their own clock and enable, and the
       ECO stage repairs hold on the scan hops it adds.
     - ECO sign-off ``frozen`` and hold
   * - C11
     - The routed size tables predate the gate copies.
     - minor
     - The breakdown is rerun on every build (``make cell-breakdown``).
     - Routed size section of the plan
   * - C12
     - The scan chains are stitched by location before the clock tree, so scan hops cross
       leaves and need hold buffers, most of them on scan paths into SI.
     - moderate
     - The chains are stitched again on the clock leaves once the tree is balanced (plan,
       section Modes and scan). Rows T1 to T7 below review that order.
     - slice and top hold buffer counts in runs/hold-recovery.rst

Scan order
----------

The scan order on the clock leaves (plan, section Modes and scan) was reviewed with the clocking
of the plan, by working concrete cases through the plan, the requirements and the kit's Liberty
alone: a hop between leaves at FF, a lockup latch between the slices' chains and the top's, and
an ECO's new flop joining a chain. With the SDFHx1 (LVT) clock to QN of 31.0 ps early and an SI
hold time of 6.8 ps, a hop with no skew and 1 ps of wire has 17.1 ps of hold slack at FF, and
the 5% derates take 0.1 ps for each picosecond of clock path that launch and capture do not
share. No chain crosses between a slice and the top, so no lockup latch is needed. If a slice's
chain were joined to a top chain, a DLLx1 clocked from the launching side would be, since the
derates alone on 450 ps of unshared clock give -27.9 ps. Rows T1 to T7 list what the review
found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - finding and failing case
     - severity
     - fix, or reason for none
     - covering run
   * - T1
     - Sorting a window's leaves by mean arrival does not make its hops safe at sign-off. Two
       leaves of equal arrival whose clock paths part 200 ps above them read -2.9 ps at FF from
       the derates alone, and a launch leaf that routing makes 12 ps early reads -4.3 ps.
     - moderate
     - The plan now says that hold repair, at FF with the scan enable free, covers every hop,
       and that the order lowers the number of hops that need it. Ordering on FF arrivals after
       the clock repairs was not tried.
     - sign-off hold at FF of the slice and the top, runs/hold-recovery.rst
   * - T2
     - An ECO's new flop was chained after the nearest flop of its leaf. Where that flop was
       the last of its leaf, the new flop's hop into the old successor crossed into another
       leaf with no delay cell. At a window boundary with 40 ps of skew that hop reads -34.9 ps
       at FF, and the ECO repairs no hold.
     - high
     - The new flop is chained after a flop of its leaf whose successor is on the same leaf,
       so both of its hops stay within the leaf, and its SI takes the old hop's net with its
       hold cells (flow/scripts/eco_layout.tcl). The nearest flop serves only where no such pair
       exists, which the stage's log names.
     - ECO A and B sign-off hold, runs/hold-recovery.rst
   * - T3
     - One new flop flips the polarity of every flop after it in its chain, so a fixed chain
       length or polarity would be wrong after an ECO.
     - low
     - None needed. Each revision's listing is traced again from its own database
       (flow/scripts/eco_chains.tcl) and the scan-shift run follows it. No target fixes a
       chain's length or polarity.
     - ``make eco-a-scan-shift``, ``make eco-b-scan-shift``
   * - T4
     - The chains are balanced within a partition but not across the unit. A slice chain holds
       797 flops and a top ``clk`` chain about three times as many, so the top sets the shift
       length.
     - low
     - Not changed. The scan pins, chain count and balance of release 1.0 stay as they are. A
       new split needs a change of the slice's pins.
     - scan-shift listings
   * - T5
     - Only a chain's end is kept off a synchronizer's first stage. Mid-chain, a first stage
       drives the SI of an unrelated flop besides its own second stage.
     - low
     - Not changed. The crossings check passes it, since scan_en holds every SI path off in
       mode ``func``. Stitching each first stage straight into its second stage was not done.
     - sign-off crossings check
   * - T6
     - The plan gave no shift-mode budget for ``scan_in`` and ``scan_out``, on which the first
       flop's hold delay depends.
     - low
     - Both modes time them from the registers' mean arrival with 300 ps at most and 0 at
       least (flow/ffn_unit.common.sdc, flow/ffn_slice.ports.sdc), which the plan now states.
     - sign-off port checks in both modes
   * - T7
     - SDFH has only QN, so every scan hop loads a functional net, and ordering by arrival
       lengthens the hops. At SS the clock to QN rises by 6 to 7 ps for each fF.
     - low
     - Setup repair runs after the new order at the tree and global-route stages. The slice's
       hops grew from 6.6 to 22.8 mm, 5% of its routed wire.
     - slice and top setup at SS and the picker loop, runs/hold-recovery.rst


Spare cells and the metal-only ECO
----------------------------------

The spare plan and the metal-only method for revision B (plan, sections Spare cells and
Revision B on spares) were reviewed with the plan's ECO and clocking sections and the Interface
specification, by working concrete cases on a scratch top that carried the spares, placed and
globally routed, with B's patch applied up to routing: a spare flop on a gated leaf, a new
register that needs reset, a changed net that misses hold at FF with no spare buffer within
reach, two spares that share one tie, and scan shift through a spare flop that B uses. The
reviewer had no part in the plan or the scripts. Rows U1 to U7 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - The hold loop of the metal-only stage asked each endpoint pin for its setup slack while
       it walked the paths that ``find_timing_paths`` had returned. That query frees those
       paths, and OpenROAD stopped with signal 11 at the second endpoint under the margin.
     - serious
     - Endpoint names and slacks are copied out first, and setup is then asked per pin
       (flow/scripts/eco_spare_procs.tcl, section Hold).
     - B's stage log (``eco: hold round``)
   * - U2
     - Setup was never timed after the patch. B hung two spares on the predictor's score
       compare (u_predictor/_02386_), and the worst setup through it fell from +38.8 to
       +16.3 ps at u_neuron_queue/entry[31][3] (scratch top, placement parasitics, SS).
     - serious
     - A start net that loses over 5 ps to the spares' load and is left under 60 ps feeds
       them through a free BUFx2 beside its driver. On the scratch top that left +26.7 ps.
       The stage then stops when any path through the changed nets is under 20 ps.
     - B's stage log (``taps``, ``worst setup through the changed nets``), sign-off slack
   * - U3
     - A series hold cell was taken on 35 ps of setup and never timed again. An HB1xp67
       60 um away takes 60 to 103 ps at SS.
     - moderate
     - Each candidate, nearest first, is timed after insertion and taken out again if the
       endpoint's setup falls under the margin. The stage stops when none fits.
     - B's stage log
   * - U4
     - Hold was judged on placement parasitics with a 12 ps margin. On 2,140 endpoints of
       release 1.1's B, sign-off's extraction read up to 38.1 ps less hold than that estimate
       (235 endpoints over 12 ps worse), and the stage never timed its own routing.
     - serious
     - A second stage extracts the routed change with the flow's extraction in a session of
       its own, times hold through the changed nets at SS and FF on it, adds series spares
       within 20 um where needed and routes them (flow/scripts/eco_metal_fix.tcl).
     - B's fix report (eco_b_fix.txt), sign-off hold at FF
   * - U5
     - A new register's spare was chosen by distance before its clock was checked. A target
       at (8, 298) um in the register file drew an hclk flop of the bridge group, and the
       mapping stopped, although a clk flop was free 9.1 um away.
     - low
     - Only spare flops whose clock comes from the register's port through buffers alone are
       candidates (scripts/eco_spares.py).
     - B's mapping log
   * - U6
     - A mapped pin on a constant reached the stage as ``const0`` and stopped it with "no net
       const0", and no cluster gives a constant 1.
     - low
     - A pin on constant 0 stays on its cluster's tie. A constant 1 stops the mapping with the
       pin named. B needs neither.
     - B's mapping log
   * - U7
     - B's [frozen] table still excepted every cell of ``u_registers`` and the predictor's new
       flop from the placement keep, which would hide a moved or added cell.
     - moderate
     - The table keeps base layers, placement, clock tree, pins, pin order and outline with no
       exception, lists the layers that B must not change, and B's target counts added,
       removed, moved and resized cells against 0.
     - B's sign-off frozen check
