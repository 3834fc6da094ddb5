Physical ECO A and B on the first routed top
============================================

We ran the physical ECO stage (commit 08a37fd and its successors on this branch) on a copy of
the first routed top, before the second routed top existed. That base predates the two-entry
result stage, so its revision's RTL was taken from git::

    make eco-a-gds eco-b-gds ECO_BASE=<copy of the first routed top> ECO_RTL_REVISION=8cc8d8b^ \
        SLICE_ABSTRACT_DIR=<the fifth routed slice's views>

The slice views are newer than the ones that base was routed with, and the SRAM views are
abstract, so every timing figure below is an estimate.

ECO A
-----

The cone script listed 51 gates for the eight changed picker registers and tail_shift, and no
new flop. The base drove head_shift and tail_shift from one buffer tree, and tail_shift, with
279 and 365 of the loads, took the trees over::

    eco_cones: u_picker/tail_shift[0]: 279 loads re-driven, 37 others on the placed tree of head_shift[0]
    eco_cones: u_picker/tail_shift[1]: 365 loads re-driven, 11 others on the placed tree of head_shift[1]
    eco a: 39 cells added, 12 spares used, 0 moved, 9 removed

The first two runs routed incrementally and stopped in the detailed router's third pass, each
after about 25 minutes, on a pin of an untouched flop about 70 um from the change::

    [ERROR DRT-1231] Pin u_predictor/g_code\[0\].stored\[205\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_activation/record\[0\]\[7\]$_DFFE_PP_/SI does not have access point

Rerouting the nets of every cell beside a new cell did not help, and a second detailed route
in the same session started from 14,591 violations. The stage now routes every signal net
again over the guides, clock nets keeping their wires, which the base's own route does
without that error. It ended clean after five passes (14,118, 1,415, 969, 29 and 0
violations) in 63 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - start database
     - ECO A
   * - setup WNS and TNS at SS, flow extraction (ps)
     - -117.0, -6,353
     - -118.4, -4,897
   * - hold WNS at SS and at FF (ps)
     - -47.8, -50.7
     - -48.8, -52.2
   * - hold TNS at FF (ps)
     - -14,174
     - -15,141
   * - cells (fill aside)
     - 133,160
     - 133,170
   * - detailed route violations
     -
     - 0
   * - supply shapes (VDD, VSS)
     - 42,306, 42,411
     - the same, shape for shape

Both columns come from the flow's final stage (top_final.tcl) on the same views. In both the
worst setup path runs from the AHB slave's held access address into the bridge's read data,
and the worst hold path ends in the result stage's skid registers. A moves both figures by
about a picosecond.

The sign-off command's logic checks on A gave::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 9 changes

with cells_added 39, cells_moved 0, cells_removed 9 and cells_resized 0. The ``rtl`` check
compares with build/eco_a/src, which carries today's result stage, and failed only there, as
expected for this base::

    FAIL  rtl          4 of 6 items passed
            fail registers: 1 of 5087 registers' next states differ from the RTL: u_result_stage.token_done
            note: every difference comes through those registers: ...

``make supply-compare-fails`` moved one VDD strap on M7 by one pitch in a copy, and the
comparison failed as it must::

    missing: VDD M7 STRIPE (470272, 7233) to (470816, 272121)
    added: VDD M7 STRIPE (464872, 7233) to (465416, 272121)
    FAIL supply wiring differs: 1 shapes missing, 1 added
    moved strap: caught

On the second routed top
------------------------

The cone script alone also ran on the second routed top (its synthesized netlist, final
netlist and database, with ECO_RTL_REVISION=1717d2b, the result stage that top was built
from). It gave the same 51 gates and found the same shared trees::

    eco_cones: u_picker/tail_shift[0]: 354 loads re-driven, 37 others on the placed tree of head_shift[0]
    eco_cones: u_picker/tail_shift[1]: 269 loads re-driven, 11 others on the placed tree of head_shift[1]

The layout stage was not run on it.

The sign-off command's timing of A (``make eco-a-timing``, parasitics and slack) failed on the
first routed top's own misses, which A neither causes nor mends::

    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.12415 ns (at least 0), res_ready to u_result_stage/u_output_gate/u_icg/ENA; 342 of 13577 endpoints miss
            fail hold/func/FF: -0.052237 ns (at least 0), u_slice1/drn_data[11] to u_result_stage/skid_data[139]$_DFF_P_/D; 808 of 13569 endpoints miss

The first routed top missed setup by 123.4 ps on the same path (runs/top-route.rst). Its hold
figure there (-17.5 ps) was taken with older slice views. The picker loop, timed by
scripts/target_picker_loop.tcl on the sign-off command's SS parasitics of A, closes::

    311 loop registers, 594 endpoints with a path from another, 0 with negative slack
    PASS picker loop setup slack 133.3 ps at SS with extracted parasitics (limit 0)

Not run on A
------------

The scan shift simulation of the new chain listing was not run on this base.

ECO B
-----

B started from A's result. The cone script listed 295 gates and the three new flops. Most of
the gates copy the predictor's score and CAP compares into the new ``cap_overflow`` register
and bit 3 of the register file's read multiplexer (68 of them synthesis buffers)::

    eco_cones: 1 changed and 3 new registers, 1 changed ports
    eco_cones: 295 gates and 3 flops to add, 2 pins to move
    eco b: 277 cells added, 21 spares used, 0 moved, 47 removed

The new flops joined ungated leaves of ``clk`` and chain 17, which grew from 2,004 to 2,007
flops (positions 1780, 1961 and 1974 of the traced listing). The detailed route took 83
minutes on 3 threads (14,156, 1,489, 876, 34, 8, 4, 4 and 0 violations), and the supply
wiring matched A's shape for shape. The flow's final stage read setup -121.9 ps at SS and
hold -52.5 ps at FF.

The logic checks failed::

    FAIL  structure    6 of 7 items passed
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_picker.eco_a_191_.A
    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 3 changes
            note: placement: frozen.except allows 47 changes
    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 6104 registers' next states differ from the synthesised netlist: u_picker.conflict_issue, u_picker.lone_issue

A had put its reset buffer on spare_registers_21, and B took that spare again, cutting A's net.
The stage counted every spare as free. It now takes only spares that are still dont_touch,
which a used spare no longer is. B has not been run again with that fix.
