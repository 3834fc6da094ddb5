Interface specification
=======================

The sparse FFN unit (``ffn_unit``) takes tokens on a 512-bit stream, scores its 32 neurons,
computes the selected neurons' up and down products and returns the token's partial output
on a second 512-bit stream. Weights arrive on a third stream. Configuration and status are
reached over AHB-Lite on the fabric clock. This document gives what is seen at the ports and
in the registers, and the slice interface inside the unit. A testbench can be written from it.

Notation
--------

* ``clk`` is the core clock (1.0 GHz) and ``hclk`` the fabric clock (500 MHz, asynchronous).
* INT8 values are two's complement. Byte ``i`` of a word is bits ``[8i+7:8i]``.
* A transfer happens on a rising ``clk`` edge at which both valid and ready are high.
* "Edge n" counts rising ``clk`` edges.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``hclk``
     - in
     -
     - fabric clock, 500 MHz
   * - ``hresetn``
     - in
     - ``hclk``
     - fabric reset, active low, asserted and released on an ``hclk`` edge
   * - ``tok_valid``, ``tok_ready``, ``tok_last``, ``tok_data[511:0]``
     - in, out, in, in
     - ``clk``
     - token stream
   * - ``wgt_valid``, ``wgt_ready``, ``wgt_addr[10:0]``, ``wgt_data[511:0]``
     - in, out, in, in
     - ``clk``
     - weight stream
   * - ``res_valid``, ``res_ready``, ``res_last``, ``res_data[511:0]``
     - out, in, out, out
     - ``clk``
     - result stream
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``,
       ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs (``hburst`` and ``hprot`` are not used)
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - ``hclk``
     - interrupt, active high level
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable and test mode, low in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - per chain
     - scan chains, chains 4s to 4s+3 in slice s, 16 to 18 on ``clk`` and 19 on ``hclk`` in the top

Every output is driven from a register. The value of a data output while its valid is low is
not specified. Every stream input is registered in the first stage
behind its pin. ``scan_out`` is tied low in the RTL and connected when the chains are stitched.

Token stream
------------

A token is 17 beats. Beats 0 to 15 carry the hidden vector and beat 16 carries the code and
has ``tok_last`` set.

.. list-table::
   :header-rows: 1

   * - beat
     - ``tok_data`` contents
   * - b = 0 to 15
     - byte c is hidden column 64b + c (INT8)
   * - 16
     - byte i of bits [255:0] is code entry i, i = 0 to 31 (INT8). Bits [511:256] are ignored.

``tok_last`` must be high on beat 16 and low on beats 0 to 15. A token framed otherwise is
discarded, up to and including the beat with ``tok_last``. When ``tok_last`` comes on a beat
before beat 16, that beat ends the discarded token. When beat 16 comes without ``tok_last``,
beats are discarded until one with ``tok_last``. A discarded token sets STATUS.FRAME_ERR at the
``clk`` edge after the one that takes the beat that shows the error (``tok_last`` before beat
16, or beat 16 without it), releases the slot it took at beat 0 and produces no result beats. The next beat after the discarded token's ``tok_last``
is beat 0 of the next token.

``tok_ready`` is high in run mode when the unit can store a beat. It is low during a core reset
and the clearing after it, and, between tokens, in load mode or while all four token slots are
held. A slot is held from the token's beat 0 until its last result beat has been transferred.
Once that slot is the one that the next token needs, ``tok_ready`` rises at the ``clk`` edge
after the one that transfers that last result beat.

Weight stream
-------------

Weights are written only in load mode (see Modes). A beat is written to the address in
``wgt_addr``.

.. list-table::
   :header-rows: 1

   * - ``wgt_addr``
     - contents
   * - a = 0 to 15
     - predictor rows 8a to 8a+7. Bits [64r+63:64r] are row 8a + r. Byte i of row 4n+q is
       entry 8q+i of neuron n's predictor vector.
   * - a = 16 + 32n + w (n = 0 to 31, w = 0 to 31)
     - for each slice s, bits [128s+63:128s] are up word w of neuron n and bits
       [128s+127:128s+64] are down word w of neuron n, both in slice s's local columns
   * - 1040 to 2047
     - accepted and ignored

