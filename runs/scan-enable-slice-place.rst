Scan enable in the slice placement
==================================

These were the first three runs of ``ffn_slice`` from synthesis to detailed placement, on the
RTL as it stood on the day (29,755 cells after synthesis, 2,290 flops, 12 clock gates). All
ran at 4 threads. The outline was 106.002 x 254.61 um throughout.

First run
---------

Setup closed to -52.6 ps, but the electrical report showed the scan enable unbuffered on all
2,290 SE pins::

    u_down_lane/partial[189]$_DFF_P_/SE   320.00 25052.64 -24732.64 (VIOLATED)

The functional SDC holds ``scan_en`` at 0 by case analysis, and ``repair_design`` skips a net
that is held constant. Sign-off reads each mode alone, so its shift mode would have met this
net with a 25 ns slew.

Second run
----------

We then released the case analysis in every flow stage. The net was buffered, but as a chain
of about twenty BUFx16f, and setup repair now timed the enable as a 1 GHz path from its 400 ps
input budget::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_drain/gen_entry[3].beat[44]$_DFF_P_
    [INFO RSZ-0094] Found 2100 endpoints with setup violations.

The enable is static in functional mode, so these paths do not exist in either sign-off mode,
and they took the repair effort away from the real ones.

Fix
---

The placement stage now frees the test ports (``flow_free_ports``) for ``repair_design`` only
and restores the functional case analysis before setup repair. The shift mode has 10 ns to
cross the enable's buffer chain.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - violating endpoints before repair
     - slew violations after placement
   * - first
     - -52.6
     - -866
     - 349
     - 2,303
   * - enable free
     - -131.7
     - -117,048
     - 2,100
     - 0
   * - freed for repair only
     - -54.0
     - -826
     - 264
     - 0

After the fix the worst path was the write-back add in the down lane, 32 bits from
``u_down_lane/partial`` into ``wdata_in`` of the partial-output SRAMs, which synthesis had
built as a ripple chain of MAJx2 cells (see Adders in the slice synthesis).

Not checked in these runs: hold with a clock tree (the hold figure is with ideal clocks),
routing, and the shift mode in the flow. The global placer's overflow of the second run was
not kept.
