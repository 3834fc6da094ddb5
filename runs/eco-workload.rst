Workload of the base and ECO A
==============================

ECO A lets the picker pair the oldest neuron with entry 2 when entry 1 collides on its bank.
The results do not depend on issue order, so A must give the base's result stream bit for bit
while it trades bank-conflict stalls for lone issues. We ran the bench's workload (groups
``steady`` and ``random``, 32 tokens and 2,048 result beats) on both revisions' RTL at commit
57f26b2 and compared the streams::

    make eco-workload

which printed::

    base: RTL, +test=workload, 2048 result beats
    eco_a: RTL, +test=workload +picker=eco_a +cases=build/eco_a/src/tests/cases, 2048 result beats

    revision     conflict stall cycles   lone-issue cycles
    base                           384                 288
    eco_a                          256                 352

    result streams: 2048 and 2048 beats, 0 differ
    eco-workload: PASS

The counters are those of the ``random`` group (16 tokens of 5 to 12 winners). Each bench
also compares every group's counters with the model's figures for its own picker and passed,
so the measured figures equal the model's prediction.

.. list-table::
   :header-rows: 1

   * - revision
     - conflict stall cycles
     - lone-issue cycles
     - idle lane cycles
     - model
   * - base
     - 384
     - 288
     - 672
     - 384 and 288
   * - A
     - 256
     - 352
     - 608
     - 256 and 352

A has 8 conflict issues against the base's 12 and 11 lone issues against 9. The lane cycles
left idle fall by 64, which is two single passes.

Failure case
------------

``make eco-workload-fails`` flips bit 77 of beat 1500 (beat 476 of ``random``) in A's stream
after its run. The comparison then fails with exit 1, as it must::

    beat 1500 differs: random beat 476, res_data bits [77]
    result streams: 2048 and 2048 beats, 1 differ
    eco-workload: FAIL
    flipped result bit: caught

Netlists
--------

The script takes netlists in place of the RTL (``--base-netlist``, ``--eco-netlist``). We ran it
once with a copy of the base's routed top netlist, built from the frozen RTL outside this
branch, against A's RTL. The streams were identical and the base's netlist gave 384 and 288.
A's netlist does not exist until the physical ECO is run, so A has been measured on RTL only.

Not checked here
----------------

* A's gate-level netlist, its equivalence with the patched RTL and the picker loop's timing
  at SS, which all need the physical ECO.
* The workload figures under back-pressure, which the bench does not compare with the model.
