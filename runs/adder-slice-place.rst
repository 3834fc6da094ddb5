Adders in the slice synthesis
=============================

The worst path after the scan enable fix ran from ``u_down_lane/partial[192]`` through a
carry chain of sixteen MAJx2 cells into ``wdata_in[31]`` of a partial-output SRAM::

    u_down_lane/_18686_/Y (MAJx2_ASAP7_75t_L)        675.0
    u_output_banks/gen_set[1].gen_bank[3].u_regfile/u_macro/wdata_in[31]   974.0
                                                     -54.0   slack (VIOLATED)

The flow maps ``$lcu`` to a Kogge-Stone adder, but ``synth -run fine:`` then runs Yosys's own
generic ABC pass, which folded the prefix network back into a ripple chain before the Liberty
mapping. A Booth multiplier map (``-booth``) and a tighter ABC delay target (700 ps) changed
neither the netlist's worst path nor its slack. ``SYNTH_ARGS = -noabc`` skips the generic pass
and left the adders as prefix networks.

Unplaced timing of the synthesized netlist (ideal wires, same SDC):

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - worst slack (ps)
     - worst endpoint
   * - generic ABC pass
     - 29,897
     - -11.1
     - partial-output SRAM ``wdata_in[31]``
   * - ``-noabc``
     - 30,653
     - +27.5
     - partial-output SRAM ``wdata_in[22]``

After placement:

.. list-table::
   :header-rows: 1

   * - synthesis
     - WNS (ps)
     - TNS (ps)
     - endpoints before repair
     - cells placed
     - utilization
   * - generic ABC pass
     - -54.0
     - -826
     - 264
     - 32,845
     - 44.6%
   * - ``-noabc``
     - -14.4
     - -59
     - 237
     - 33,347
     - 44.9%

What limits timing now
----------------------

All remaining misses are in ``ffn_slice_down_lane``:

* ``u_down_lane/scale_a[4]`` to ``u_down_lane/column_sum[118]``, -14.4 ps. The product stage
  forms two signed 8 x 8 products and their sum in one cycle
  (``column_sum[i] <= weight_a * scale_a + weight_b * scale_b``).
* ``u_down_lane/column_sum[17]`` to ``wdata_in`` of the partial-output SRAMs, -5.2 ps and
  better. The 32-bit write-back add feeds the SRAM pins directly, and the fakeregfile asks for
  50 ps of setup.

Both are within the placement target, but the clock tree, hold buffers and routing will take
some of the margin. Registering the two products before their sum, or the write-back sum
before the SRAM, would remove them. This is an RTL change for the down lane.

The global placer ended with 2.6% of its tiles over its routing estimate (final weighted
congestion 1.31). To see whether that was real, we ran a global route of the placed database
once, in a scratch session outside the flow (M2 to M6, the platform's layer adjustment). It
needed 22 extra iterations and then ended with no overflow::

    Total          2716809        534991           19.69%             0 /  0 /  0

With global-route parasitics the same database gave WNS -40.9 ps and TNS -3,139 ps, so the
placement estimate is about 26 ps optimistic here.

Not checked: detailed routing, the clock tree, hold at FF, shift-mode timing in the flow, IR drop.