Byte i of word w of slice s holds local column 8w + i. Local column j of slice s is global
column 16(j div 4) + 4s + (j mod 4). Each up and down row of a neuron thus has 1,024 INT8
entries, one per global column. A predictor beat takes eight cycles to write, so
``wgt_ready`` is low for the seven cycles after it. Up and down beats, and beats to addresses
1040 to 2047, are taken one per cycle.
Beats may come in any order, and a repeated address overwrites.

Result stream
-------------

Every accepted token gives 64 result beats, in token order. Beat k holds global columns
16k to 16k+15 as INT32, column 16k + c in bits [32c+31:32c], and beat 63 has ``res_last``
set. A token with no listed neuron gives 64 beats of zeros. ``res_valid`` stays high and
``res_data`` and ``res_last`` stay stable while ``res_ready`` is low.

Function
--------

The unit holds, per neuron n = 0 to 31, a predictor vector P[n][0..31], an up row U[n][0..1023]
and a down row D[n][0..1023], all INT8, and per neuron a 16-bit unsigned scale SCALE[n]. For a
token with hidden vector h[0..1023] and code c[0..31]:

1. Score. ``score[n] = sum over i of P[n][i] * c[i]``, a signed 21-bit value.
2. Selection. Neurons are taken in increasing n. A neuron with ``score[n] > THRESHOLD``
   (signed compare) is listed while fewer than CAP neurons of this token are listed. Later
   winners are dropped. THRESHOLD and CAP are sampled when the token's scoring starts.
3. Up product. ``u[n] = sum over j of U[n][j] * h[j]`` for each listed n. Each slice forms
   the 24-bit partial sum over its 256 local columns, and the top adds the four.
4. Activation. ``r = max(u[n], 0)``, ``p = r * SCALE[n]`` and
   ``a[n] = min(127, (p + 32768) >> 16)``. SCALE is an unsigned fraction with 16 fraction bits
   (0x10000 would be 1.0), and a half is rounded up. For example r = 10,000 with SCALE = 0x0100
   gives p = 2,560,000 and a = 39, and r = 5 with SCALE = 0x8000 gives 2.5, rounded to 3.
5. Down product. ``y[j] = sum over listed n of a[n] * D[n][j]`` for every global column j, as
   INT32 (wrapping, although no input can overflow it).

The result of a token is y[0..1023]. It does not depend on the order of issue, so every
revision gives the same results bit for bit.

Registers
---------

The registers are reached over AHB-Lite at ``haddr[11:0]``. All are 32 bits wide and in the
``clk`` domain. Unused bits read as zero and ignore writes. An address that is not listed reads
as zero and ignores writes, with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - CTRL
     - RW
     - 0x0
     - [0] RUN: 1 run mode, 0 load mode
   * - 0x004
     - THRESHOLD
     - RW
     - 0x0
     - [20:0] signed threshold
   * - 0x008
     - CAP
     - RW
     - 0x10
     - [4:0] most neurons listed per token. The written word is taken whole, so a write of
       0 stores 1 and a write above 16 (0x20, say) stores 16.
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0x3
     - [0] IDLE (RO), [1] LOAD_ACTIVE (RO), [2] FRAME_ERR (sticky, write 1 to clear),
       [3] CAP_OVERFLOW (revision B, sticky, write 1 to clear)
   * - 0x010
     - IRQ_MASK
     - RW
     - 0x0
     - [2] FRAME_ERR enable, [3] CAP_OVERFLOW enable (revision B)
   * - 0x020
     - TOKENS
     - RW
     - 0x0
     - tokens whose last result beat has been transferred
   * - 0x024
     - CYCLES
     - RW
     - 0x0
     - ``clk`` cycles in which CTRL.RUN is 1
   * - 0x028
     - CONFLICT_STALLS
     - RW
     - 0x0
     - lane cycles left idle by a bank conflict
   * - 0x02C
     - LONE_ISSUES
     - RW
     - 0x0
     - lane cycles left idle by a lone issue without a conflict
   * - 0x100 + 4n
     - SCALE[n]
     - RW
     - 0x0
     - [15:0] unsigned scale of neuron n, n = 0 to 31

IDLE is high when no token slot is held and no token is being received, so STATUS reads 0x3
after the clearing that follows a core reset, and 0x1 when idle in run mode. LOAD_ACTIVE is high
while load mode is in effect, that is from the point where ``wgt_ready`` may rise until the
switch back to run mode has taken effect.

