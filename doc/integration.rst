Integration notes
=================

The sparse FFN unit ``ffn_unit`` is a hard block of 473.904 x 321.840 um in ASAP7. It contains
four placed copies of the ``ffn_slice`` partition under a strip of top logic. It takes tokens
and weights on two 512-bit valid/ready streams, returns partial outputs on a third, and is
configured over a 32-bit AHB-Lite slave. The port list, formats and registers are in the
Interface specification. These notes give what the chip team needs to place, connect and
bring up the block.

Ports and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 18 36

   * - interface
     - clock
     - edge
     - external delay
     - notes
   * - ``tok_`` stream
     - ``clk``
     - north
     - 450 ps
     - input, registered at the pin
   * - ``wgt_`` stream
     - ``clk``
     - north
     - 500 ps
     - input, registered at the pin
   * - ``res_`` stream
     - ``clk``
     - north
     - 450 ps
     - output, driven from a register
   * - AHB-Lite and ``irq``
     - ``hclk``
     - west
     - 900 ps
     - single 32-bit accesses only
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     -
     - west
     -
     - ``hresetn`` asserted and released on an ``hclk`` edge
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk`` or ``hclk`` per chain
     - west
     -
     - 20 chains, shifted at 100 MHz

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, and the two are asynchronous. No port uses a
derived or divided clock. The south and east edges carry no signal pins.

Pin order
~~~~~~~~~

The three streams enter on the north edge in the adjacent router's order. From west to east,
each quarter q = 0 to 3 carries ``tok_data[128q+127:128q]``, then ``wgt_data[128q+127:128q]``,
then ``res_data[128q+127:128q]``, with bits ascending from west to east. The valid, ready,
last and ``wgt_addr`` pins stand between quarters 1 and 2. The router's channel has no room to
cross these buses, so the order must not be changed at the chip level. The LEF gives the exact
pin positions.

Bring-up sequence
-----------------

After power-up, software follows these steps:

#. Hold ``rst_n`` and ``hresetn`` low for at least their minimum lengths (Interface
   specification, section Resets).
#. Wait until the core is ready. An access ends with ERROR until then, so software can poll
   STATUS until it answers OKAY.
#. The unit starts in load mode with ``wgt_ready`` high. Send the weights on the ``wgt_``
   stream. A full load takes at least 1,152 ``clk`` cycles.
#. Write THRESHOLD, CAP, SCALE[0] to SCALE[31] and, if interrupts are used, IRQ_MASK.
#. Write CTRL.RUN = 1. ``tok_ready`` rises once the switch to run mode has taken effect.

A core reset alone keeps the SRAM contents but clears the registers and loses every token in
flight. Software repeats steps 2, 4 and 5, and can skip the weight load. The result stream may
end a token early at a core reset, so the consumer of the result stream must be reset with the
unit or drop the incomplete token. A fabric reset alone leaves the core running with its
registers. An access cut by it has either taken effect whole or not at all, so software repeats
it.

AHB-Lite timing
~~~~~~~~~~~~~~~

Every access crosses into the ``clk`` domain and back, so ``hreadyout`` stays low for about 6 to
10 ``hclk`` cycles per access. The 36 register writes of a bring-up therefore take under 1 us.
Status polling should allow for the same delay.

Hand-off views
--------------

``make`` builds the views below from the checkout and the installed tools. The ECO revisions
A and B keep the outline, pins and power grid of the base, so their LEF is the same.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - the block's layout with the four slices merged
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and the M7 supply straps
   * - Liberty
     - timing model of the routed block, one per sign-off corner
   * - netlist
     - Verilog of the top and of the slice, with scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - constraints for each mode, ``func`` and ``shift``

Power
-----

The block takes its supply from M7 straps over its whole area. Its static IR-drop limit of 3%
is split between its levels, 1.5% in the slices and 1.5% in the top, and is counted from the
M7 straps. The chip's grid must deliver the supply at those straps within its own budget. The
SRAMs account for 4 x 22 + 1 = 89 mW.

What is estimated
-----------------

The SRAMs are abstract views with a typical-only timing model. Sign-off derates them by 10%
at the slow and fast corners. Every timing, power and IR-drop figure that involves an SRAM is
therefore an estimate, and so are the macro areas on which the outline rests.

Status
------

The block is not signed off yet. The measured figures and the open items stand in the
project's README, in the table of targets against results.
