Top clock leaves by span, gate copies in the tree builder, and the slice boundary margin
========================================================================================

The third routed top (flow at commit 01c8fab) kept two misses in sign-off's clocks check, clock
slew 68.5 ps at TT on ``u_predictor/data_word`` registers and port-register skew 63.0 ps at SS on
``u_result_stage/entry_data`` registers, and flat timing with the four slices missed by a few ps.
This run takes each at its cause. The machine had been replaced, so the base was first built
again from a clean clone of commit f1190e5 with ``make signoff`` (section Clean build below), and
the databases of that build were read for the causes.

Causes found
------------

We read the clean build's clock tree database (placement estimate), its routed database with
sign-off's SS parasitics of the routed stage, and its flat timing, in OpenROAD and sta sessions
of our own.

* **Gate copies on the macro tree.** The tree builder's log reads ``Clock net "clk" for macros
  has 448 sinks`` and ``Macro sinks will be clustered in groups of up to 4 and with maximum
  cluster diameter of 514.1 um``. The 448 sinks are the gate copies, which the builder treats
  as macros. One leaf, ``clknet_leaf_72_clk`` (BUFx8), drove copies at x = 297 to 311 um and one
  at 457 um; another spanned 342 to 449 um. On the placement estimate that leaf took 71.1 ps
  and handed on a 60.9 ps edge to the copies of the result stage's gates, whose registers were
  the latest port registers (706.6 ps against a mean of 685.5 ps). On the third top the same
  kind of leaf, ``clkbuf_leaf_90_clk``, took 126.6 ps at SS on sign-off's parasitics.
* **Register leaves along one row.** The registers under the predictor SRAM lie in a thin band,
  and the builder's leaves there ran 40 to 55 um along it (``clknet_leaf_124_clk_regs`` from
  x = 197 to 243 um). On sign-off's SS parasitics of the routed stage their clock pins read 74
  to 85 ps (``data_word``, ``code_word``, ``sram_wdata``, ``hid_data``), while the placement
  estimate had read 32 ps, so the balance step's slew-based split never saw them. Gate copies
  are clustered by count alone, and some spanned as far.
* **Sizing does not help an edge that comes from the input.** A first try sized up every
  clock driver whose clock pins read over 40 ps on the placement estimate. Leaves whose edge
  came from a slow input only got slower (``clknet_leaf_55_clk_regs`` 42.5 ps with BUFx8, 72.8
  ps with BUFx24), because the larger input loads the net above. That try was stopped.
* **Flat timing against the views.** Flat timing of the clean build read func setup -26.8 ps at
  SS from ``u_activation/act_end`` into ``u_slice3/u_drain/end_pending[0]``. The top on the
  views read +15.3 ps on the same path, with the same arrival at the slice's pin (1,263 ps).
  Flat timing takes the slice's own clock path to the register early by the 5% derate (322 ps
  from the pin); the view's setup arc implies 365 ps. The gap, 42.5 ps, is the slice's internal
  clock path without its on-chip variation, and it applies to every path into a slice register.

Changes
-------

* The tree builder clusters the gate copies in fours within 20 um (``-macro_clustering_size``
  and ``-macro_clustering_max_diameter``), the register leaves' diameter.
* Gate copies whose registers span more than 20 um (half perimeter) are cut in two before the
  tree is built, and register leaves likewise after it, before the balance step. The second
  half of each gets a copy of the driver, on the same inputs, so no stage is added
  (flow/scripts/top_clock_repair.tcl). A try at 30 um left a gate copy whose four registers
  spanned 28 um at 63.1 ps on the global routes, and a try that stopped at two registers left
  a BUFx8 driving two registers 50 um apart at 69.8 ps. Cutting again at global route, after
  hold repair, moved arrivals enough to leave setup at -37.4 ps and hold at -12.3 ps there, so
  the tree stage does all the cutting.
* The registers on port paths are balanced as a group of their own, to within 10 ps of the
  latest port leaf, as in the slice.
* At global route, after the other repairs, each clock driver whose clock pins read over 45 ps
  at SS is sized up one step at a time while that lowers the slew and leaves its own input
  edge no slower. Done before the repairs, it made repair_design stop with EST-0104.
* The flow's stages add 45 ps of setup uncertainty and 5 ps of hold uncertainty at the slices'
  clock pins (flow/scripts/top_load_corners.tcl). The SDC, the sign-off command and the hand-off
  views do not carry it.
