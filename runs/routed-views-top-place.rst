Top placement on the routed slice's views
=========================================

The top had only been placed on views of the placed slice. Those views carry the slice's
unbuffered clock net as 1.4 to 2.1 ns of latency, so every path into or out of a slice read
over a nanosecond short. The run on the views as written gave::

    wns -1181.3 ps, tns -731475.3 ps, hold wns -1282.1 ps, utilization 80.1%, cells 39219

with ``u_result_stage/drn_ready`` and ``u_reset/core_reset_n`` into ``u_slice3`` as the
worst paths. These figures say nothing about the design.

We placed the top again on the views of the routed slice (first routed run), written one
corner per session after the clock tree, with the activation's scale product already split
into nibble products. The worst paths are now inside the top::

    outline 473.904 x 311.040 um, wns -20.2 ps, tns -32.1 ps, picker loop slack 180.1 ps
    Startpoint: u_activation/scale_b[7]    Endpoint: u_activation/product_b[1][27]   -20.2

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - picker loop (ps)
   * - before the activation split, scratch view without the clock arcs
     - -105.8
     - -2,154
     - +196.2
   * - placed slice's views as written
     - -1,181.3
     - -731,475
     - not read
   * - routed slice's views
     - -20.2
     - -32
     - +180.1

The three failing endpoints all start at one ``scale_b`` bit, which fans out to every nibble
product. A copy of the scale register per product would remove the fan-out. The SRAM views are
abstract and typical-only, so these figures are estimates. Clock tree and routing of the top
were not run.
