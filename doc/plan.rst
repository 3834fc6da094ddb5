Design plan
===========

The sparse FFN unit ``ffn_unit`` holds 32 neurons of a 1,024-wide ReLU model's FFN and
computes their contribution to one token at a time. A predictor scores the 32 neurons from the
token's low-rank code, and only the winners' up and down rows are read. Four identical slices
(``ffn_slice``, placed as ``u_slice0`` to ``u_slice3``) each own a quarter of the 1,024 columns,
so every selected neuron is computed by all four slices in lockstep. The top keeps the
predictor, the list of winners, the issue picker, the activation, the stream staging and the
registers.

The core clock ``clk`` runs at 1.0 GHz and the AHB-Lite fabric clock ``hclk`` at 500 MHz,
asynchronous to it. The design is built in ASAP7 with OpenROAD-flow-scripts for synthesis and
our own Tcl stages for the rest. Ports, formats, registers, modes, resets and latency are
defined in the Interface specification. This plan gives the structure behind them and the
reasons for its rules.

Data flow
---------

Ingress and column ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A token arrives as 17 beats on the ``tok_`` stream, 16 beats of hidden vector followed by the
code. The top registers every beat at the pins and takes one beat per cycle. It hands each
slice its 128-bit share of a hidden beat and keeps the code for the predictor.

Slice s owns the global columns c with (c div 4) mod 4 = s. We chose this interleave because it
gives every slice exactly 128 bits of every token, weight and result beat, and a 64-bit local
word then holds eight consecutive local columns. The weight and result shares of slice s are
the bits of the stream directly above it. The token bytes of one slice are spread over all
four quarters of ``tok_data``, so they are the only stream bits that run along the strip to
another slice.

Predictor and selection
~~~~~~~~~~~~~~~~~~~~~~~

The 32 x 32 INT8 predictor matrix fills one 128 x 64 SRAM, four rows per neuron. The predictor
reads one row per cycle and multiplies it by eight code entries, so a neuron's score is
complete every 4 cycles and a token is scored in exactly 128 cycles. Scoring of the next token
starts in the following cycle if its code has arrived.

A neuron whose score is greater than THRESHOLD is listed, in neuron order, until CAP neurons of
the token are listed. When scoring ends, the predictor appends an end marker for the token's
slot. The marker is what lets a token without winners, or one whose last winner issued early,
reach the drain. The predictor waits while the queue is full.

Queue and picker
~~~~~~~~~~~~~~~~

The list is a collapsing queue of 32 entries, each a neuron number or an end marker, with its
token slot. Three tokens of 8 winners and their markers take 27 entries. At higher winner
counts the lanes are the bottleneck, so a full queue that stalls the predictor costs nothing.

When the up lanes will be free in the next cycle, the picker looks at the two oldest entries:

* If both are neurons of one token and their numbers differ mod 4, they issue together as a
  pair.
* Otherwise the oldest issues alone and one lane stays idle for the 32-cycle pass.
* An end marker passes in order, after the token's last issue, and uses no lane.

The pick and the queue update close in one cycle. The picker neither waits for a partner nor
reorders entries, because either would break the score-to-weight bound. Every issue is
broadcast to the four slices and happens only at an even cycle (see Partial-output sets).

Up pass and activation
~~~~~~~~~~~~~~~~~~~~~~

For 32 cycles each slice reads one up word per neuron of the issue and the common hidden word,
forms 16 INT8 products and sums them in two 8-input adder trees into two 24-bit partial sums.
The top adds the four slices' sums, applies ReLU and the neuron's SCALE, rounds and saturates
to INT8, and returns both activations to every slice. The token's end marker follows its last
activations.

Down pass and drain
~~~~~~~~~~~~~~~~~~~

For 32 cycles each slice reads one down word per neuron, forms 16 products with the
activations, adds the two products of each column and accumulates eight INT32 columns per
cycle into the token's slot of the partial-output SRAMs. The down pass of one issue overlaps
the up pass of the next.

A slot drains once its end marker has arrived and its last down pass has written back. Every
token gives 64 result beats, so a token without winners drains a cleared slot as zeros. The
drain reads a whole 8-column group at once, which is two beats of the slice's share. It
keeps the group in a buffer and clears the group in the SRAM later. The planned buffer of
three beats (384 bits) does not sustain one beat per cycle while down passes run, because a
group read takes two edges from decision to capture and reads must fall one or three cycles
apart. We use four beats plus the output register (640 bits), which gives the full rate. With
three beats the drain reaches about 85% of the rate, which would still fit the 128-cycle token
budget.

Weight loading
~~~~~~~~~~~~~~

Weights are written in load mode only. Predictor beats carry eight rows each and are written
one row per cycle. Each up and down beat carries, for every slice, up word w and down word w of
one neuron. They go to an up bank and a down bank, so these beats are taken one per cycle. A
full load is 16 x 8 + 1,024 = 1,152 cycles at the stream's full rate.

Memories
--------

The address maps are given in the Interface specification (section Slice interface). The
table shows what each memory holds and why its ports suffice.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 54

   * - memory
     - macro
     - count
     - organization and use per cycle
   * - predictor matrix
     - ``fakeram7_128x64``
     - 1 in the top
     - four rows per neuron. One read per cycle while scoring, written only in load mode.
   * - weight banks
     - ``fakeram_256x64``
     - 8 per slice
     - four up banks and four down banks. Word w of neuron n is in bank (n + w) mod 4, so two
       neurons whose numbers differ mod 4 never meet on a bank. A pass reads two up and two
       down banks.
   * - hidden vector
     - ``fakeregfile_64x64``
     - 2 per slice
     - even and odd words of four token slots. Ingress writes both, the up pass reads one.
   * - partial outputs
     - ``fakeregfile_64x64``
     - 8 per slice
     - two sets of four, selected by the parity of the 8-column group, four token slots. The
       down pass reads and writes one set per cycle and the drain uses the other.

That gives 18 macros per slice and 73 in all. Four token slots let the predictor run up to
three tokens ahead of the drain. Every SRAM is instantiated through a wrapper. The kit's
simulation model of ``fakeregfile_64x64`` is single-port and does not match its two-port
views, so we write a behavioural model of our own for it.

