Fourth routed top: slice launch margin and capture clock delay
==============================================================

The fourth routed top (flow at commit c55de6b, record clock-span-top-route.rst) missed sign-off
setup by 2.5 ps at SS on one output and flat timing by 15.3 ps. This record covers the two
stages that run after its detailed route: the routed repair (15_eco, flow/ffn_unit/eco.tcl) and
a new capture clock delay stage (16_skew, flow/scripts/top_skew.tcl). Both start from the same
routed database (build/ffn_unit/routed.odb of the fourth top), so the stages before them were not
run again. Every figure rests on the abstract, typical-only SRAM views and is an estimate.

Diagnosis
---------

* Flat timing's miss, ``u_slice0`` ``drn_valid`` into the enable of result-stage gate copy
  ``g_entry[1]`` copy14: on the views, the flow's own timing of the final database with
  sign-off's SS parasitics read +39.0 ps on that path; flat timing read -15.3 ps. The view's arc
  from ``clk`` to ``drn_valid`` is 631.1 ps with the 5% late derate, and the flat path reaches the
  first top buffer (``u_result_stage/wire16087``) 51.7 ps later than the view does. The flow's
  45 ps margin at the slices' clock pins covers only paths into the slices. A late cell derate of
  1.14 on the slice instances, in place of 1.05, reads -15.1 ps on that path on the views.
* The output miss, ``res_data[276]`` from ``u_result_stage/read_entry``: the routed repair ended
  at +10.4 ps setup (margin 10 ps) on the routed parasitics, and the detailed route of every
  signal net after it cost 12.9 ps.

Routed repair (commit 3396830)
------------------------------

Setup margin 20 ps, the slice late derate 1.14 while it repairs, sizing and threshold swaps as
before. The first try stopped at the check after fill with DPL-0033: the repair sized 27 cells
up, and since every placed cell is locked through legalization they overlapped their
neighbours (8 shorts on M1 that the detailed router did not clear in 64 passes). Resized cells
are now left free for legalization (160 cells, largest move 5.3 um).

Repair on the routed parasitics: 204 endpoints under the margin, WNS from -27.2 to +15.4 ps,
168 cells resized (27 up, 141 threshold swaps), 43 pin swaps, 24 hold buffers; 414 nets rerouted,
router 0 violations.

Sign-off timing of the result (``--only parasitics,slack,clocks``): setup -5.1 ps at SS on one
register path in u_activation, ``scale_b[6]`` to ``product_b[1][27]``, the path that the repair
had read at +15.4 ps; hold +2.7 ps at FF; output ``res_data[276]`` passes. Flat timing: the
``drn_valid`` paths pass; func setup -5.1 ps on the same u_activation path. The start register
drives a 72 um net (``place10931`` at x = 91 um, ``place10930`` at 163 um), and the capture
register's gate copy (``u_icg_copy56_span12``) is clocked 117 ps before the launch register.

Capture clock delay (commit bbb0f40, flow/scripts/top_skew.tcl)
---------------------------------------------------------------

Sizing had run out on that path, and the routed repair routes every signal net again, which
moves such a path by up to 20 ps. The new stage reads sign-off's parasitics of the repaired
database (``signoff run --only parasitics,slack -D stage=15_eco``), and gives each register
under 10 ps of setup slack a BUFx2 on its own clock pin, where hold keeps at least 5 ps at SS and
FF with the test ports free (taking 25 ps and 12 ps for the buffer) and the paths that the
register launches keep 20 ps. Only the changed nets are routed again.

.. list-table::
   :header-rows: 1

   * - register
     - setup before
     - hold before, SS / FF
     - buffer delay at SS
     - setup after, estimate
     - hold after, SS / FF
   * - ``u_activation/product_b[1][27]``
     - -5.1 ps
     - +51.8 / +22.2 ps
     - 21.3 ps
     - +9.2 ps
     - +36.7 / +12.7 ps
   * - ``u_activation/product_b[1][28]``
     - +5.4 ps
     - +47.5 / +19.9 ps
     - 21.3 ps
     - +20.0 ps
     - +48.3 / +18.7 ps
   * - ``u_activation/product_b[1][23]``
     - +9.4 ps
     - +45.1 / +18.0 ps
     - 23.2 ps
     - +25.4 ps
     - +28.6 / +8.0 ps

Three buffers, five nets routed again; the incremental detailed route ended with 0 violations.

