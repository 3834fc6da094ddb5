Flat timing of the first routed top
===================================

The flat run reads the first routed top (commit bb925a3) and four copies of the third routed
slice, the run whose views the top was built on, with every SPEF. Its first pass gave a func
setup miss on a scan path and unconstrained endpoints in both modes::

    ss     setup      -100.9      -6247.1  scan_in[12] -> u_slice3/u_hidden_store/write_data[1]$_DFF_P_/SI
    unconstrained endpoints: 1      (func: u_reset/u_rst_sync/meta$_DFF_P_/D)
    unconstrained endpoints: 67     (shift: 65 clock gate SE pins and two reset D pins)

Scan paths in func mode
-----------------------

The case analysis was in place. ``scan_en`` is held at 0 at the port, and the constant reaches
every scan flop's SE pin in the slices as in the top. The SDFH views carry three SI setup
checks and three SI hold checks: two conditioned on SE and one unconditional. OpenSTA turns off
the conditioned ones under SE = 0 but keeps the unconditional one, so func mode timed every
scan path::

    CLK -> SI setup                 (unconditional, still timed)
    CLK -> SI setup
      Disabled by constant
      Condition: D*SE

``scan_in[12]`` enters ``u_slice3`` straight from the port, and its budget counts from the top's
mean clock arrival (885 ps at SS) into a slice register clocked at 762 ps, which gave the
-100.9 ps. The flat run now turns off the SI checks at every scan flop whose SE is held at 0
and fails if any scan flop's SE is not held. Scan paths are timed in shift mode, whose hold
checks are the same.

Unconstrained endpoints
-----------------------

OpenSTA counts an endpoint as unconstrained when no clocked data reaches it, even under a max
delay. ``rst_n`` had its clk-period bound but no input delay, and in shift mode ``scan_en``,
which the flat run holds at the scan flops instead of at the port, had none either. The top's
SDC now gives ``rst_n`` a zero input delay on clk and ``scan_en`` the scan inputs' budget.
Neither should move a sign-off or flow figure, because ``rst_n``'s bound ignores clock latency
and its hold stays false, and ``scan_en`` stays under case analysis there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - mode, check
     - before (ps)
     - after (ps)
     - worst path after
   * - func, setup SS
     - -100.9
     - -95.6
     - ``res_ready`` into ``u_result_stage/u_output_gate``'s ENA
   * - func, hold SS / TT / FF
     - -16.6 / -18.4 / -17.2
     - -11.2 / -18.4 / -12.7
     - ``tok_data`` and ``tok_valid`` into ``u_ingress/pin_data``
   * - func, unconstrained endpoints
     - 1
     - 0
     -
   * - shift, hold SS / TT / FF
     - -16.6 / -17.5 / -17.2
     - -16.6 / -17.5 / -17.2
     - ``u_result_stage/res_data`` into the next scan flop's SI
   * - shift, unconstrained endpoints
     - 67
     - 0
     -

The remaining misses are the design's own: the result stage's clock gate against
``res_ready``, hold on the stream inputs and hold on scan paths of the top. The slice alone
(fourth run) reads the same before and after, apart from one func hold path at FF. The
``flat-timing-fails`` cases still fail on their faults. The SRAM views are typical-only, so
every figure is an estimate. The SDC changes were not taken through the flow or the sign-off.

In shift mode ``scan_en`` reaches ``u_slice3``'s clock gates 5.7 ns after the clock edge at SS,
through a chain of 74 buffers, 52 of them in the top ahead of the slice's pin (4.5 ns). That
meets the 10 ns shift period with 4.75 ns to spare.
