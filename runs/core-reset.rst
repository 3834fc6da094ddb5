Core reset: streams at the third edge, weight beats written whole
=================================================================

A core reset let all three streams transfer at the fourth ``clk`` edge after ``rst_n`` fell,
dropped up/down beats taken at the third and fourth edge, and cut a predictor beat's eight-row
write wherever it stood. Flat timing read the flow's own extraction, one file for every corner.
This record covers the RTL change, the bench test that shows the faults, flat timing on the
sign-off runs' parasitics, and the build of every level on the changed RTL. The SRAM views are
abstract and typical-only, so every timing, power and IR figure below is an estimate.

Cause and change
----------------

``core_reset_n`` is the register behind the two-flop synchronizer, low after the third edge, so
every synchronous reset acts at the fourth. ``tok_ready``, ``wgt_ready`` and ``res_valid`` were
cleared by it and fell one edge late. The weight write path was cleared by the same reset: a
beat taken at edge 3 sat in ``wld_valid`` and was dropped by the slices' ``load_ce`` at edge 4,
one taken at edge 4 by ``wld_valid`` itself, and the predictor's ``row_write``, ``row_index``,
``sram_ce`` and ``sram_we`` stopped a row sequence at edge 4.

Commit f1909dc clears the three handshake registers from the reset register's input
(``stream_reset_n``), so the third edge is the last that transfers. The write path takes a load
reset (``load_reset_n``) that follows ``core_reset_n`` after ten edges of it and rises with it.
A predictor beat taken at the third edge writes its eighth row at the twelfth, and the load
reset acts from the fourteenth, so with the minimum reset of 16 cycles it still acts on six
edges. The slices' ``load_ce`` has no reset and follows ``wld_valid``.

Bench
-----

The bench's reset edge checks (commit 730da2f, run inside ``core_reset`` since a83d334, because
revision B's bench already has the sign-off command's limit of twelve runs) cut each stream
with a transfer due, and offer one up/down and one predictor beat for a single cycle at every
edge from ten before the fall to the fourth after it, one reset each (28 resets). Probe tokens
after the clearing show which words and which of the eight predictor rows are new. The bench's
own quiet check now starts after edge 3.

On the RTL before f1909dc the checks gave 19 failures, among them:

::

    BENCH FAIL reset_edges: weight stream in load mode with the weights loaded: wgt_ready high in the cycle after edge 3 of a core reset, so the weight stream transfers at edge 4
    BENCH FAIL reset_edges: predictor beat 13 taken 5 edges before the fall of rst_n is written in part: rows 01111111 (row 7 first) are new
    BENCH FAIL reset_edges: up/down beat 16 (neuron 0 word 0) taken at edge 3 after the fall of rst_n is lost: the probe reads the old weights

and the quiet check from edge 3 also failed the ``core_reset`` and both ``both_resets`` runs.
On f1909dc every run passes on the base (11 runs) and on B (12), and a beat taken at edge 3 is
written whole:

::

    INFO predictor beat 12 offered at edge 3 after the fall of rst_n: taken, written whole
    INFO up/down beat 48 (neuron 1 word 0) offered at edge 4 after the fall of rst_n: not taken, not written

The top's mutants (``--only lock,design,bench,coverage,mutants``) pass on a83d334.

Flat timing on the sign-off runs' parasitics
--------------------------------------------

``make flat-timing`` and ``make boundary-paths`` read each level's OpenRCX SPEF from the flow,
one file for every corner. Since commit a965b8a they read the parasitics of each level's
sign-off run, a file a corner, each slice's under its instance path. One sta session in which
corners were read apart gave wrong figures on the slice built here:

.. list-table::
   :header-rows: 1

   * - reads
     - corners in the session
     - hold at FF (ps)
     - setup at SS (ps)
   * - ``read_spef -corner``
     - FF
     - -31.3
     - not timed
   * - ``read_spef -name -corner``
     - FF
     - +7.4
     - not timed
   * - ``read_spef -name -corner``
     - SS and FF
     - -31.3
     - +57.5
   * - plain read, a session a corner (committed)
     - SS, then FF
     - +7.4 (func), +5.8 (shift)
     - +8.1
   * - sign-off run of the slice
     - one at a time
     - +5.8
     - +8.1

So each corner is now an sta session of its own, the corners of a mode one after another and
the two modes at once (about 10 minutes for the top with four slices).

The stage build
---------------