``irq`` is high while ``(STATUS[3:2] & IRQ_MASK[3:2])`` is not zero, seen through a register in
``clk`` and a two-flop synchronizer in ``hclk``. It therefore follows a change of either
register by two to four ``hclk`` cycles.

The four counters count up and wrap at 2^32. A write of any value clears the counter. When a
write and an increment fall on one ``clk`` edge, the write wins. A set event of FRAME_ERR and a
write of 1 to it on one edge leave it set.

In the base and in revision A, STATUS[3] and IRQ_MASK[3] are reserved. They read as zero and
ignore writes.

Cap overflow
~~~~~~~~~~~~

In revision B, CAP_OVERFLOW (STATUS[3]) records that a token had more winners than CAP. The
winners are counted before the cap is applied, as every neuron with ``score[n] > THRESHOLD``
among all 32, with THRESHOLD and CAP as sampled when the token's scoring starts. A token with
exactly CAP winners leaves the bit as it is, and a discarded token is never scored.

* Set. Each winner beyond the first CAP winners of its token (in increasing n) is a set event.
  The bit is set at the second ``clk`` edge after the edge that registers that neuron's complete
  score. That is at most two edges after the token's last score, so the bit is set before the
  token's first result beat is on the result stream.
* Clear. As for FRAME_ERR, a write with bit 3 set clears it, and a write with bit 3 clear
  leaves it as it is. The two bits are cleared independently.
* Collision. A set event and a write of 1 to bit 3 on one ``clk`` edge leave the bit set.
* Resets. A core reset clears CAP_OVERFLOW and IRQ_MASK[3]. A fabric reset leaves both as they
  are, since the core keeps its registers, and ``irq`` stays as it was.

IRQ_MASK[3] enables CAP_OVERFLOW onto ``irq`` by the rule above.

Counter rules
~~~~~~~~~~~~~

Each issue that uses one lane of the pair adds 32 to exactly one of CONFLICT_STALLS and
LONE_ISSUES. It adds to CONFLICT_STALLS when the queue entry after the issued neuron is a
neuron of the same token in the same bank (equal neuron number mod 4), and to LONE_ISSUES
otherwise (no second entry yet, or an end marker). A pair issue adds to neither. In
revisions A and B an issue with such a colliding second entry pairs with the third entry when
that is a neuron of the same token in another bank, so it adds to CONFLICT_STALLS only when
the third entry cannot pair.

AHB-Lite
--------

Only single 32-bit accesses are supported. A transfer starts when ``hsel``, ``htrans[1]`` and
``hready`` are high at an ``hclk`` edge. Its response follows:

* ``hsize`` other than 3'b010, or ``haddr[1:0]`` not zero: ERROR.
* The core not ready (in reset or clearing), or becoming not ready during the access: ERROR.
* Otherwise OKAY, with ``hrdata`` valid for a read in the cycle in which ``hreadyout`` is high.

An access that ends with ERROR has no effect.
An ERROR response takes the usual two cycles (``hresp`` high with ``hreadyout`` low, then both
high). ``hreadyout`` is low for every accepted access until the core has answered. At the rated clocks
an access that ends with OKAY holds it low for 5 to 8 ``hclk`` cycles, since the request and its acknowledge each pass a two-flop
synchronizer. A write's data is sampled in the data phase. IDLE and BUSY transfers get a
zero-wait OKAY. ``hreadyout`` is high when no access is in progress.

An access that the core answers with OKAY has taken effect at one ``clk`` edge. A write of a
register meets the core's own use of it as follows:

* THRESHOLD and CAP take effect for the next token whose scoring starts after the write.
* SCALE[n] takes effect for activations computed after the write. A token in flight may use the
  old value for some neurons and the new one for others.
* CTRL.RUN takes effect as described under Modes.
* A counter and FRAME_ERR follow the rules above.

Modes
-----

CTRL.RUN selects run mode (1) or load mode (0). After reset the unit is in load mode with
``tok_ready`` and ``wgt_ready`` low until the clearing has ended, and ``wgt_ready`` high after it.

Switch to load mode (RUN written 0):
  A token being received is completed, up to its ``tok_last``, and ``tok_ready`` is low from
  the cycle after that beat. Since ``tok_ready`` is a register, a beat 0 can still be taken in
  the cycle after the write, and that token is then completed too. ``wgt_ready`` rises once
  every slot has drained and the pipeline is empty, at the third ``clk`` edge after the last
  result beat has been transferred. LOAD_ACTIVE rises one edge before it. A write of RUN = 1
  before ``wgt_ready`` has risen cancels the switch to load mode. One that takes effect at the
  second edge after the last result beat still leaves LOAD_ACTIVE high for one cycle.