The SRAM inputs need 50 ps of hold at every corner and have setup to spare. We therefore tap
the SRAM clock pins earlier on the tree than the registers that feed them, so that no SRAM
input needs a chain of hold buffers.

Pipeline and budgets
--------------------

Cycles per token
~~~~~~~~~~~~~~~~

With 8 winners per token and no bank conflict, every stage fits in 128 cycles:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles per token
   * - ingress, 17 beats
     - 17
   * - predictor, 128 rows
     - 128
   * - up passes, 4 issues of 32
     - 128
   * - down passes, 4 issues of 32
     - 128
   * - drain, 64 beats
     - 64

The predictor and the lanes both need exactly 128 cycles, so passes and tokens must follow each
other without an idle cycle. The queue and the four slots absorb the phase between predictor
and lanes, which reaches about 260 cycles when all winners of a token are late. The following
break the rate of one token per 128 cycles:

* a bank conflict between consecutive entries of one token, or an odd winner count, which
  leaves one lane idle for a pass
* a lone issue while the lanes are idle at a token's start, which ends once a backlog has
  formed because every later partner is then already listed
* more than 8 winners, at 32 cycles per extra issue
* ``res_ready`` held low until all four slots are held, or a gap in the token stream
* a switch to load mode, which drains the unit

Passes last 32 cycles, an even number, so back-to-back issues always fall on even cycles and the
even-cycle rule costs nothing at full rate. The sustained workload run of the testbench
measures the rate against the specification's 128 cycles per token.

Score-to-weight latency
~~~~~~~~~~~~~~~~~~~~~~~

The bound of 8 cycles from a complete score to the first weight word is the depth of the
pipeline with the lanes free. We budget it as follows:

.. list-table::
   :header-rows: 1

   * - step
     - edges
   * - list insertion
     - 1
   * - pick
     - 1, plus at most 1 waiting for an even cycle
   * - transport to the slice (top output register, slice input register)
     - 2
   * - bank address
     - 1
   * - SRAM read into a register
     - 1
   * - total
     - 6 to 7

One edge stays in reserve for the partition boundary. Under load a listed neuron waits for a
lane, and no depth avoids that, since 8 winners of 32 words on two lanes fill all 128 cycles.
The bound is therefore stated for free lanes only.

Partial-output sets
~~~~~~~~~~~~~~~~~~~

The down pass touches group w of its slot in cycle w of the pass, so it alternates between
the two sets every cycle. Its read-to-write latency is even, so each write-back falls in a cycle
in which the down pass is reading the same set. In any cycle one set is busy and the other has
both ports free for the drain.

This only holds if every down pass starts on the same parity. A pass that began at an odd
offset (for example after a gap between tokens) would make the drain's clear meet a down-pass
write on the same port. We therefore allow picks only at even cycles of a free-running parity
bit that the core reset clears. The drain reads a group, and later clears it, only in cycles in
which the down pass neither reads nor writes that group's set. Consecutive groups lie in
opposite sets, so the drain still reaches one beat per cycle.

Widths and arithmetic
---------------------

* Score. The extreme is 32 x (-128) x (-128) = 524,288 = 2^19, one above the largest 20-bit
  signed value, so the score and THRESHOLD are 21 bits.
* Up partial sum of a slice. 256 products of up to 16,384 give 4,194,304 = 2^22, which needs 24
  bits signed.
* Sum of the four slices. 1,024 products give 2^24, which needs 26 bits signed.
* Down accumulators. These are INT32 as the result format requires. A column sums at most 16
  products of 127 x 128, which reach only 260,096, so they cannot overflow.
* SCALE. This is a 16-bit unsigned fraction with all 16 bits after the point, and a half is
  rounded up before the result saturates at 127. For example r = 10,000 with SCALE = 0x0100
  gives 2,560,000 / 65,536 = 39.06, which becomes 39. With r = 5 and SCALE = 0x8000 the value
  is exactly 2.5, which becomes 3.

Without a binary point and a rounding rule, the model and the RTL could both be reasonable and
still differ in the last bit.

MAC lanes
---------

Each slice has 16 up and 16 down lanes (LANES = 32). A lane group is one 64-bit word of eight
products, and the up and down rates must match, so LANES is a multiple of 16 and 24 cannot be
built. The only other value in the accepted range is 48, which issues three neurons at a time.
The predictor holds a token to 128 cycles whatever LANES is, so 48 lanes pay off only above 8
winners. A token of 16
winners would take at least 16 x 32 / 3 = 171 cycles against 256. The cell count of the first
synthesis decides LANES.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - uncertainty, setup and hold
     - drives
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
     - the slices and all of the top except the AHB-Lite slave
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - 60 ps, 8 ps
     - the AHB-Lite slave and its half of the bridge