Every level was built again from synthesis at 8 threads on the RTL of f1909dc (slice flow and top
flow as at 8888b4c, the top's second capture clock pass from b5f690e), in an empty build folder.

.. list-table::
   :header-rows: 1

   * - level, step
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - source
   * - slice, global route
     - -1.4
     - +23.1 / +10.1
     - flow, global-route parasitics
   * - slice, final
     - +8.1
     - +15.8 / +5.8
     - flow's extraction; sign-off: +8.1, hold +5.8
   * - top, clock tree
     - -15.5
     - +9.2 / -10.4
     - flow
   * - top, global route
     - -18.3 (TNS -292)
     - +8.6 / -3.8
     - flow, global-route parasitics
   * - top, routed
     - -11.1 (3 endpoints)
     - -16.4 / -9.8 (scan inputs)
     - sign-off parasitics and slack
   * - top, routed repair
     - -8.5 (3 endpoints)
     - passes
     - sign-off parasitics and slack
   * - top, capture clock stage
     - -4.4 (1 endpoint)
     - passes
     - sign-off parasitics and slack
   * - top, second capture clock pass, final
     - passes (36 items)
     - passes
     - sign-off run of the base with the release bars

Global route read -18.3 ps, within the 20 ps at which the flow goes on to detailed routing
(release 1.2's first stage build read -33.1 ps). The routed repair rerouted every signal net,
and the first capture clock pass delayed the clocks of eight registers of u_activation
(product_b[1][22], [23], [25] and [26], total_b[21] to [23], round_b[24]); its incremental
routing then left the neighbouring path into product_b[1][27] at -4.4 ps:

::

    fail setup/func/SS: -0.004385 ns (at least 0), u_activation/scale_b[6]$_DFF_P_/QN to u_activation/product_b[1][27]$_DFF_P_/D; 1 of 14078 endpoints miss

Every cell on that path is low-threshold already, so the revisions' threshold swap stage, tried
first as a base stage, swapped 27 cells elsewhere and left the path at -4.4 ps (it was not
kept). The second capture clock pass (commit b5f690e) found the register with 15.9 ps of hold
at FF, 3.9 ps more than the BUFx2 takes, and delayed it:

::

    skew: u_activation/product_b[1][27]$_DFF_P_ behind clock_skew_121265, 24.6 ps at SS, setup now +10.1 ps
    skew: u_activation/product_b[1][27]$_DFF_P_ hold now +25.5 ps at SS, +6.9 ps at FF

Its first pass ran before top_skew.tcl took FFN_SKEW_HOLD_KEEP, which changes nothing while it
is unset, and its database was kept rather than built again.

Flat timing of the base
-----------------------

``make flat-timing`` on the base's final netlist, with the parasitics of the base's sign-off run
and of the slice's, a session for each corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT (ps)
     - hold SS / TT / FF (ps)
   * - func
     - **-61.7** / +113.0
     - +11.8 / +6.9 / +3.6
   * - shift
     - passes
     - +13.1 / +4.1 / +1.2

The setup miss is the out-of-slice gap that release 1.2's first stage build named (section
Boundary paths of spares-and-views.rst), now shown on sign-off's parasitics. It was already there
on the routed database, and equally on the flow's extraction (-61.2 ps on both), so it is not a
difference of extraction:

::

    u_slice0/u_drain/drn_valid$_SDFFE_PN0P_/QN (SDFHx1)       91.1   774.8
    u_slice0/u_drain/_05318_/Y (INVx2)                        61.8   836.6
    u_slice0/wire807/Y (BUFx12f)                              85.9   922.4
    u_result_stage/wire17404/Y (BUFx16f)                     179.7  1102.1
    u_result_stage/_2201_/Y (AND3x4)                         165.3  1267.5
    u_result_stage/g_entry[0].u_entry_gate/u_icg_copy8/ENA          1545.9   slack -61.7

The slice drives ``drn_valid`` over 95 um of wire after its last buffer, and the top's first
buffer sees that wire and the top's net together with a 179.7 ps delay, while the slice's view
drives the top's net from a clean edge at the pin. The top's sign-off, which times the slices by
their views, passes the path. The fix at the cause is a buffer at each slice output pin, a new
slice layout; it stands in signoff/pending under the project's key ``flat_timing``.

Boundary paths on sign-off's parasitics (``make boundary-paths``, 20 worst paths each way, views
minus flat):

.. list-table::
   :header-rows: 1

   * - paths
     - largest difference (ps)
     - worst slack, views / flat (ps)
   * - setup into the slices, SS
     - 8.5
     - +34.6 / +36.7
   * - setup out of the slices, SS
     - 70.6
     - +8.9 / -61.7
   * - hold into the slices, FF
     - 2.9
     - +28.0 / +25.1
   * - hold out of the slices, FF
     - 11.7
     - +23.2 / +16.9

Sign-off with the release bars
------------------------------

The slice's whole run with ``--release`` on its final database gave SIGNOFF PASS (29 checks;
not applicable: frozen, antenna, rebuilt, levels, faults), after its record was written from
this build with ``--record`` on the checks that hold its figures (commit 741b33f).

The base's whole run with ``--release`` started on its final database beside a record run of the
same checks. At landing, lock, design, bench, coverage, size, structure, equiv, rtl, crossings,
placement, macros, grid, routing, power, IR, LVS, parasitics, corners, slack (36 of 36 items),
clocks, electrical, SDC, constrained and exceptions had passed, and gatesim, mutants, DRC, levels,
goals, faults and record had not ended; the record run had not ended either, so runs/signoff.csv
still holds release 1.1's figures for the top.

Not run
-------

- ECO A on this base: its layout stage was started and stopped in its detailed routing, to leave
  the cores to the base's sign-off run. ECO B, which starts from A, was not built, and neither
  has a sign-off run on this build. A and B's benches pass on the RTL with their patches (B's 12
  runs on a83d334).
- ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone.
- B's equivalence with its spare flops (the open item of release 1.2's first stage build) was not
  worked on. The sign-off command's ``[[retimed]]`` list, which compares what unpaired registers
  feed over random runs, is the next thing to try there.
