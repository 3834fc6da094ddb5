Top clock structure and result stage, second routed top
=======================================================

The first routed top (commit bb925a3) clocked its registers about 950 ps after the port, because
the tree builder balanced them to each slice pin plus the slice's 479 ps of insertion delay.
It missed setup by 123.4 ps on ``res_ready`` into the result stage's clock gate and needed
12,488 hold buffers at the clock tree stage.

Changes
-------

* Commit 1c9aed0 and later: the top's nine gates are copied per cluster of 12 registers, the
  slices are taken off ``clk`` before the tree is built, and they hang on a spine of BUFx16f
  stages along their pins, one stage above each pin and one midway, each pin with a tap of its
  own. The nearer slices are delayed to the last one, and the tree's root is delayed until the
  top's registers meet the slices' registers. Shared gate enables get a buffer tree.
* With the gate copied, the clock tree stage still read::

      res_ready -> u_result_stage/u_output_gate/u_icg_copy48/ENA   slack -140.0 ps

  because ``res_ready`` must reach 43 copies across the strip 450 ps into the cycle. The
  result stage now holds two entries and drives res_data through a select (commit 8cc8d8b,
  packed in 1717d2b), so ``res_ready`` reaches only the read pointer and flags.
* The top's macro grids' halo stops half a row inside the placement halo, and the M7 straps
  stand at 5.4 um (commit 8cc8d8b).

The slices' views are the fifth routed slice's (insertion 237 to 372 ps at SS). The clock tree
stage put the slice pins at 300 to 305 ps and the top's registers at 667 ps, with setup
+7.1 ps and hold +9.5 ps after repair. Global route read setup -4.1 ps (wgt_valid into the
weight loader's gate copies) with no overflow, so detailed routing started. It ended with 0
violations.

Sign-off's timing of routed.odb passed every slack item (setup +7.1 ps, hold +0.5 ps). The
ECO repair stage then reworked 413 nets and its detailed route stopped on DRT-1231, so the
stage is now skipped where sign-off's slack passes (commit 08a3acb), and the final stage ran on
routed.odb.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first routed top (bb925a3)
     - second routed top (08a3acb)
   * - setup at SS / TT / FF
     - -123.4 ps / not kept / not kept
     - +7.1 / +114.4 / +167.6 ps
   * - hold at SS / TT / FF
     - -16.6 / -16.3 / -17.5 ps
     - +4.5 / +1.9 / +0.5 ps
   * - mean register clock arrival at SS
     - about 950 ps
     - 617 ps
   * - port-register skew
     - passes
     - 43.6 ps
   * - clock slew at TT
     - 77.3 ps (8 pins)
     - 83.4 ps (9 pins)
   * - data slew pins over 320 ps at SS
     - 47
     - 65
   * - IR drop, top / both levels
     - VDD 2.09%, VSS 5.17% / VDD 2.96%
     - 1.42% / VDD 2.28%, VSS 2.25%
   * - routed cells / hold buffers
     - 53,664 / 13,046
     - 49,669 / 9,218
   * - power at SS (estimate)
     - 468.3 mW
     - 472.6 mW

The top figures come from runs of groups of checks (``--only``): every check but DRC, the RTL
bench, coverage, mutants, frozen, rebuilt, faults and record, in two runs. DRC was left out
while the slews fail. The data slew in u_activation and the clock slew on the predictor's
SRAM write-data registers are still open, and neither was diagnosed in this run.
