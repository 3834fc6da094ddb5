Slice outline
=============

The first placements used a core of 106.002 x 254.61 um, derived from the first synthesis
(3,509 um2 of cells). Skipping Yosys's generic ABC pass (see Adders in the slice synthesis)
added about 95 um2 of cells, which put the projected utilization at 48.3% in that outline.
We derived the outline again from the synthesis that the flow now uses::

    outline: macros 7959 um2, cells 3603 um2, derived core 27283 um2 (106.6 x 256.0 um)
    outline: using 106.596 x 255.960 um

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 106.596 x 255.96 um (1,974 sites, 948 rows), 27,284 um2
   * - die
     - 107.676 x 257.04 um, a margin of 0.54 um on every side
   * - aspect ratio
     - 2.40, the plan's 257 / 107
   * - utilization at the 1.35 allowance
     - (7,959 + 1.35 x 3,603) / 27,284 = 47.0%
   * - utilization after placement
     - 44.4%, macros and taps included

The RTL changed again before this run (3,599 um2 after synthesis). The run gave:

.. list-table::
   :header-rows: 1

   * - outline
     - RTL
     - WNS (ps)
     - TNS (ps)
     - cells placed
     - utilization
   * - 106.002 x 254.61
     - earlier
     - -14.4
     - -59
     - 33,347
     - 44.9%
   * - 106.596 x 255.96
     - later
     - -19.4
     - -87
     - 32,687
     - 44.4%

The worst paths are still in ``ffn_slice_down_lane``, now from ``u_down_lane/scale_b[3]``,
which drives the multipliers of all eight columns, to ``u_down_lane/column_sum[14]``. Yosys
builds each column's sum of two products as a ``$macc`` cell, and its final adder came out as
a carry chain, as the MAJx2 cells at the end of the path show.

The outline will be fixed at RTL freeze from the synthesis of the frozen RTL. Not checked:
routing, clock tree, hold at FF, IR drop.
