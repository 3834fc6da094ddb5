Top slews, constant nets and slice input edges, third routed top
================================================================

The second routed top (flow at commit 08a3acb) passed sign-off's setup and hold, but kept
65 pins over the 320 ps data slew limit at SS and 9 clock pins over the 60 ps clock slew limit
at TT, and flat timing with the four slices read setup -11.1 ps at SS and hold -2.5 ps at FF.
This run takes each of those at its cause.

Causes found
------------

We read the second top's global-route database in OpenROAD sessions of our own:

* The worst pin, ``u_activation/_17737_/Y`` at 603 ps, is a BUFx2 whose input is a tie cell:
  ``act_value_a[7]`` and ``act_value_b[7]`` are the sign bits of activations that are never
  negative, and synthesis drove each through one buffer along the 350 um row of slice pins.
  repair_design leaves a constant net alone, so no run of it changed the slew.
* The other slews sit on nets that broadcast to the four slices. Without a wire length limit,
  repair_design found 18 of them and inserted 3 buffers. With ``-max_wire_length`` it split
  them and left only the two constant nets.
* Sign-off's extraction read these slews about a quarter above the flow's global-route
  estimate (471 against 603 ps, 334 against 411 ps).
* At the slice pins themselves no check limits the edge: write_timing_model gives the view's
  input pins no max_transition. In the flow's global-route estimate of the routed database, about 820
  of the 1,304 data inputs took edges above 100 ps, and two above 1 ns. The flat miss of -11.1 ps ran from the core reset into ``u_slice3`` behind a
  158 ps edge at the slice pin, where the view, written for a sharp edge, had passed it.
* The clock slew of 83.4 ps came from one leaf that the tree builder had drawn over two groups
  of registers 40 um apart (``clknet_leaf_120_clk_regs``), at a cluster diameter of 30 um.

Changes
-------

* Commit f5e2e69: after global placement, each buffer behind a tie cell that drives no port is
  removed and repair_tie_fanout gives each load a tie of its own (2 buffers removed, 12 ties
  made). repair_design at the clock tree and global route stages splits wires and aims 25%
  under each limit. The slice views give every data input a 120 ps edge limit, so that repair
  and sign-off's electrical check both see the slice pins. The leaf cluster diameter is 20 um,
  and the hold margin 15 ps (the flow's global-route estimate was about 10 ps kinder at FF than
  its routed extraction on the second top).
* A first try at this run was stopped at global route: setup -31.5 ps at SS on ``wgt_valid``
  into the weight loader's gate copies, behind a 47 ps hold buffer on the input's shared net
  and a 68 ps split buffer, and a 236 um net to two slice pins at 650 ps after setup repair
  had taken buffers out.
* Commit 90cdb2a: hold repair leaves the nets of inputs that reach a clock gate's enable alone
  (``wgt_valid`` only), slew is repaired once more after setup repair at global route, and
  wires are split at 180 um, the length below which the resizer warns that it adds delay.
* Commits 09a4e01 and 01c8fab: the routed-database repair stage routes every signal net again
  over its guides, as the physical ECO stage does, and repairs setup by sizing and swaps only,
  since its rebuffering stopped on RSZ-0074.

The run
-------

The clock tree stage read setup +3.5 ps at SS and hold +12.9 ps at FF. Global route read setup
-29.7 ps on a single endpoint (``u_result_stage/drn_ready`` into ``u_slice3``, 276 um from
the register) with no slew violation, and the detailed route ended with 0 violations.
Sign-off's timing of routed.odb then failed on 5 setup endpoints (-6.9 ps, ``tok_valid`` into
the ingress registers), one output (-1.6 ps) and one hold endpoint (-2.5 ps at FF), so the
repair stage ran. It made 63 threshold swaps, one upsize and 9 pin swaps, and 8 hold buffers,
and its detailed route over every signal net ended with 0 violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second routed top (08a3acb)
     - third routed top (01c8fab)
   * - sign-off verdict
     - FAIL (partial runs, no DRC)
     - OPEN, whole run: 28 checks pass, clocks open
   * - setup at SS / TT / FF
     - +7.1 / +114.4 / +167.6 ps
     - +4.5 / +119.4 / +172.4 ps
   * - hold at SS / TT / FF
     - +4.5 / +1.9 / +0.5 ps
     - +5.1 / +5.9 / +2.1 ps
   * - data slew over the limit
     - 65 pins at SS, worst 603 ps
     - 0 pins; slice data inputs within 120 ps
   * - clock slew at TT
     - 83.4 ps, 9 pins
     - 68.5 ps, 12 pins
   * - port-register skew at SS
     - 43.6 ps
     - 63.0 ps, 40 of 2,102 registers over
   * - mean register clock arrival at SS
     - 617 ps
     - 622 ps
   * - DRC, LVS
     - LVS pass, DRC not run
     - both pass (DRC 2,727 s)
   * - IR drop
     - 1.42%
     - 1.42% (VDD 8.96 mV)
   * - power (estimate)
     - 472.6 mW
     - 473.1 mW
   * - routed cells
     - 49,669
     - 53,783
   * - flat timing, func setup at SS
     - -11.1 ps
     - -3.9 ps
   * - flat timing, hold at FF (func, shift)
     - -0.6, -2.5 ps
     - -1.0, -2.9 ps

The third top's column comes from one whole run of the sign-off command (``signoff run
signoff/ffn_unit.toml --record``), whose figures are in runs/signoff.csv.

The clock slew fell from 83.4 to 68.5 ps but still misses the 60 ps limit, now on
``u_predictor/data_word`` registers. The port-register skew, which passed at 43.6 ps, now
misses: 63.0 ps at SS on ``u_result_stage/entry_data`` registers (40 of 2,102 over). The
smaller leaf clusters changed the tree under the result stage's gate copies. On the latest of
those registers, read with sign-off's SS parasitics, the leaf buffer ``clkbuf_leaf_90_clk`` (a
BUFx8 that drives gate copies' clock pins) takes 126.6 ps, against 32 to 56 ps for each stage
of the tree above it, and two balance buffers follow it. The same leaf net read 91 ps of slew at
SS in the flow on the second top. A stronger or less loaded leaf in front of the gate copies is
the next step for both figures; it was not tried in this run. Both stay in signoff/pending under ``ffn_unit:clocks``.

Flat timing with the four slices (``make flat-timing``, flow extraction) improved but still
misses: func setup -3.9 ps at SS (``u_result_stage/drn_ready`` into ``u_slice3/u_drain``),
hold -1.0 ps at FF in func and -2.9 ps at FF in shift (``res_ready`` into
``u_result_stage/token_done``), with 0 unconstrained endpoints in both modes. The scan shift
passes: 20 chains, 18,847 flops, 0 mismatches.

``make cell-breakdown`` counts 53,783 routed cells (second top 49,669): 11,726 hold buffers
(9,218) and 5,104 repair buffers. The added hold buffers follow from the 15 ps margin.
