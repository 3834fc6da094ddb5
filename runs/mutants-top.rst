Mutants of the top
==================

The top's mutants check draws 30 mutants over all modules and 20 more in control logic, in
the RTL as Yosys reads it, and runs the bench on each. We ran it on the base before and after
the bench's long counting run (``+test=counters``) was added::

    signoff run signoff/ffn_unit.toml --only mutants --out build/signoff/mutants

The first run was made at commit c6daee4 and the second at commit 9d025ef. The RTL is the same
in both, so both runs drew the same 50 mutants.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - before (c6daee4)
     - 27 of 30
     - 16 of 20
     - 4, 19, 20, 97, 101, 102, 106
   * - after (9d025ef)
     - 28 of 30
     - 16 of 20
     - 19, 20, 97, 101, 102, 106

The README's earlier figure (26 of 30 at 3a4b9d7) came from a different RTL and so a
different draw.

Survivor caught
---------------

Mutant 4 inverts bit 0 of the address compare that selects CYCLES for bits [31:21] of the read
data::

    survivor 4 (all): rtl/ffn_registers.sv:164: u_ahb_slave.access_addr[0] inverted in
    'ADDR_CYCLES: register_data = cycles;', in the logic of u_bridge_core.register_data

Those bits are zero until CYCLES passes 2^21, so no run saw the difference. The counting run
now stays in run mode for 2,200,000 cycles and reads CYCLES and the other counters. It takes
about 10 s of the bench's 40 s, and the mutant check gave it a CPU limit of 75 s. It caught
mutant 4.

Survivors that no test can reach
--------------------------------

The check could not try the other six for differences that no output uses, because the design
is too large. Each one changes only state that no port can see, or a choice that the
specification leaves open.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - why no test reaches it
   * - 19
     - the issue register loads ``iss_pair``, the neuron numbers and ``iss_slot`` every cycle
     - the slices read these only with ``iss_valid`` high, and that cycle's values are the same
   * - 20
     - the core reset no longer resets the clk half of the bridge
     - core-ready falls on the edge that would have reset the bridge and holds off every new
       access until the clearing ends. An access pulse on that edge meets registers in reset,
       and its acknowledge reaches hclk no earlier than core-ready's fall, so the access still
       ends with ERROR
   * - 97
     - neither reset clears the bridge's access pulse
     - the extra pulses during a fabric reset repeat the cut write with its own address and data,
       which the specification allows ("takes effect once ... or not at all"), and every write
       is idempotent
   * - 101
     - slice 1's up-sum registers load every cycle
     - the activation stage takes the sums only with ``ups_valid`` high
   * - 102
     - the scale registers' clock gate is always enabled
     - the registers keep their own write enable, so the gate only saves power
   * - 106
     - the hidden store's write enable is not reset
     - it differs only in the cycle after the reset starts, when it writes a slot that the next
       token's beats overwrite before any read

Revisions A and B
-----------------

The same check, with coverage, ran on both ECO revisions at commit 0971571::

    signoff run signoff/ffn_unit.toml -D variant=eco_a --only coverage,mutants
    signoff run signoff/ffn_unit.toml -D variant=eco_b --only coverage,mutants

.. list-table::
   :header-rows: 1

   * - revision
     - all modules
     - control logic
     - lines
     - branches
   * - A
     - 28 of 30
     - 16 of 20
     - 100% (924)
     - 99.1% (344 of 347)
   * - B
     - 28 of 30
     - 16 of 20
     - 100% (936)
     - 99.1% (348 of 351)

The draws differ a little from the base's, since the changed lines are drawn afresh. A's draw
took mutants in the picker (``pair_second`` stuck at 0, ``lone_issue`` inverted) and B's one in
the dropped-winner term (``score_valid && score > threshold_now`` inverted), and the benches
caught all three. The six survivors of each are the base's six above, with B's numbered 19,
20, 97, 102, 103 and 107.

Not checked here
----------------

The slice's own mutants were not rerun.
