SRAM clocks in the slice clock tree
===================================

The plan clocks the SRAMs earlier than the registers that feed them, so that their inputs meet
the 50 ps hold of the fakeram and fakeregfile views without hold buffers. Our first clock tree
stage did this by hand. It took the 28 SRAM clock pins off ``clk`` before
``clock_tree_synthesis`` and afterwards hung each one on the nearest ungated tree buffer whose
output arrived about 50 ps before the registers' mean arrival (450 ps at SS).

The tree has few ungated buffers (380 of the 3,074 flops are ungated), and none arrives in that
window near the SRAM rows. The nearest acceptable taps were far away, and a two-macro tap in
the partial-output row read 390 ps of wire delay at FF::

     19.7  214.0 ^ u_up_lane/u_data_gate/delaybuf_4_clk/Y (BUFx16f_ASAP7_75t_L)
    392.6  606.6 ^ u_output_banks/gen_set[0].gen_bank[3].u_regfile/u_macro/wclk (fakeregfile_64x64)
                  -366.7   slack (VIOLATED)

So the SRAMs ended up clocked late rather than early. Hold repair then stopped::

    [INFO RSZ-0032] Inserted 6996 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A limit of 40 or 60 um between tap and pin left some SRAMs with no tap at all. We then left
the SRAM clock pins on ``clk`` and let the tree builder give them its own macro tree. After
repair, the SRAM clocks arrive between 362 and 522 ps at SS (placement parasitics), against
387 to 539 ps and a mean of 459 ps for the flops. So the SRAMs are not clocked early as the
plan intends, and their inputs rely on hold repair. Before repair the worst SRAM input missed
hold by 67 ps at FF. Hold repair closed every endpoint of the slice. Its own summary line
reported 81 hold buffers, but the routed database holds 4,907 cells named ``hold``, so the
line undercounts. We did not check how many of them sit in front of SRAM inputs. The SRAM
input paths kept over 240 ps of setup slack.

Both rows were read after the tree was built and before any repair (placement parasitics,
SS and FF loaded together):

.. list-table::
   :header-rows: 1

   * - SRAM clocks
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS FF (ps)
     - hold TNS FF (ps)
     - worst SRAM input hold FF (ps)
     - hold buffers
   * - hung on register-tree buffers
     - -313.4
     - -57,717
     - -366.7
     - -195,912
     - -366.7
     - 6,996, stopped (RSZ-0060)
   * - tree builder's macro tree
     - -209.1
     - -14,259
     - -109.1
     - -37,308
     - -66.7
     - 4,907 in the routed database

Not tried: a tree of our own for the SRAMs, or taps taken from the gated branches.