Results on the final database
-----------------------------

Sign-off command, ``--only parasitics,slack,clocks,electrical,lvs,routing`` (output
build/signoff/ffn_unit_top6q): parasitics, electrical, lvs, routing and clocks pass; every slack
item passes, and the run's only failure was the then stale pending row for slack, since removed.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth top, first routed repair (c55de6b)
     - after the repair at 3396830
     - after the capture clock delay
   * - setup at SS / TT / FF
     - -2.5 / +129.0 / +187.3 ps
     - -5.1 ps at SS
     - +11.0 / +129.9 / +187.4 ps
   * - hold at SS / TT / FF (func)
     - +11.7 / +8.8 / +2.8 ps
     - +2.7 ps at FF
     - +12.2 / +9.8 / +4.0 ps
   * - flat timing, func setup at SS
     - -15.3 ps, TNS -66.8 ps
     - -5.1 ps, TNS -5.1 ps
     - +0.6 ps (``drn_valid`` into gate copy 14)
   * - flat timing, hold at FF (func, shift)
     - +4.5, +1.4 ps
     - +4.5, +1.5 ps
     - +4.5, +2.7 ps
   * - flat timing, unconstrained endpoints
     - 0
     - 0
     - 0

``make flat-timing`` passes in both modes for the first time at the top. The slice late derate
of 1.14 was fitted on one path, so the margin that it leaves on other slice outputs is not known;
flat timing, which times every path, is the check that covers them. The ``drn_valid`` path
passes flat timing by 0.6 ps only.

Whole sign-off run of this database with ``--record`` (build/signoff/ffn_unit, -j 10, 53 min):
28 checks pass, among them drc (3 of 3, 2,485 s), lvs, slack (36 of 36), clocks, ir, power,
bench, gatesim (22 of 22) and mutants; ``levels`` fails: "ffn_slice: no run of its own has
judged this GDS". The machine had been replaced and the slice's whole run was not repeated on
it, so the top cannot count the slice's run; its recorded power_mw, 15.6 mW, therefore leaves
out the four slices (the third top's run read 473.1 mW with them). ``make scan-shift-top``: 20
chains, 18,847 flops, pass. ``make cell-breakdown``: 54,128 routed cells, 11,746 hold buffers
(after the breakdown learned the ``clock_skew_`` buffers, on which it had failed as
unclassified). Not run on this database: targets and the combined IR drop.

After that run, the slice's whole sign-off run was repeated on this machine (build/signoff/
ffn_slice): SIGNOFF PASS, its record check 17 of 17 (the figures of commit 298cedf). The top's
``levels`` check, run alone with ``--only levels``, then passes.

Whole run repeated
------------------

The top's whole run was then repeated on the same database with the slice's run in place
(``signoff run signoff/ffn_unit.toml --out build/signoff/ffn_unit -j 8 --record``, 50 min,
DRC 3,017 s; figures committed at 1762210)::

    SIGNOFF PASS ffn_unit-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of its report:

- slack: setup +11.0 / +129.9 / +187.4 ps at SS / TT / FF (func; SS: u_activation
  scale_b[6] to product_b[1][27]; TT and FF: wgt_valid into gate copy 53's enable); hold
  +12.2 / +9.8 / +4.0 ps (FF: result_stage entry_data[643] into a scan input); output setup
  +37.9 ps at SS; shift mode hold +4.0 ps at FF.
- clocks: port-register skew 32.3 / 25.7 / 21.5 ps at SS / TT / FF (mean arrival 619.1 /
  468.2 / 380.8 ps, 0 of 2,102 port registers over); clock slew 27.5 ps at TT.
- ir: VDD 1.42% (8.96 mV at u_slice0), VSS 1.42% (8.93 mV at u_slice1).
- power: 473.8 mW at SS on the workload, with the four slices (estimate: abstract SRAM views).
- drc: 258 rules, 0 markers; routing: 0 violations, 0 opens of 55,961 nets; lvs 7 of 7.

``make targets`` on this database (and the slice's): 7 of 7 pass, the combined IR drop VDD
2.28% and VSS 2.25% (limit 3%), the picker loop +163.0 ps at SS on the flow's extraction.
The routed repair's gate (``TOP_ECO_GATE_PS``) reads sign-off's slack on the views alone, so a top
whose routed stage passes there but misses flat timing would skip the repair; here it ran,
since sign-off's slack of the routed stage failed.