Setup is checked at SS, 0.63 V, 100 C with OCV, and hold at SS and FF. The port budgets leave
1,000 - 450 - 30 = 520 ps from a token or result pin to its register, 470 ps for the weight
stream and 2,000 - 900 - 60 = 1,040 ps for AHB-Lite. Sign-off takes a port's reference
register late and the capturing register early, so about 10% of the clock latency comes off
each budget as well (about 70 ps at the top's 700 ps). Every stream input therefore has its
own register next to its pin. The result pins are driven from a two-entry stage through a
select, so that ``res_ready`` reaches only the read pointer and the flags beside it. At most
28% of the cells of each level may be SLVT.

Crossings
~~~~~~~~~

The register file is in the ``clk`` domain. An AHB-Lite access crosses by a four-phase request
and acknowledge, with address, write data and direction held stable while the request is
high. These are the only signals that cross:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - synchronizer
   * - request
     - ``hclk``
     - ``clk``
     - two flops
   * - acknowledge
     - ``clk``
     - ``hclk``
     - two flops
   * - core-ready
     - ``clk``
     - ``hclk``
     - two flops
   * - core reset
     - ``clk``
     - ``hclk``
     - two flops
   * - fabric reset
     - ``hclk``
     - ``clk``
     - two flops
   * - ``irq``
     - ``clk``
     - ``hclk``
     - OR of the masked bits registered in ``clk``, then two flops

The held address, data and direction buses and the read data are sampled only after their
request or acknowledge has passed two flops. They are constrained with a maximum delay of one
``clk`` period and no hold check, instead of being declared false. The ``irq`` OR is registered
before its synchronizer because several bits changing together could otherwise glitch through.
Every synchronizer sits behind a wrapper.

Resets
~~~~~~

ASAP7's scan flops have no asynchronous reset, so every register is reset synchronously.
``rst_n`` passes a two-flop synchronizer, which ``test_mode`` bypasses. ``hresetn`` is released
on an ``hclk`` edge as AHB-Lite requires and is used directly in ``hclk``, so an access in the
first cycle after it is taken. Each reset is also synchronized into the other domain and resets
that domain's half of the bridge, so no half-done handshake survives a reset of one side. The
slave answers ERROR while core-ready is low and if it falls during an access.

The core reset register (``core_reset_n``) is low from the third ``clk`` edge after ``rst_n``
falls, so its synchronous reset acts from the fourth. The stream handshake registers
(``tok_ready``, ``wgt_ready``, ``res_valid``) are cleared from the register's input instead, so
that the third edge is the last that can transfer. The weight write path (``wld_valid``, the
predictor row sequence and the predictor SRAM's port registers) takes a load reset that follows
``core_reset_n`` after ten edges of it, from the fourteenth edge. A predictor beat taken at the
third edge writes its last row at the twelfth, so every accepted beat is written whole. The load
reset rises with ``core_reset_n``. The slices' load enables have no reset and follow
``wld_valid``.

The minimum lengths in the Interface specification (section Resets) follow from the
synchronizers. All registers reset in parallel, so a reset only has to be seen at one edge of
every clock it clears:

* ``rst_n`` must pass its own synchronizer (up to 3 ``clk`` edges) and then the one into
  ``hclk`` (up to 3 ``hclk`` edges, 6 ns), about 9 ns in all. We set 16 ``clk`` cycles.
* ``hresetn`` acts at once in ``hclk`` and needs up to 3 ``clk`` edges in ``clk``. We set 4
  ``hclk`` cycles (8 ns).
* After ``rst_n`` rises, its synchronizer (3 cycles), the 64-cycle clearing of the
  partial-output SRAMs and the core-ready crossing (up to 6 ``clk`` cycles) take at most 73
  cycles, against the 100 cycles after which an access must end with OKAY.

Several rules guard the results that leave the unit:

* CTRL resets to load mode. After a core reset alone, no token is taken until software has
  restored the registers and written run mode. Otherwise a waiting token would be computed with
  cleared THRESHOLD and SCALE and would leave with correct framing and wrong values.
* A token without ``tok_last`` exactly on beat 16 is discarded up to and including its
  ``tok_last``. It sets FRAME_ERR, frees its slot and gives no result, so the cross-unit
  reduction never receives a partial or misaligned token. A core reset in mid-token is the
  usual cause, since the sender then continues a token that the unit has forgotten. The core
  reset also ends a discard, so the first token after it is framed afresh. The bench's
  ``core_reset`` run on tests/reset_cases checks this, since its random group starts with an
  over-long token of 400 beats and the first reset falls among the dropped beats.
* The bridge's address, write data and direction registers are not reset by ``hresetn``. They
  hold until the ``clk`` half is in reset, so a write cut by a fabric reset lands whole or not
  at all.
* A core reset loses every token in flight, including one that is draining.

Modes and scan
~~~~~~~~~~~~~~

Mode ``func`` has ``scan_en`` and ``test_mode`` low. Mode ``shift`` has both high and runs both
clocks at 10 ns. Clock gates are ICG cells in a wrapper with their test enable on ``scan_en``.
Each slice has 4 chains and the top has 4 more, 3 on ``clk`` and 1 on ``hclk``, for 20 in all.
No chain mixes clocks or partitions. A slice's chains run from the top's ``scan_in`` pins 0 to
15 straight to the slice's pins and back to ``scan_out``, so no hop crosses between a slice and
the top. In both modes ``scan_in`` and ``scan_out`` are timed from the registers' mean clock
arrival, with 300 ps at most and 0 at least outside.

The chains are stitched twice. After placement each chain takes a strip of flops in an order by
location (flow/scripts/scan_chains.tcl, flow/scripts/top_scan_chains.tcl). Once the clock tree
is built and balanced, the same flops of each chain are stitched again on the clock leaves
(flow/scripts/scan_order.tcl):

* A leaf is the net that drives a group of clock pins, a leaf buffer's or a gate copy's output.
  A leaf's flops stay together, in their order by location, so a hop within a leaf sees only
  the skew of the leaf's own wire.
* The leaves follow their flops' mean position in the location order and are cut into windows
  of at least 64 flops. Within a window the leaves go from the latest mean clock arrival (SS,
  placement estimate) to the earliest, so a hop between two leaves of a window launches no
  earlier than it captures on that estimate.
* Hold repair still covers every hop, at FF with the scan enable free, since the derates on
  the clock paths that two leaves do not share, and the routes, can leave a hop short. The
  order lowers the number of hops that need it.
* The hop from the earliest leaf of a window into the latest leaf of the next launches earlier
  than it captures. Hold repair gives it one or two delay cells. A lockup latch (DLLx1, 0.219 um2)
  would take the area of two HB4xp67 cells (0.102 um2 each) there, so none is used.
* The scan pins, the chain count and each chain's flops stay as they were, so the chains keep
  their balance. The ``hclk`` chain keeps its order. At the top, no chain ends on a
  synchronizer's first stage. Each build writes its own chain listing (``scan_chains.txt``),
  which the scan-shift simulation follows.

Floorplan
---------

Sizes
~~~~~

The macro areas come from the abstract SRAM views and the cell count is a planning average, so
every figure below is an estimate. The first synthesis replaces the cell figures, and the
outline is fixed from the measured figures at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - figure
     - derivation
   * - slice macro area
     - 8 x 702.2 + 10 x 234.1 = 7,959 um2
   * - slice cell area (planning figure)
     - 23,000 cells x 0.16 um2 x 1.35 = 4,970 um2. The factor 1.35 covers scan, clock tree,
       hold and repair buffers.
   * - slice core at 47%
     - (7,959 + 4,970) / 0.47 = 27,500 um2, about 107 x 257 um
   * - top width
     - 4 x 107 + 3 channels x 10 + 2 margins x 6 = 470 um
   * - top height
     - 257 + 30 strip + 10 channel + 2 margins x 6 = 309 um, an aspect ratio of 1.52
   * - top strip
     - about 458 x 30 um = 13,700 um2 for 17,000 cells (about 3,700 um2 at the same factor)
       and the 361 um2 predictor macro

The first synthesis replaced the planning figures, and the outlines below were fixed at RTL
freeze from the third routed slice and the top placed on its views.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - figure
     - derivation
   * - slice cell area, routed
     - 5,118 um2 of standard cells (31,108 cells after synthesis, 41,883 after routing with the
       tree, hold and repair buffers) and 7,959 um2 of macros
   * - slice core at 47%
     - (7,959 + 5,118) / 0.47 = 27,823 um2. The core is drawn at 106.6 x 256.0 um = 27,284 um2,
       which holds the routed slice at 48.2%, inside the flow's band of 47 +- 2%
   * - slice outline
     - 107.676 x 257.040 um with the 0.54 um margin
   * - top width
     - 2 x 6.05 + 4 x 107.676 + 3 x 10.26 = 473.904 um, snapped to the 0.432 um grid
   * - top height
     - 10.8 + 257.04 + 40 strip + 12 pin band = 319.84, snapped up to 321.840 um
   * - top outline
     - 473.904 x 321.840 um, landscape, aspect ratio 1.47

The strip was 30 um until the top's first clock tree and global route. The top's cells filled
80% of its rows, global placement ended with a weighted congestion of 1.01, and global routing
still overflowed after 76 extra iterations. At 40 um it routed without overflow. The unit holds
about 157,000 cells rather than the planned 109,000. The extra cells are registers of the
pipelined datapaths, the four-beat drain buffer and the per-slot code store, and their
buffering. No function was added or removed to reach a size. LANES stays at 32, the only value
in the accepted range that can be built nearer the plan. The SRAM areas come from their
abstract views, so these sizes are estimates.

The strip is sized by routing rather than cells. At the middle cut 256 token wires cross it,
which fits in about a third of the 625 M6 tracks of the 40 um strip. The channels are 10.26 um
against the specification's 12 um.

Routed size
~~~~~~~~~~~

``make cell-breakdown`` sorts every cell of a level's synthesized netlist and routed database
into the classes below, from the masters and from the names that the flow's steps give their
buffers (scripts/cell_breakdown.tcl). A cell that matches no rule fails the run. The size
counts every standard cell except fill, decap and taps, which is how the size target counts
them. Areas are the cells' LEF footprints. The tables give release 1.1, from ``make
cell-breakdown`` in its ``make signoff SIGNOFF_FLAGS=--release`` run from a clean checkout of
commit 9b9831b (runs/release-1.1.rst): the slice with the flow of commit a806c4a and the top
with the flow of commit 97f1c7c on that slice's views, each against its own synthesis. Both
levels are signed off in that run. Its netlists equal, file for file, those of the hold
recovery's stage build (runs/hold-recovery.rst), where these tables were first read. The clock
gate rows count the copies that the flow makes of each synthesized gate.

Release 1.0 (flow at commit dda0c18) held 41,000 routed cells in the slice (6,821 hold buffers,
497.3 um2; cell area 5,066.2 um2) and 53,815 in the top (11,494 hold buffers, 837.9 um2; cell
area 6,707.4 um2). The hold recovery repairs hold with margins set from the measured gap to
sign-off's extraction, stitches the chains again on the clock leaves, lets the slice's hold
repair use HB4xp67, and lets the top use it on the paths from its inputs and the slices'
outputs on which every net has one load. The slice's hold buffers fall to 1,002 and the top's
to 3,046 (2,181 of them HB4xp67).

.. list-table:: Slice, release 1.1 (flow at commit a806c4a)
   :header-rows: 1

   * - class
     - synthesis
     - routed
     - routed area (um2)
   * - logic
     - 27,897
     - 25,798
     - 2,762.2
   * - flops
     - 3,186
     - 3,186
     - 1,161.3
   * - clock gates
     - 14
     - 326
     - 99.8
   * - clock buffers, tree and root
     - 0
     - 264
     - 77.4
   * - clock buffers, balance step
     - 0
     - 1,265
     - 102.6
   * - hold buffers
     - 0
     - 1,002
     - 102.2
   * - repair buffers
     - 0
     - 3,168
     - 359.7
   * - port buffers
     - 0
     - 323
     - 23.6
   * - taps and ties
     - 11
     - 2,708
     - 79.1
   * - spares
     - 0
     - 0
     - 0.0
   * - fill and decap
     - 0
     - 70,064
     - 12,555.8
   * - SRAM macros
     - 18
     - 18
     - 7,958.7
   * - size
     - 31,108
     - 35,342
     - 4,689.2

.. list-table:: Top, release 1.1 (flow at commit 97f1c7c)
   :header-rows: 1

   * - class
     - synthesis
     - routed
     - routed area (um2)
   * - logic
     - 29,558
     - 26,503
     - 2,590.8
   * - flops
     - 6,103
     - 6,103
     - 2,224.5
   * - clock gates
     - 9
     - 466
     - 142.7
   * - clock buffers, tree and root
     - 0
     - 512
     - 97.8
   * - clock buffers, balance step
     - 0
     - 1,338
     - 97.8
   * - hold buffers
     - 0
     - 3,046
     - 286.3
   * - repair buffers
     - 0
     - 5,527
     - 583.4
   * - port buffers
     - 0
     - 1,672
     - 124.7
   * - taps and ties
     - 2
     - 2,572
     - 75.1
   * - spares
     - 0
     - 62
     - 5.2
   * - fill and decap
     - 0
     - 105,824
     - 20,737.9
   * - SRAM macros
     - 1
     - 1
     - 361.1
   * - partitions
     - 4
     - 4
     - 110,708.2
   * - size
     - 35,672
     - 45,237
     - 6,153.6

In this build the slice grows by 4,234 cells (14%) from synthesis to routing, and the top by
9,565 (27%). The paragraphs below are release 1.0's accounts. In release 1.0 the slice grew by
9,892 cells (32%) and the top by 18,111 (51%). Against the runs that the accounts below were
written for, the fifth slice holds 1,361 fewer
hold buffers than the fourth, since the port registers are balanced as their own group and
each gate copy is tapped near its registers. The third top holds 2,508 more hold buffers than
the second (9,218), because its hold margin rose from 10 to 15 ps: on the second top the
flow's global-route estimate was about 10 ps kinder at FF than its own routed extraction, and
flat timing missed hold by 2.5 ps. Its repair buffers include the splits of the nets that
broadcast to the four slices, whose data inputs now carry a 120 ps edge limit in the slice's
views (Integration notes, section Hand-off views).

The accounts below are those of the fourth routed slice (42,387 cells) and the first routed
top (53,664 cells), whose breakdowns were taken the same way.

The slice grows by 11,279 cells (36%) from synthesis to routing:

* Hold repair adds 8,182 buffers. About 5,750 of them lie on scan paths into SI pins, 1,740 on
  the slice's inputs and 680 on register paths. The hold of a scan hop does not depend on the
  shift clock's period, and the flow repairs it in the functional SDC, in which the scan flops'
  unconditional SI check stays on.
* Repair adds 3,199 buffers. The timing-driven global placement removes almost every buffer
  that synthesis made (2,099 of them, which is why logic falls) and inserts 2,127 of its own.
  Design repair adds 277 for slew and long wires, and setup repair 795 (``rebuffer``,
  ``split``, ``clone``).
* The clock tree takes 1,675 buffers: 662 from the tree builder and 1,013 from the balance
  step (784 delay buffers, 215 leaf splits and 14 SRAM clock buffers).
* ``buffer_ports`` adds 323 input buffers.

The third routed slice (commit 44b393b) held 41,883 cells, 35% above synthesis. The fourth run
adds 400 balance buffers, 52 hold buffers and 52 repair buffers to it.

The top grows by 16,790 cells (46%):

* Hold repair adds 13,046 buffers. About 6,200 lie on the inputs, 4,400 on scan paths and
  2,400 on register paths. The top's registers are clocked about 950 ps after the clock port at
  SS, and the inputs are timed from the mean arrival, so each stream input needs about 190 ps
  of hold delay.
* Repair adds 3,641 buffers, 3,299 of them from the timing-driven global placement, which
  removes 3,226 of the buffers that synthesis made.
* The port buffers are 1,101 on inputs and 571 on outputs.
* The clock tree takes 1,596 buffers, 913 of them delay buffers of the balance step and of the
  chains ahead of the slices' clock pins.
* The spares are two groups of 31 cells near the picker and the register file.

Flops keep their count at both levels and grow in area only, because the scan swap replaces
each DFFHQN with an SDFH. The areas of the SRAMs and partitions come from their abstract
views, so those rows are estimates.

Slice arrangement
~~~~~~~~~~~~~~~~~

The slices stand in a row under the strip, ``u_slice0`` at the west. Inside a slice:

* The up banks stand in a column of four on the west, mirrored so that their pins (all on the
  macro's left edge, M4) face east.
* The down banks stand in a column on the east with their pins facing west.
* The two MAC datapaths lie between the columns.
* The hidden SRAMs stand upright above the up banks.
* The partial-output SRAMs lie in a row along the south edge under the down datapath.
* The middle of the north edge stays open as the channel from the slice's ports into the
  datapaths.

A column of four banks is 4 x 42 = 168 um high, which leaves room above it for the 28 um hidden
SRAMs within the 257 um slice.

Pins
~~~~

The three streams use 1,555 pins on the north edge, in the adjacent router's order. For each
quarter q from west to east come ``tok_data[128q+127:128q]``, ``wgt_data[128q+127:128q]`` and
``res_data[128q+127:128q]``, bits ascending from west to east. The valid, ready, last and
``wgt_addr`` pins stand between quarters 1 and 2. Each slice thus sits under its own weight and
result shares. A quarter of 384 data pins has about 114 um, or 2,380 M5 tracks, which is
about six tracks per pin.

The west edge carries the clocks, the resets, AHB-Lite, ``irq``, the scan ports and
``test_mode``.

Layers, clock tree and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice routes on M1 to M6. The top routes on M1 to M7 and uses only M7 over the slices.

Clock structure
~~~~~~~~~~~~~~~

The clock is built for low latency, because every picosecond of it costs hold time at the
ports. A port's budget counts from the registers' mean clock arrival. For hold, sign-off takes
that reference early and the capturing register late, so an input with a minimum delay of 0
needs 10% of the latency (5% early and 5% late derate), the 8 ps hold uncertainty, the
register's hold time and the register's own offset from the mean, which may reach the
specification's 50 ps. At 950 ps this came to 103 ps plus the hold time at the mean and about
150 ps for a late port register, and the first routed top carried 12,488 hold buffers.

In a slice:

* A BUFx16f stands under the ``clk`` pin on the north edge and drives the tree's root, so that
  the pin sees one buffer and the 150 um run to the slice's centre is driven from inside.
* Every clock gate is copied once for each placed cluster of 12 of its registers, and each copy
  stands at its cluster's centre and drives it directly (ICGx4). The 14 gates of the RTL
  become 326 copies. The enable net is shared by the copies and buffered by repair.
* Only ``clk`` gets a tree. Its sinks are the ungated registers, the gate copies and the SRAM
  clock pins, so a gated register is one gate delay behind a leaf and no gated branch has a
  tree of its own.
* The balance step delays early leaves towards the arrival that 90% of the leaves reach. The
  registers on port paths (1,104 of 3,186) are then balanced as a group of their own, to
  within 10 ps of the latest port leaf, so that they stay within the specification's 50 ps of
  their mean.

At the top:

* A BUFx16f under the west ``clk`` pin drives the top's own tree and the slices' spine, so
  the two share only the pin and that buffer.
* The nine gates are copied per cluster of 12 registers as in the slice. The tree builder
  treats the 448 copies as macro sinks, and by default clusters them in fours within a
  diameter that it derives from the die (514 um): on the third routed top one leaf reached
  copies 113 um apart, and the BUFx8 that drove copies of the result stage's gates took
  126.6 ps at SS, which made the latest port registers. The copies are now clustered in fours
  within 20 um, the register leaves' diameter.
* Right after the tree is built, each clock net whose registers span more than 30 um (half
  perimeter) is cut in two along its longer side, and the second half gets a copy of the net's
  driver, a leaf buffer or a gate copy, on the same inputs. A copy adds no stage, so the
  balance step sees the same depth. On the third routed top the leaves under the predictor
  SRAM ran 40 to 55 um along one row and read 74 to 85 ps of clock slew at SS on sign-off's
  parasitics, where the placement estimate had read 32 ps.
* On the global routes, each driver in the clock network whose register, gate or SRAM clock
  pins see more than 45 ps of slew at SS is sized up, one size at a time, as long as that
  lowers the slew and leaves its own input edge no slower (flow/scripts/top_clock_repair.tcl).
  Sizing at the tree stage, on the placement estimate, was tried and dropped: leaves whose
  edge came from their input read slower with BUFx24 than with BUFx8.
* The registers on port paths are balanced as a group of their own after the other leaves, to
  within 10 ps of the latest port leaf, as in the slice.
* The routed-database repair reads sign-off's parasitics, so it sees the port registers that the
  routes made late. Before repairing, it sizes up slow leaf buffers on their clock paths and
  passes by the delay buffer nearest the register in the chains ahead of those still over 35 ps
  after the mean (flow/ffn_unit/eco.tcl).
* After the threshold swaps, each register that launches a path into a slice input with less
  than 15 ps of setup slack at SS, on sign-off's parasitics, is clocked earlier: its clock pin
  moves up its own clock path one buffer at a time, as long as its D pin keeps 20 ps of setup
  slack, its output keeps 10 ps of hold slack at SS and FF with the test ports free, and a port
  register stays within 40 ps of the port registers' mean arrival. Each slice input whose edge
  is over 112 ps at SS gets a repeater halfway from its driver (flow/scripts/top_slice_inputs.tcl).
  ``u_result_stage/drn_ready`` drives all four slices from the strip above ``u_slice0``, about
  350 um from ``u_slice3``'s pin, and its repeaters there were already about as close as the
  wire allows, so the launch clock is the lever. A chain of its own for the far pin, with
  repeaters 87 um apart, read 20 ps slower on the placement estimate.
* The flow's stages add 5 ps of hold uncertainty at the slices' clock pins, because hold into
  a slice reads up to 3 ps better on its views than flat. The views' setup and hold arcs are
  timed again with the sign-off derates over the input edge (flow/scripts/views.tcl), since
  ``write_timing_model`` leaves every derate out and the top derates only the slice's delay
  arcs. Before that, flat timing read up to 44 ps less setup slack than the views into the
  slices, and the stages carried a 45 ps setup margin there. The SDC, the sign-off command and
  the hand-off views do not carry the hold margin.
* The slices are taken off ``clk`` before the tree is built, so that the tree builder does not
  balance the top's registers to each slice pin plus the slice's insertion delay.
* The spine is a chain of BUFx16f stages along the slices' north edge, one stage above each
  slice pin, and each pin has a BUFx16f tap of its own. The nearer slices are delayed to the
  last one ahead of their taps.
* The top's tree root is then delayed until the top's registers meet the slices' registers,
  which follow their pin by the insertion delay of the slice's view.

The latency of the top is therefore the spine's delay to the east slice plus the slice's
insertion delay. The spine runs about 400 um from the west pin, so it is the larger part that
the floorplan fixes. ``hclk`` serves only the small AHB-Lite cluster near the west edge.

Power grid
~~~~~~~~~~

Each slice has M5 and M6 straps and its supply pins on M6. The top adds M7 straps over the
whole block and is fed from them. The drops of the two levels add, so the specification's 3%
static IR drop is split as 1.5% in a slice and 1.5% in the top, which is 9.45 mV each at
0.63 V. The macros draw 8 x 1.5 + 10 x 1.0 = 22 mW in each slice and 1.0 mW in the top. These
are the specification's figures for the abstract SRAMs.

ECOs
----

Two ECOs follow netlist freeze. Each is proved equivalent to its changed RTL and adds or moves
at most 400 cells. The clock tree, macros, pins, power grid and outlines stay frozen. A may add
cells. B waits for the customer's approval of the register map, so it must be able to follow
the B0 stepping after A's base layers are made: it changes metal and vias only, on spare
cells that the base places for it.

* ECO A makes the picker weigh the three oldest entries and pair the oldest with the first
  that does not collide. The collapsing queue turns this into a change of the head selects,
  about 80 gates and two flops on the picker loop. The base picker must therefore close with
  room for one more compare. The results do not depend on issue order, so A's outputs must
  match the base bit for bit. The workload run reports A's bank-conflict stalls against the
  base.
* ECO B adds a sticky, maskable status bit, set when a token's winners exceed CAP. STATUS[3]
  and IRQ_MASK[3] are reserved for it now and read as zero, and ``irq`` already exists, so no
  pin changes. B is applied to A's database, so revision B carries both.

Spare cells
~~~~~~~~~~~

We sized the spares from B. Its new logic, mapped onto the kit's simple cells by
scripts/eco_spares.py (below), needs these cells on the stage build's A:

.. list-table::
   :header-rows: 1

   * - unit
     - cells of B's change
   * - predictor
     - 1 AND2, 3 INV, 1 NOR2, 1 scan flop
   * - register file
     - 8 AND2, 6 AOI21, 16 INV, 10 NAND2, 14 NOR2, 17 OAI21, 9 OR2, 2 scan flops

The read multiplexer of bit 3 is most of it, because the existing OR tree of that bit has no
net that B's new terms could join. The register file's group gives each of these functions at
least twice that count, so that a second change of B's size also fits. The other groups carry
a standard mix for changes that nobody has asked for yet, and they sit where the data flow
makes changes likely.

.. list-table::
   :header-rows: 1

   * - group
     - units
     - clock of its flops
     - clusters
     - each cluster
   * - picker
     - ``u_picker``, ``u_neuron_queue``
     - ``clk``
     - 4
     - standard
   * - predictor
     - ``u_predictor``
     - ``clk``
     - 4
     - standard
   * - registers
     - ``u_registers``
     - ``clk``
     - 12
     - registers
   * - bridge
     - ``u_bridge_core``, ``u_ahb_slave``
     - ``hclk``
     - 2
     - standard
   * - result
     - ``u_result_stage``
     - ``clk``
     - 3
     - standard
   * - loader
     - ``u_weight_load``
     - ``clk``
     - 3
     - standard

The standard cluster holds 2 INVx1, 2 NAND2x1, 2 NOR2x1, one each of AND2x2, OR2x2, AOI21x1,
OAI21x1, XOR2x1, XNOR2x1, BUFx2 and HB1xp67, and one SDFHx1, which is 15 cells. The register
file's cluster holds 3 INVx1, 2 NAND2x1, 3 NOR2x1, 2 AND2x2, 2 OR2x2, one AOI21x1, 3 OAI21x1,
one each of XOR2x1, XNOR2x1 and BUFx2, 2 HB1xp67 and one SDFHx1, which is 22 cells. All are
LVT. The 28 clusters hold 504 cells.

* flow/scripts/top_spares.tcl places the clusters after global placement. A group's clusters
  stand at the cells that split its units' placed cells into equal parts, first by x, then
  by y within each column, so they follow the units' density. Legalization then moves them a
  little.
* Each cluster has its own TIELOx1, and every input of its gates and the D of its flop are on
  that tie's net. Freeing an input is therefore a change of wiring alone. The tie, its net and
  the gates are dont_touch, so repair, sizing and sweeping leave them.
* The flops are scan flops on the ungated root of their clock. The tree builder makes them
  sinks of an ungated leaf, and the chain stitch takes them in leaf order with the other flops,
  so scan shift passes through them and a new register needs only metal. They cannot be
  dont_touch, because the stitch, the tree builder and hold repair must connect their clock,
  scan and output pins (a dont_touch flop stops the tree builder). ``make cell-breakdown``
  counts them with the other spares.
* The buffers and the kit's hold cell HB1xp67 are for slew and hold of B's changed nets, since
  a metal-only change can't add a repair cell.
* ASAP7's scan flops have no asynchronous reset, and the design's registers reset
  synchronously from ``core_reset_n``. A new register that needs reset takes it through a spare
  gate on D, as synthesis maps it.
* The slice gets no spares. A change there lands in all four copies, needs a new slice layout
  and views, and would cost the spares four times over. Every register-map change lands in
  the top's register file, which is where the spares are.

Revisions
~~~~~~~~~

We keep three revisions of the unit: the base at RTL freeze, A (the B0 stepping) and B, which
is A with the cap overflow bit. The base's RTL, testbench, cases and model stay as they are, so
``make`` still rebuilds and tests it. Each ECO's changes to them are a patch in eco/, which make
applies to a copy of the base's sources in build/. B's patch applies to A's copy. A patch
that does not apply without fuzz stops make (``make eco-patch-fails`` shows it).

.. list-table::
   :header-rows: 1

   * - revision
     - sources
     - design file
     - sign-off
   * - base
     - rtl/, tb/, tests/, model/
     - design.json
     - signoff/ffn_unit.toml (variant base)
   * - A
     - build/eco_a/src, made by ``make eco-a`` from eco/eco_a.patch
     - designs/ffn_unit_eco_a.json
     - ``-D variant=eco_a``
   * - B
     - build/eco_b/src, made by ``make eco-b`` from eco/eco_b.patch on A's copy
     - designs/ffn_unit_eco_b.json
     - ``-D variant=eco_b``

The sign-off configuration holds what the revisions share. Each revision's own file
(signoff/ffn_unit.base.toml, .eco_a.toml, .eco_b.toml) names its design file, its databases and
its own targets. For A and B the databases come from the physical ECO (build/ffn_unit_eco_a and
build/ffn_unit_eco_b), and their target is fewer conflict stall cycles on the workload than the
base's 384. The benches of A and B run with ``+picker=eco_a``, so that every group's counters
are compared with the model's figures for that picker, and read the cases of their own copy.
B's bench adds the run ``cap_overflow``. Both revisions also run ``core_reset`` on their copy
of tests/reset_cases, as the base does. B's bench already has the twelve runs that the
sign-off command allows, so B's run of the reset cases is built by the assertion script instead
(``make eco-b-reset-cases``, part of ``make ci``).

ECO A changes only the picker. Entry 2 needs no slot compare, because a marker separates
tokens, so it is of the oldest neuron's token whenever entry 1 is and entry 2 is a neuron. The
queue already gives position 0 a select of its own, which removes entries 0 and 2 together.
A scratch synthesis of the picker alone (Yosys and ABC on the RVT SS cells, outside the flow)
gives 91 cells and 14.3 um2 for A against 90 cells and 13.6 um2 for the base, with the same
23 flops. With the queue included, ABC's restructuring moves the count by more than the
change itself (1,644 cells for A, 1,712 for the base, 308 flops each). The change is thus
well under the planned 80 gates and two flops. The pair term adds one AND-OR level ahead of
the queue's selects. Whether the loop still closes at SS can only be measured on the ECO's
routed database.

ECO B adds three flops: the dropped-winner pulse, registered in the predictor so that the score
compare does not reach across to the register file, and CAP_OVERFLOW and its enable in the
register file, each reset synchronously by the core reset. Its bit joins the ``irq`` OR ahead of the existing register. The rule is given in
the Interface specification, section Cap overflow. The model counts the tokens over CAP
(``cap_exceeded``), and B's cases carry that count per group.

The sustained workload (``make eco-workload``) runs the bench's workload on the base and on A
and compares the two result streams beat by beat. The figures on RTL are in the run record
runs/eco-workload.rst.

Physical ECO
~~~~~~~~~~~~

Each revision is built on the routed database of the one before it: A on the base's
``build/ffn_unit/final.odb`` and B on A's. ``make eco-a-gds`` runs the steps below for A, and
``make eco-b-gds`` those of the next section for B, and ``ECO_BASE=folder`` points A at another routed base (a folder with
``final.odb``, ``final.v``, ``synth.v`` and ``flow.env``).

* The revision's RTL is synthesized by the top's own synthesis (flow/ffn_unit/config.mk) in a
  work folder of its own, so register names match the base's. This netlist is the revision's
  ``files.synth``.
* scripts/eco_cones.py copies the fan-in cones of the changed registers and module ports that
  eco/eco_a_points.txt and eco/eco_b_points.txt list. A cone stops at registers, which are
  found by name, at top-level ports and at module ports that the revision leaves unchanged.
  Gate and net names of a new synthesis match nothing in the database, so an unchanged module
  port is found through the base's synthesized netlist, from which the database was built.
  Registers of the new netlist that the database lacks are added as scan flops.
* A changed output port drives the loads that it had in the base. Where the base drove it and
  another port from one buffer tree, the cone with more loads on the tree takes the tree over
  and the other keeps the remaining loads on a net of its own. In A, tail_shift takes over the
  tree that the base shared with head_shift.
* flow/scripts/eco_layout.tcl applies the patch, removes the gates that no longer drive
  anything, and places each new gate at the mean of the cells it connects to. A gate whose
  master matches a free spare within 30 um uses the spare instead. Every start cell is locked
  for legalization, so only new cells move. A new flop joins the nearest leaf of its clock
  that no clock gate drives and is stitched into the chain after the nearest flop of that
  leaf whose successor is on the same leaf, so that both of its hops stay within the leaf. The chain listing (``scan_chains.txt``) is traced again from the finished database by
  flow/scripts/eco_chains.tcl, which follows each flop's clock through clock gates to its port.
* The patch carries each new cone as synthesis wrote it, without the buffers that the base's
  repair gave its wide nets. Each touched net whose driver's slew on the placement estimate
  exceeds 240 ps at SS (75% of the specification's 320 ps) gets BUFx4 buffers, each driving at
  most 24 of its loads from their centre, and only those buffers move in a second
  legalization. On the fourth routed top, A's tail_shift driver (a NOR2x1 under 37 queue
  loads) read 501 ps at SS in the sign-off command's electrical check before this step.
* Global and detailed routing are incremental: only the nets that the patch touched lose their
  wires, so the start database's timing holds outside the change. If the detailed router
  stops (it stopped twice on DRT-1231, a pin without an access point, on the first routed
  base), every signal net's wires are removed and it runs again over the guides; the stage's
  summary says which way it routed.
* The detailed router also reroutes some neighbours of the changed nets, clock trunks among
  them: on the fourth routed top, B's routing clocked the result stage's gate copy g_entry[1]
  copy14 3.5 ps earlier, and flat timing read the base's drn_valid path at -1.0 ps at SS.
  flow/scripts/eco_vt.tcl therefore reads the routed revision with the flow's extraction
  (written by flow/scripts/eco_extract.tcl in a session of its own) and swaps each
  regular-threshold data cell on the paths under
  20 ps of setup at SS to its low-threshold twin, which has the same outline and pins. No cell
  moves and no wire changes. A swap that leaves under 5 ps of hold through the cell, with the
  test ports free, is undone.
* Fill, the final stage and the GDS follow as for the base.

Revision B on spares
~~~~~~~~~~~~~~~~~~~~

B adds, removes, moves and resizes no cell of A's layout. Each gate and register of its change
is a spare, joined by routing alone.

* B's RTL is synthesized as for A. scripts/eco_spares.py builds the cone patch of the changed
  registers and ports as scripts/eco_cones.py does, but a cone also stops at every net that A
  already computes. It simulates A's final netlist and B's netlist together in functional mode
  (8,192 random patterns, test ports at 0, registers and macro outputs shared by name) and takes
  a net of B whose signature equals that of a net of A, or its inverse through an inverter.
  A net that is 1 or 0 in fewer than 64 patterns is never matched this way, since rare nets
  such as address decodes share the all-zero signature. The sign-off command's equivalence and
  RTL checks then prove the result.
* The new gates are mapped with Yosys and ABC onto the spare functions alone (INVx1, BUFx2,
  NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, XOR2x1, XNOR2x1), one unit at a time.
* Each gate and new register is placed with the others at the mean of the nearest pins of the
  nets it joins, and takes the nearest free spare of its function within 65 um. A spare is
  free while every input but the clock and scan pins is on its cluster's tie net. A new
  register takes a spare flop whose clock comes from the same port without a gate. Where a
  placed net has buffered copies, each spare joins the copy nearest to it. When no spare
  fits, the stage stops and names the function and the place, and the spare plan changes
  (base and A built again), never B's function.
* flow/scripts/eco_metal.tcl moves the spares' pins from their ties to the patch's nets and
  moves the loads of the changed registers and ports. A start net whose driver loses more than
  5 ps of setup to the spares' load and is left under 60 ps, or whose driver's slew rises over
  240 ps at SS by more than 20 ps, feeds those spare pins through a free BUFx2 near its
  driver. The nets are taken worst first, by the setup that they keep with the spares' pins,
  and each tries every free BUFx2 within reach and keeps the one that leaves its driver the
  most setup; where none helps, the net keeps the spare pins itself. An endpoint under 12 ps
  of hold through the changed nets gets a spare HB1xp67 in series (a BUFx2 where no hold cell
  is within reach), nearest first, and each is timed again and taken out if it leaves setup
  under 20 ps. The stage stops when a changed net is over 240 ps of slew on placement
  parasitics. A path through the changed nets with negative setup slack there is reported,
  with the tapped nets under zero, in the stage's log and summary, and the stage goes on:
  sign-off's timing of the routed change is the verdict, and a B that misses it is still laid
  out, so that its other checks and its hand-off can run. The stage checks that every cell
  keeps its master, place and orientation, and routes only the touched nets, globally and then
  in detail, incrementally. There is no threshold swap and no fill change.
* flow/scripts/eco_metal_fix.tcl times the same nets again on the flow's extraction of the
  routed change (flow/scripts/eco_extract.tcl, in a session of its own), and puts spare hold
  cells within 20 um ahead of endpoints under 8 ps of hold, routing them in turn. The
  placement estimate read up to 38 ps more hold at FF than sign-off's extraction on release
  1.1's B.
* A spare flop that B uses keeps its place in the scan chain, so scan shift runs on A's chain
  listing, and ``make eco-b-scan-shift`` first checks that B's traced listing equals A's.
* The mapping reaches across groups. On B of the core reset build with the pulse's reset
  (commit 16897ef), 24 of B's 35 predictor cells, its pulse register among them, take spares
  of the picker's clusters, which lie between the predictor and the register file, 6 the
  register file's and 5 the result stage's; 81 of the register file's 82 take its own
  clusters' and one the bridge's.

The frozen items are checked by the sign-off command's ``frozen`` check against the start
database that the stage copies beside its results. The power grid is not one of them, so
``make supply-compare`` compares the VDD and VSS shapes of each revision with its start, and
``make supply-compare-fails`` shows that one moved strap is caught.
