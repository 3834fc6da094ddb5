Setup margin in the slice placement
===================================

A global route of the placed slice, run once in a scratch session outside the flow, ended
with no overflow but read the timing much worse than the placement estimate::

    placement parasitics        wns -15.8 ps   tns -111.4 ps
    global-route parasitics     wns -46.6 ps   tns -7,601 ps

Setup repair had stopped at zero slack by the optimistic estimate, so hundreds of endpoints
sat just below zero once the wires were routed. The placement stage now asks
``repair_timing`` for 30 ps of margin (``-setup_margin 30``), about the gap seen on the
worst path.

.. list-table::
   :header-rows: 1

   * - repair target
     - WNS placed (ps)
     - TNS placed (ps)
     - WNS routed globally (ps)
     - TNS routed globally (ps)
     - cells
   * - zero slack
     - -15.8
     - -111
     - -46.6
     - -7,601
     - 32,791
   * - 30 ps margin
     - -11.9
     - -22
     - -37.8
     - -423
     - 32,851

Both rows come from the same global placement. The worst path is unchanged, from
``u_down_lane/scale_b`` through one column's two products and their sum into
``u_down_lane/column_sum``, and it needs an RTL change to close with margin for the clock
tree.

Not checked: detailed routing, the clock tree, hold at FF. The global route is not part of
the flow yet.
