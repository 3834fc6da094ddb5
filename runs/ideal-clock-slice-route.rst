Ideal clocks after the slice clock tree
=======================================

This was the first run of ``ffn_slice`` from the placed database through scan stitching, the
clock tree, global and detailed routing, fill and GDS, on the RTL with the pipelined down
lane (3,074 scan flops, 14 clock gates). Global routing needed 17 extra iterations and then
ended with no overflow. Detailed routing converged in four iterations (8,584, 993, 10 and 0
violations) and took 18 minutes at 8 threads. The flow's own report of the final database,
with extracted parasitics, read the slice as met::

    final slow: setup wns 20.9 ps, tns 0.0 ps, hold wns 14.0 ps, tns 0.0 ps
    final fast: setup wns 224.1 ps, tns 0.0 ps, hold wns 3.7 ps, tns 0.0 ps

Sign-off did not::

    fail setup/func/SS: -0.052907 ns (at least 0), drn_ready to u_drain/drn_data[97]$_DFF_P_/D; 230 of 7534 endpoints miss
    fail hold/func/FF: -0.037462 ns (at least 0), act_valid to u_down_lane/busy$_SDFF_PN0_/D; 119 of 7534 endpoints miss
    fail port_buffers: 32 ports meet logic with no buffer or pad between: act_end, act_neuron_a[0], ...

Cause
-----

The stages after the clock tree load the design through a common script that read the SDC
before ``::clock_tree_built`` was set, so the global route repair, the router and the final
report all timed ideal clocks. The clock tree stage itself had read the SDC again with
propagated clocks and ended at -75.0 ps. With ideal clocks the global route stage saw only
33 setup endpoints and 14 hold endpoints to repair, and it never saw the port hold paths that
sign-off found. Those start at the registers' mean clock arrival and end at flops whose clock
arrives up to 80 ps later.

Inputs that reach logic without a buffer fail sign-off's electrical check. ``repair_design``
buffers only the ports that break a slew or capacitance limit.

Fix
---

* The common load script now sets ``::clock_tree_built`` to 1 unless a stage clears it, and
  only the clock tree stage does.
* The clock tree stage runs ``buffer_ports -inputs`` before ``repair_design``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS FF (ps)
     - clocks as timed
   * - clock tree, repaired
     - -75.0
     - -4,415
     - +6.7
     - propagated
   * - global route, repaired
     - +8.8
     - 0
     - +10.1
     - ideal
   * - final, flow's report
     - +20.9
     - 0
     - +3.7
     - ideal
   * - sign-off
     - -52.9
     - -2,903 (230 endpoints)
     - -37.5
     - propagated

The same sign-off run also failed on the clock tree, the static drop and a missing record row,
which the second run did not clear (see Routed slice).
