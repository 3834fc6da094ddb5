Integration notes
=================

The sparse FFN unit ``ffn_unit`` is a hard block of 473.904 x 321.840 um in ASAP7. It contains
four placed copies of the ``ffn_slice`` partition (107.676 x 257.040 um each) along its south
edge, under a strip of top logic. It takes tokens and weights on two 512-bit valid/ready
streams, returns partial outputs on a third, and is configured over a 32-bit AHB-Lite slave.
Formats, registers and behaviour are specified in the Interface specification. These notes
give what the chip team needs to place, connect, time and bring up the block.

The block is built in three revisions (base, A and B) with one outline, one pin placement and
one power grid. ``make handoff`` writes every revision's views into build/handoff/REVISION/.

Figures that come from a routed database are taken from the hand-off folders that release
1.1's ``make signoff`` wrote from a clean checkout (commit 9b9831b; the top's final database
with the flow of commit 97f1c7c on the slice's views of commit a806c4a), from
build/handoff/REVISION/figures.txt and the sign-off command's clocks check in the same run. A
new base needs ``make handoff`` again and the figures copied from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 8 8 36

   * - ports
     - clock
     - edge
     - layer
     - pins
     - notes
   * - ``tok_valid``, ``tok_ready``, ``tok_last``, ``tok_data[511:0]``
     - ``clk``
     - north
     - M5
     - 515
     - every input registered at the pin
   * - ``wgt_valid``, ``wgt_ready``, ``wgt_addr[10:0]``, ``wgt_data[511:0]``
     - ``clk``
     - north
     - M5
     - 525
     - every input registered at the pin
   * - ``res_valid``, ``res_ready``, ``res_last``, ``res_data[511:0]``
     - ``clk``
     - north
     - M5
     - 515
     - every output driven from a register
   * - AHB-Lite slave and ``irq``
     - ``hclk``
     - west
     - M4
     - 95
     - single 32-bit accesses only
   * - ``clk``, ``hclk``, ``rst_n``, ``test_mode``, ``scan_en``
     -
     - west
     - M4
     - 5
     -
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - per chain
     - west
     - M4
     - 40
     - see Scan

The AHB-Lite row counts ``hresetn`` with the bus. The south and east edges carry no signal
pins. No port uses a derived or divided clock.

North pin order
~~~~~~~~~~~~~~~

The three streams leave on the north edge in the adjacent router's order. The router's channel
has no room to cross these buses, so the order must be kept at the chip level. Within each
group the bits ascend from west to east. The exact position and layer of every pin, from west
to east, is in ``ffn_unit.north_pins.txt``, read from the routed database.

Clock latency
~~~~~~~~~~~~~

