Top placement on the slice's abstract
=====================================

These were the first runs of ``ffn_unit`` from synthesis to detailed placement, on the RTL as
it stood on the day. The four slices are hardened blocks, read from an abstract LEF and an SS
timing model written from the slice's placed database, which has no clock tree yet. The
predictor SRAM is typical-only and the slice's view is an abstract, so every figure here is an
estimate. All runs used 4 threads.

Synthesis gave 36,900 cells in the top's own logic and hierarchy, with 5,862 flops and 9 clock
gates after the scan swap. That is about twice the plan's 17,000 cells; the stream staging
(three 512-bit streams) and the activation's multipliers hold most of them.

Clock tree path in the slice view
---------------------------------

The first run put every path into a slice over a nanosecond behind, before any repair::

                        970.0 ^ u_slice0/clk (ffn_slice)
                     -1367.5 -397.5   macro clock tree delay
                      -529.7 -927.2   library setup time
                             -1233.2  slack (VIOLATED)

``write_timing_model`` records the latency from the slice's clock port to its registers as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (1,368 and 2,116 ps here). Without a
tree, that latency is the placement estimate of one unbuffered net to about 2,300 clock pins,
and an ideal edge at the port does not change it. The top's registers that face a slice are
balanced to the slice's insertion delay once both trees exist, so with ideal clocks the fair
view has no latency inside the slice. For the placement runs below we removed the two arcs from
a scratch copy of the view and kept every other arc.

.. list-table::
   :header-rows: 1

   * - slice view
     - ``u_slice0/drn_ready`` slack (ps)
     - worst path into a slice (ps)
   * - as written, with the clock tree path
     - -1,233.2
     - -1,233.2
   * - clock tree path removed
     - +134.3
     - +134.3

Both were read before setup repair. A view written after the slice's clock tree will carry the
real insertion delay, and the top's tree must then be balanced to it.

Placed results
--------------

The outline follows the slice: 4 slice widths, 3 channels of about 10.3 um, 6 um side margins,
10.8 um below the slices and 43 um above them for the strip and the north pins.

.. list-table::
   :header-rows: 1

   * - slice view
     - outline (um)
     - WNS (ps)
     - TNS (ps)
     - picker loop slack (ps)
     - top cells (um2)
     - top cells in their rows
   * - first slice outline, 107.082 x 255.690 um
     - 471.744 x 308.880
     - -31.3
     - -276
     - +181.1
     - 5,362
     - 25.1%
   * - current slice outline, 107.676 x 257.040 um
     - 473.904 x 311.040
     - -105.8
     - -2,154
     - +196.2
     - 5,390
     - 24.6%

No cell is SLVT. Hold at SS with ideal clocks was -7.4 ps. Stage times of the last run:
synthesis 1 min, floorplan, pins, taps and scan swap under 10 s each, power grid 46 s, global
placement 3.5 min, spare cells 5 s, repair and detailed placement 1.8 min.

What limits timing
------------------

Every failing endpoint is in ``ffn_activation``. The scale products are formed in one cycle,
a 24 x 8 multiply from ``scale_a`` or ``scale_b`` and the ReLU output into ``low_a``,
``high_a``, ``low_b`` and ``high_b``, about 26 cells deep::

    u_activation/scale_a[4]$_DFF_P_/CLK            0.0
    u_activation/_12844_/Y (XOR2x2_ASAP7_75t_L) 1041.9
    u_activation/low_a[29]$_DFF_P_/D               -100.0   slack (VIOLATED)

The same RTL gave -31 ps and -100 ps in two placements that differed only in the SRAM's
position, so the path has no margin either way. Splitting each product into registered halves,
or registering the ReLU output ahead of the multiply, would remove it. This is an RTL change.

The nearest paths that meet timing:

.. list-table::
   :header-rows: 1

   * - from, to
     - slack (ps)
     - what it is
   * - ``u_predictor`` to ``u_neuron_queue``
     - +1.4
     - list insertion of a finished score
   * - ``u_reset`` to ``u_slice2/rst_n``
     - +6.5
     - the synchronized reset across the die, through four buffers
   * - ``u_slice0`` to ``u_result_stage``
     - +6.6
     - ``drn_valid`` of slice 0 enables all 512 result bits
   * - ``res_ready`` to ``u_result_stage``
     - +8.3
     - the port's 450 ps budget, then the same enable tree

The picker loop (the paths among the registers of ``u_picker`` and ``u_neuron_queue``) ends
with 196 ps to spare, from ``u_picker/lane_wait`` through the queue shift into
``u_neuron_queue/entry[1]``. One more 2-bit bank compare and a mux level take well under that.

Spare cells
-----------

Two groups of 30 (NAND2, NOR2, INV, BUF, AND2, OR2, AOI21, XOR2, no flops) are created after
global placement at the centre of ``u_picker`` and of ``u_registers``, with their inputs on one
tie-low cell per group. All 62 instances are dont_touch and were legalized within a few um of
their anchors.

Not run or not checked
----------------------

* The clock tree, routing, hold at FF, shift-mode timing in the flow and IR drop.
* The views used here are scratch copies. The flow itself reads the slice's views as written,
  and will show the clock tree path above until the slice has a tree.
* The early sign-off run (lock, placement taps, exceptions, constrained) passed on the placed
  database with a configuration of our own. Its ``sdc`` check failed only on the slices'
  derate, because that configuration gave the same SS view for all three corners, which reads
  as a typical-only view.