* The routed-database repair aims at 10 ps of setup and hold slack on sign-off's parasitics
  (5 ps before), and runs whenever sign-off's timing of the routed database is under that.

Clean build
-----------

A clean clone of commit f1190e5 ran ``make signoff`` from an empty build folder at 8 threads.
The slice reached its views in 51 minutes and the top its GDS 2 hours 46 minutes after the
start; ECO A reached its final database 42 minutes later. ECO B was stopped in its detailed
route to free the cores for the run below, so the clean build's sign-off steps did not run.
The clean build's figures, from the flow's reports, the sign-off command's timing of the
routed stage and our own readings:

* Clock tree stage: setup +3.5 ps at SS, hold +12.9 ps at FF, the same as the third routed top's
  record. Global route: -3.3 ps and +2.4 ps. Sign-off's timing of the routed database: setup
  +12.9 ps at SS, hold -4.6 ps at FF on 3 endpoints, so the routed-database repair ran; the
  final database read +6.6 ps and +3.0 ps in the flow.
* Clock-pin slew on sign-off's SS parasitics of the routed stage: up to 85.5 ps
  (``u_predictor/sram_wdata``), 74 to 80 ps on ``data_word`` and ``code_word``.
* Flat timing with the four slices (``make flat-timing``): func setup -26.8 ps at SS
  (``u_activation/act_end`` into ``u_slice3/u_drain/end_pending[0]``), hold +1.4 ps at FF;
  shift hold 0.0 ps at FF; 0 unconstrained endpoints. The third top's record had read -3.9 ps
  on another path, so the clean build is not the same database as the third top, though its
  clock tree stage reads the same.

The run
-------

The fourth routed top (this commit's flow, 8 threads), from the clean build's placed
database:

* Clock tree stage: 26 gate copies and 141 register leaves cut by span; 307 of 755 leaves
  balanced as port leaves; leaf means 457.0 to 495.3 ps after 1,852 delay buffers (1,785 on the
  clean build). Setup -40.0 ps at SS (``wgt_addr[4]`` and ``tok_valid`` into the weight loader
  and ingress), hold -1.9 ps at FF; no path into a slice among the worst, with the 45 ps
  margin.
* Global route: setup -27.8 ps at SS, TNS -3.9 ns (``u_result_stage/read_entry`` to
  ``res_data`` outputs), hold +7.8 ps at FF, no overflow. One clock net read over 45 ps
  (``clknet_leaf_95_clk``, 54.2 ps with BUFx24). It went to detailed routing 8 ps outside
  the 20 ps rule, because the misses were on one register's output tree.
* Detailed route: 0 violations. Flow extraction: setup -6.4 ps at SS, hold +0.7 ps at FF.
* Sign-off's timing of the routed database: setup -8.1 ps at SS (13 ``res_data`` outputs and 2
  paths inside u_activation), hold +0.7 ps at FF. On its SS parasitics, register clock pins
  read at most 37.5 ps (85.5 ps on the clean build) and clock-gate pins at most 56.7 ps. The
  registers on port paths spread from -39.1 to +63.1 ps around their mean: the late ones
  behind ``clkbuf_leaf_98_clk``, a BUFx8 of 59.4 ps on a 37 um net under the predictor SRAM,
  and two delay buffers that the balance step had put ahead of their gate copy on the
  placement estimate.