Switch to run mode (RUN written 1):
  ``wgt_ready`` falls. The switch takes effect once the last accepted weight beat has been
  written, and ``tok_ready`` can rise from then on. LOAD_ACTIVE falls with it. With no
  predictor beat being written, ``tok_ready`` rises two ``clk`` edges after ``wgt_ready``
  falls, or three when an up or down beat is taken at the edge at which it falls. A predictor
  beat being written holds it until the tenth edge after the one that took the beat, two edges
  after its last row.

No weight write ever meets a read of the same memory.

Resets
------

Both resets are active low. Every register is reset synchronously. The path that carries an
accepted weight beat from ``wgt_data`` into the SRAMs is cleared ten ``clk`` edges after the rest
of the core, so that the beats in it are written first.

Core reset (``rst_n``):
  ``rst_n`` passes a two-flop synchronizer in ``clk`` (bypassed when ``test_mode`` is high).
  It clears the pipeline, the queue, the token slots, the registers (to the values above), the
  counters and the ``clk`` half of the AHB-Lite bridge. The SRAM contents are kept. After the
  reset ends, the unit clears the partial-output SRAMs for 64 cycles. From the third ``clk`` edge
  after ``rst_n`` falls (the synchronizer and the reset register) until the clearing ends, all
  three streams have ready and valid low, and an AHB-Lite access ends with ERROR. A transfer
  can still happen at the third ``clk`` edge after ``rst_n`` falls, and none from the fourth
  edge until the clearing ends. Every weight beat that the port has accepted is written whole,
  also when a core reset follows.
  The core reset is also synchronized into ``hclk``, where it resets the ``hclk`` half of the
  bridge. Every token in flight is lost, including one whose result beats were being sent, so
  the result stream may end a token early at a core reset. The minimum length of ``rst_n``
  low is 16 ``clk`` cycles. ``wgt_ready`` rises at the 68th ``clk`` edge after ``rst_n`` rises.
  The first stream transfer after it can occur in the cycle in which ``tok_ready`` or
  ``wgt_ready`` first rises, and an
  AHB-Lite access started after ``rst_n`` rose plus 100 ``clk`` cycles ends with OKAY.

Fabric reset (``hresetn``):
  ``hresetn`` is used directly in ``hclk`` and resets the AHB-Lite slave and the ``hclk`` half
  of the bridge. It is synchronized into ``clk`` and resets the ``clk`` half of the bridge. The
  core keeps computing with its registers. The bridge's address, write data and direction
  registers are not reset, so a write that is cut by ``hresetn`` takes effect once with its
  own address and data, or not at all. The minimum length of ``hresetn`` low
  is 4 ``hclk`` cycles. An access in the first cycle after ``hresetn`` rises is taken.

Both together:
  Each behaves as above. From any start state, both held low for their minimum lengths bring
  the unit to its reset state.

Latency
-------

With the lanes free, a listed neuron's first up word is read from its bank at most 8 edges
after the edge that registers its complete score. The planned depth is 6 (list insertion,
pick, two transport registers, bank address, SRAM read), plus at most one edge waiting for
an even pick cycle. Under load a listed neuron waits for a lane, and no bound applies.

Throughput
----------

With 8 listed neurons per token in four conflict-free pairs, a continuous token stream and
``res_ready`` high, the unit takes one token per 128 cycles in steady state. With winners that
change from token to token, a token whose winners are scored later than any before it can still
cost one pass of 32 cycles, until the lanes trail the predictor by the latest winners (about 260
cycles).

Revisions
---------

The unit is built in three revisions. The base is the design at RTL freeze. Revision A, for
the B0 stepping, changes the picker, and revision B adds the cap overflow bit to A. Ports,
beat formats, results, latency and throughput are the same in all three.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * -
     - base
     - A
     - B
   * - picker
     - pairs entry 0 with entry 1 when they use different banks
     - pairs entry 0 with the first of entries 1 and 2 of its token that uses another bank
     - as A
   * - CONFLICT_STALLS
     - entry 1 collides
     - entry 1 collides and entry 2 cannot pair
     - as A
   * - STATUS[3]
     - reserved, reads 0
     - reserved, reads 0
     - CAP_OVERFLOW
   * - IRQ_MASK[3]
     - reserved, reads 0
     - reserved, reads 0
     - CAP_OVERFLOW enable
   * - bits that can raise ``irq``
     - FRAME_ERR
     - FRAME_ERR
     - FRAME_ERR, CAP_OVERFLOW