Base of release 1.1, from ``make handoff`` (figures.txt). The minimum for ``clk`` is the
arrival at a slice's clock pin; the maximum is the latest register, in the top or behind a
slice pin:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` min / max, rise (ps)
     - ``clk`` min / max, fall (ps)
     - ``hclk`` min / max, rise (ps)
     - slice insertion, ``clk`` rise, min / max (ps)
   * - SS
     - 253.5 / 671.5
     - 282.5 / 736.1
     - 47.2 / 65.6
     - 237.2 / 373.6
   * - TT
     - 186.2 / 508.4
     - 197.4 / 539.6
     - 36.4 / 52.0
     - 183.6 / 289.8
   * - FF
     - 146.8 / 414.3
     - 151.2 / 434.0
     - 30.3 / 45.0
     - 153.3 / 250.1

A's and B's tables lie within 3 ps of these (their figures.txt). The sign-off command's clocks
check puts the mean arrival of the 2,102 ``clk`` port registers at 613.3, 462.3 and 374.9 ps at
SS, TT and FF, with a port-register skew of 24.7, 19.7 and 17.7 ps (A 24.5 ps and B 25.4 ps at
SS).

The unit's own Liberty views give ``min_clock_tree_path`` and ``max_clock_tree_path`` for
``clk`` and ``hclk`` as the earliest and latest arrival at the unit's own registers, measured
from the clock pin without a driver. ``write_timing_model`` alone took the slices' clock pins,
plus their views' own clock tree path, as the extreme sinks and wrote the arrival at those pins
(261.4 / 277.3 ps at SS in release 1.1), so flow/scripts/handoff_views.tcl writes the measured
values in their place. On the stage build of release 1.2's changes (runs/spares-and-views.rst)
the ``clk`` rise values are 592.6 / 651.0, 449.3 / 494.1 and 362.9 / 405.2 ps at SS, TT and
FF. The SDC's driving cell on the clock port adds 9.8, 6.2 and 4.6 ps, with which they equal
the sign-off run's register arrivals (602.4 / 660.8 ps at SS). Each folder's
``ffn_unit_CORNER.clock_path.txt`` gives both, and ``make handoff-check`` fails on a view more
than 5 ps from the sign-off run's arrivals. The slices' own registers are not in these figures,
since every port path of the unit starts or ends at a top register and the slices' views carry
their own clock tree path.

Port budgets
------------

The specification's budgets are external delays in the ``func`` mode, counted from the mean
clock arrival at the block's registers. The SDC places each one against the clock pin of the
register nearest that mean, so the chip's launching and capturing registers must be balanced
to the block's register latency above, not to its clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min / max
     - output delay, min / max
   * - ``tok_*``
     - ``clk``
     - 0 / 450 ps
     - 0 / 450 ps
   * - ``wgt_*``
     - ``clk``
     - 0 / 500 ps
     - 0 / 500 ps
   * - ``res_*``
     - ``clk``
     - 0 / 450 ps
     - 0 / 450 ps
   * - AHB-Lite and ``irq``
     - ``hclk``
     - 0 / 900 ps
     - 0 / 900 ps

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF. The scan ports and
``scan_en`` have budgets of 0 / 300 ps in the SDC, against ``clk`` or, for chain 19, ``hclk``.
``rst_n`` is bounded to one ``clk`` period from its pin, and ``hresetn`` is timed with the bus.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - active
     - timing at the pin
     - minimum length
     - resets
   * - ``rst_n``
     - low
     - asynchronous, two-flop synchronizer in ``clk``, bypassed when ``test_mode`` is high
     - 16 ``clk`` cycles
     - the core, its registers and counters, and both halves of the bridge
   * - ``hresetn``
     - low
     - asserted and released on an ``hclk`` edge
     - 4 ``hclk`` cycles
     - the AHB-Lite slave and both halves of the bridge

An AHB-Lite access started 100 ``clk`` cycles after ``rst_n`` rises ends with OKAY. A fabric
reset alone leaves the core running with its registers. The Interface specification, section
Resets, gives the behaviour of each.

Power
-----

The block is fed from its M7 straps, which are its supply pins in the LEF. They run north to
south over the whole block, VDD and VSS in pairs, 0.544 um wide with 0.448 um between the two
nets of a pair. The flow's settings set the pairs at a pitch of 5.4 um.

On release 1.1's base, A and B the LEF has 88 full-height VSS straps and 87 full-height VDD
straps at a pitch of 5.4 um, with one shorter VDD shape.

The specification's static IR-drop limit of 3% per rail covers the block as a whole, from the
M7 straps to the cells. It is split as 1.5% in the slices and 1.5% in the top, because their
drops add. The level above must therefore leave the block the whole 3% at the straps and carry
its own drop down to them within its own budget. The measured drops stand in the README's
table of targets. The SRAMs count for 4 x 22 + 1 = 89 mW of the block's power.

Scan
----

Mode ``shift`` holds ``scan_en`` and ``test_mode`` high and runs both clocks at 10 ns. Mode
``func`` holds both low. Each chain shifts on one clock and stays within one partition. The
chain listings (``ffn_unit.scan_chains.txt`` for chains 16 to 19 and
``ffn_slice.scan_chains.txt`` for chains 0 to 3 of a slice) give every flop's position and
whether the chain inverts at it.

Release 1.1, base (the same counts as release 1.0):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - partition
     - flops per chain
   * - 4s to 4s + 3
     - ``clk``
     - slice s, s = 0 to 3
     - 796, 797, 796, 797
   * - 16, 17, 18
     - ``clk``
     - top
     - 2,005, 2,005, 2,005
   * - 19
     - ``hclk``
     - top
     - 88

That makes 18,847 flops in all. Every chain shifted without a mismatch in the project's scan
simulation of release 1.1's final databases (``make scan-shift``, ``make eco-a-scan-shift``,
``make eco-b-scan-shift`` in the release run). The chains are stitched again on the balanced
clock leaves in each build, so the order within a chain differs from release 1.0's; each
build's listing gives its own order. Revision B adds its three flops to chain 17 (2,008 flops,
18,850 in all).

Register map by revision
------------------------

The registers are reached at ``haddr[11:0]`` and are 32 bits wide. The revisions differ only in
bit 3 of STATUS and IRQ_MASK and in the picker behind the counters.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 8 27 27

   * - address
     - register
     - access
     - reset
     - base and A
     - B
   * - 0x000
     - CTRL
     - RW
     - 0x0
     - [0] RUN
     - as base
   * - 0x004
     - THRESHOLD
     - RW
     - 0x0
     - [20:0] signed threshold
     - as base
   * - 0x008
     - CAP
     - RW
     - 0x10
     - [4:0] neurons listed per token, 1 to 16
     - as base
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0x3
     - [0] IDLE, [1] LOAD_ACTIVE, [2] FRAME_ERR, [3] reserved
     - [3] CAP_OVERFLOW, sticky, write 1 to clear
   * - 0x010
     - IRQ_MASK
     - RW
     - 0x0
     - [2] FRAME_ERR enable, [3] reserved
     - [3] CAP_OVERFLOW enable
   * - 0x020
     - TOKENS
     - RW
     - 0x0
     - tokens completed
     - as base
   * - 0x024
     - CYCLES
     - RW
     - 0x0
     - ``clk`` cycles in run mode
     - as base
   * - 0x028
     - CONFLICT_STALLS
     - RW
     - 0x0
     - lane cycles lost to a bank conflict
     - as A
   * - 0x02C
     - LONE_ISSUES
     - RW
     - 0x0
     - lane cycles lost to a lone issue
     - as A
   * - 0x100 + 4n
     - SCALE[n]
     - RW
     - 0x0
     - [15:0] scale of neuron n
     - as base

In A and B the picker pairs the oldest neuron with the first of the next two that uses another
bank, so CONFLICT_STALLS and LONE_ISSUES count differently from the base for the same tokens.
Results are identical in all three.

Bring-up sequence
-----------------

After power-up, software follows these steps:

#. Hold ``rst_n`` and ``hresetn`` low for at least their minimum lengths.
#. Wait until the core is ready. An access ends with ERROR until then, so software can poll
   STATUS until it answers OKAY.
#. The unit starts in load mode with ``wgt_ready`` high. Send the weights on the ``wgt_``
   stream. A full load takes at least 1,152 ``clk`` cycles.
#. Write THRESHOLD, CAP, SCALE[0] to SCALE[31] and, if interrupts are used, IRQ_MASK.
#. Write CTRL.RUN = 1. ``tok_ready`` rises once the switch to run mode has taken effect.

A core reset alone keeps the SRAM contents but clears the registers and loses every token in
flight. Software repeats steps 2, 4 and 5 and can skip the weight load. The result stream may
end a token early at a core reset, so the consumer of the result stream must be reset with the
unit or drop the incomplete token. An access cut by a fabric reset has either taken effect
whole or not at all, so software repeats it.

Every access crosses into the ``clk`` domain and back, so ``hreadyout`` stays low for 5 to 8
``hclk`` cycles per access that ends with OKAY, at the rated clocks. The 36 register writes of a bring-up take under 1 us.

Hand-off views
--------------

``make handoff`` writes each revision's folder from that revision's final database and the
slice's views that the unit was built on. It reads the databases as they stand and does not
rerun the flow. A revision whose database is missing stops it with a message naming the file.
``make handoff-check`` checks that every file below is present and not empty.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents and how it is made
   * - ``ffn_unit.gds``
     - the final layout with the slices merged, streamed by KLayout from the final DEF
   * - ``ffn_unit.lef``
     - abstract with the signal pins, the M7 supply straps and obstructions on M1 to M7
       (OpenROAD ``write_abstract_lef -bloat_occupied_layers``)
   * - ``ffn_unit_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the routed block (``write_timing_model``), one corner per OpenROAD
       session, with the extracted parasitics and the ``func`` SDC less its
       ``set_driving_cell`` lines, so that the level above times its own drivers; its clock
       tree path is the unit's registers' earliest and latest arrival (section Clock latency)
   * - ``ffn_unit_SS.latency.rpt`` and the other corners
     - the clock network latency of the same session
   * - ``ffn_unit_SS.clock_path.txt`` and the other corners
     - the registers' clock arrivals that the view's clock tree path takes, from the clock pin
       and with the SDC's driving cell
   * - ``ffn_unit.v``
     - the final netlist, with the slices as instances of ``ffn_slice`` and the chains
       stitched
   * - ``ffn_unit_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the final extraction. The ASAP7 platform has one RC rule set, so the one extraction
       serves every corner and the three files are the same.
   * - ``ffn_unit.func.sdc``, ``ffn_unit.shift.sdc``
     - each mode's SDC as the flow reads it, written back flat by OpenSTA (``write_sdc``) with
       the parasitics read at SS and FF. The port budgets then name their reference register
       and can be read without the sign-off command's SDC procedures.
   * - ``ffn_unit.north_pins.txt``
     - north pins from west to east: name, x of the pin's centre in um, layer
   * - ``ffn_unit.scan_chains.txt``
     - the top's chains, 16 to 19
   * - ``ffn_slice.gds``, ``.lef``, ``.v``, ``_CORNER.lib``, ``_CORNER.spef``,
       ``.scan_chains.txt``
     - the slice's layout, abstract, netlist, timing views, extraction and chains, copied
       from the views that the unit was built on. Each data input of the slice's timing views
       carries ``max_transition : 120`` (ps), which flow/scripts/views.tcl adds after
       ``write_timing_model``: the views are written without an input driver, so their arcs
       hold for sharp edges, and on the second routed top a 158 ps edge at a slice pin cost
       11.1 ps that flat timing saw and the views did not
   * - ``figures.txt``
     - the figures that these notes quote, made by scripts/handoff_figures.py
   * - ``MANIFEST``
     - the commit, the database and slice folders read, and every file's SHA-1

On the development base, the flat SDC read back into a new session gave the same setup and
hold slack at SS and FF as the source files (setup -123.38 ps at SS, hold -17.51 ps at FF).
The hand-off of one revision took about 4 minutes on two threads for each of base, A and B.

What is estimated
-----------------

The SRAMs are abstract models with a typical-only timing view and no layout. Their cells in
both GDS files are empty, so the chip's DRC and LVS see no SRAM content. The SDCs derate their
delays by 10%. Every timing, power and IR-drop figure that involves an SRAM,
the Liberty views above included, is therefore an estimate, and so are the macro areas on
which the outline rests.

Open items
----------

* Release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
  9b9831b gave SIGNOFF PASS with the release bars on the slice, the base, A and B, and wrote
  the hand-off folders from which the figures above are taken (the run record release-1.1
  under runs/). Its setup slack at SS is +6.2 ps on the base, +9.5 ps on A and +10.4 ps on B.
* A slice's timing view carries the sign-off derates and the input edge on its setup and hold
  arcs, but its output arcs are ``write_timing_model``'s own. On the stage build of release
  1.2's changes the views read up to 61.8 ps more setup slack than flat timing at SS on paths
  out of the slices (``drn_valid``, behind 95 um of wire in the slice) and up to 11.8 ps more
  hold slack at FF; paths into the slices agree within 5 ps (``make boundary-paths``). The
  level above should time paths out of the slices flat. Flat timing of that build passes by
  5.3 ps of setup at SS and 4.2 ps of hold at FF.
* The hand-off SPEF is the flow's own extraction. The sign-off command extracts its own, and
  the two differ by a few ps on a path.