* Routed-database repair: it first sizes up the slow leaf buffers on late port registers'
  clock paths (3 leaves), then passes by the delay buffer nearest the register in the chains
  ahead of those still late (2 buffers; their loads move to the buffer's input net and the
  buffer's output is left unconnected). On sign-off's SS parasitics the port registers then
  spread from -38.9 to +36.0 ps around their mean. Then it repairs setup and hold. The way
  there, each try of this stage in turn:

  - setup repair stopped with RSZ-0074 on ``u_result_stage/place11576`` after a buffer
    removal; buffer removal is now skipped in that repair;
  - a full global route ahead of the repair, and then taking the delay buffers out
    (remove_buffers, or the database's own removal), each left the detailed router stopping
    on DRT-0106 at a hold buffer that the repair made afterwards (``hold28416/QN``); with no
    buffer taken out, the router went past it;
  - sizing the delay buffers up to BUFx8 made the late registers later (+53.2 to +59.9 ps),
    since the larger input loads the stage before;
  - leaving the passed-by buffers' outputs on their old nets stopped the router on DRT-0222
    (a driven pin that no guide reaches).

  - with all of the above, the stage routed to 1 violation (an M1 short beside
    ``clkbuf_leaf_99_clk``) and stopped on DPL-0033: the repair locks every cell placed before
    it, so the leaf buffers sized up to BUFx16f stayed on a tap cell and a hold buffer. The
    clock step now leaves the cells that it sizes free to move (commit c55de6b).

  Sizing the leaves alone gave +53.2 ps, about the limit. With c55de6b the stage sized 3
  leaves, passed by 2 delay buffers, repaired setup by sizing and swaps, added 24 hold buffers,
  and its detailed route over every signal net ended with 0 violations (14 threads). The final
  stage and GDS followed.

Results
-------

The fourth top's final database was judged by the sign-off command with ``--only parasitics,
slack,clocks,electrical,equiv,rtl,structure,lvs,ir,routing,placement,size`` (no DRC, no
benches; build/signoff/ffn_unit_top4), and by ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - figure
     - third routed top (01c8fab), whole run
     - clean build of f1190e5
     - fourth routed top (c55de6b), run with --only
   * - clocks check
     - open
     - open on its ECO A (76.6 ps slew at TT, 71.3 ps port skew at SS)
     - passes (16 of 16 items; the 17th asks to remove the stale pending row)
   * - clock slew at TT
     - 68.5 ps
     - 76.6 ps (ECO A)
     - 27.5 ps
   * - port-register skew at SS / TT / FF
     - 63.0 ps at SS
     - 71.3 ps at SS (ECO A)
     - 32.9 / 26.3 / 22.0 ps, 0 of 2,102 over
   * - mean clock arrival at the registers at SS
     - 622 ps
     - not read
     - 620.3 ps
   * - setup at SS / TT / FF
     - +4.5 / +119.4 / +172.4 ps
     - +12.9 ps at SS (routed stage)
     - -2.5 / +129.0 / +187.3 ps (one output, ``res_data[276]``)
   * - hold at SS / TT / FF
     - +5.1 / +5.9 / +2.1 ps
     - -4.6 ps at FF (routed stage)
     - +11.7 / +8.8 / +2.8 ps
   * - static IR drop
     - 1.42%
     - not run
     - 0.72% (4.5 mV)
   * - LVS, equiv, rtl, structure, electrical, routing
     - pass
     - equiv, rtl, structure pass on ECO A
     - pass
   * - flat timing, func setup at SS
     - -3.9 ps
     - -26.8 ps (into ``u_slice3``)
     - -15.3 ps, TNS -66.8 ps (``u_slice0`` drain's ``drn_valid`` into a result-stage gate
       copy's enable)
   * - flat timing, hold at FF (func, shift)
     - -1.0, -2.9 ps
     - +1.4, 0.0 ps
     - +4.5, +1.4 ps

Both clock misses are cured at their causes: the gate copies' leaves and the long register
leaves under the predictor SRAM. The paths into the slices now pass flat. What is left:

* Setup at SS misses by 2.5 ps on one output, ``res_data[276]`` from ``u_result_stage/read_entry``,
  whose fan-out tree feeds all 512 result outputs; the routed repair, which sizes and swaps
  only, left it there. It is in signoff/pending under ``ffn_unit:slack``.
* Flat timing misses by 15.3 ps at SS from the slices' ``drn_valid`` outputs into the result
  stage's gate copies, which are clocked ahead of their registers. This path was not compared
  with the top on the views. By reasoning, a slice's clock-to-output arc carries its own clock
  path without on-chip variation as its setup arcs do, so the views would read it more kindly
  than flat timing; the flow's margin covers only paths into the slices. It is in
  signoff/pending under ``flat_timing``.
* DRC, power, the benches and the rest of a whole sign-off run have not run on the fourth top,
  and the combined IR drop of both levels was not measured (the slice's sign-off output was not
  rebuilt on this machine).

scripts/check_targets.py on the fourth top (``--only picker_loop channels slvt_top``, reading
the sign-off run above): picker loop +152.1 ps at SS (third top +134.2 ps), widest channel
10.8 um, SLVT 0 of 54,125 cells; all pass. ``make scan-shift`` on the fourth top: 20 chains, 18,847 flops, 0 mismatches, pass.
``make cell-breakdown``: 54,125 routed cells (third top 53,783), of which 11,746 hold buffers
(11,726), 5,158 repair buffers, 1,672 port buffers, 474 clock gates (448 copies and 26 more cut
by span), 516 tree and root clock buffers and 1,883 balance-step buffers.