Slice interface
---------------

``ffn_slice`` is placed four times as ``u_slice0`` to ``u_slice3``. Slice s receives the
parameter-free RTL and learns its columns only from the data it is given. All its inputs are
driven from registers in the top and all its outputs from registers in the slice. Every
transfer except ``drn_`` is a single-cycle pulse with no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock and the synchronized core reset
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan (``scan_en`` is also the clock gates' test enable)
   * - ``hid_valid``, ``hid_slot[1:0]``, ``hid_beat[3:0]``, ``hid_data[127:0]``
     - in
     - one hidden beat for a slot. Byte i is local column 16 beat + i.
   * - ``wld_valid``, ``wld_neuron[4:0]``, ``wld_word[4:0]``, ``wld_data[127:0]``
     - in
     - one weight beat. [63:0] is up word, [127:64] down word.
   * - ``iss_valid``, ``iss_pair``, ``iss_neuron_a[4:0]``, ``iss_neuron_b[4:0]``,
       ``iss_slot[1:0]``
     - in
     - start an up pass of neuron a, and of neuron b when ``iss_pair`` is high
   * - ``ups_valid``, ``ups_sum_a[23:0]``, ``ups_sum_b[23:0]``
     - out
     - the up pass's two partial sums (``ups_sum_b`` is zero for a single issue)
   * - ``act_valid``, ``act_end``, ``act_pair``, ``act_neuron_a[4:0]``, ``act_neuron_b[4:0]``,
       ``act_value_a[7:0]``, ``act_value_b[7:0]``, ``act_slot[1:0]``
     - in
     - with ``act_valid`` high, start a down pass with one or two activations, or, with
       ``act_end`` also high, mark the end of the slot's token
   * - ``drn_valid``, ``drn_ready``, ``drn_last``, ``drn_data[127:0]``
     - out, in, out, out
     - the slice's share of one result beat. Bits [32i+31:32i] are global column 16k + 4s + i.

Memory maps inside a slice:

* Up word w of neuron n is in up bank (n + w) mod 4 at address 8n + (w div 4). Down word w
  is in down bank 4 + ((n + w) mod 4) at the same address.
* Hidden word w of slot k (local columns 8w to 8w+7) is in hidden SRAM (w mod 2) at address
  16k + (w div 2). Beat b writes words 2b and 2b+1.
* Partial-output group g of slot k (local columns 8g to 8g+7, INT32) is in set (g mod 2), at
  address 16k + (g div 2), with columns 8g+2m and 8g+2m+1 in SRAM m of the set (low column in
  the low half).

Timing inside the unit:

* ``iss_valid`` is high at the slice's port in the cycle before edge E. The slice reads up word
  w of both neurons at edge E + 2 + w, for w = 0 to 31. The top issues at most once every 32
  cycles, and only at even edges of a free-running parity bit that the core reset clears, so
  that every down pass has the same parity.
* ``ups_valid`` follows ``iss_valid`` by exactly 38 cycles, and ``act_valid`` follows
  ``ups_valid`` by a fixed number of cycles that the top sets. ``act_`` pulses for one token's passes arrive in issue
  order, and the token's ``act_end`` pulse comes after its last activation.
* With ``act_valid`` high in the cycle before edge A, the down pass reads down word w at edge
  A + 2 + w and partial-output group w at edge A + 3 + w, and writes the group back at edge
  A + 7 + w, four edges after its read. An ``act_end`` pulse may come in any cycle after the
  token's last activation. In every cycle the down pass reads and writes one
  set, and the drain uses only the other set.
* A slot drains after its ``act_end`` has arrived and its last down pass has written back.
  Slots drain in order 0, 1, 2, 3, 0. The drain reads a whole group in one cycle, clears it
  later in a cycle of the same parity, and gives its two beats. It sustains one beat per cycle
  while ``drn_ready`` is high.
* After the reset ends, the slice clears all partial-output SRAMs in its first 64 cycles. The
  top sends nothing to the slice in that time.
