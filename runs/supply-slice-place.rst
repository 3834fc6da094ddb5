Supply pins of repair buffers
=============================

When we added a supply check to the floorplan check, the placed slice failed it::

    MISS supply pins of every instance connected: 5097 u_down_lane/place9747 u_down_lane/place9746 ...

The power grid stage connects VDD and VSS of every instance that exists at that point, and
the scan stage connects its new flops again. The buffers that timing-driven global placement
keeps and those from ``repair_design`` and ``repair_timing`` came later and had no supply
nets. Sign-off's grid check and CI would both have stopped on them.

The global placement and placement stages now end with ``global_connect``. The rerun gave the
same placement and timing, since the change touches only supply nets.

.. list-table::
   :header-rows: 1

   * - database
     - instances with a supply pin unconnected, before
     - after
   * - after global placement
     - 4,914
     - 0
   * - after placement
     - 5,097
     - 0

A global route of the same placement in a scratch session, outside the flow, ended with no
overflow (19.4% of the M2 to M6 resources used). With its parasitics the worst setup slack is
-46.6 ps and the TNS -7,601 ps, against -15.8 ps and -111 ps with placement parasitics.

Not checked: whether the grid reaches every connected pin in metal (the router and sign-off's
grid check do that later).
