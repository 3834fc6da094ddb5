{
  "top": "ffn_unit",
  "files": [
    "build/eco_a/src/rtl/ffn_activation.sv",
    "build/eco_a/src/rtl/ffn_ahb_slave.sv",
    "build/eco_a/src/rtl/ffn_bridge_core.sv",
    "build/eco_a/src/rtl/ffn_clock_gate.sv",
    "build/eco_a/src/rtl/ffn_ingress.sv",
    "build/eco_a/src/rtl/ffn_mode.sv",
    "build/eco_a/src/rtl/ffn_neuron_queue.sv",
    "build/eco_a/src/rtl/ffn_picker.sv",
    "build/eco_a/src/rtl/ffn_predictor.sv",
    "build/eco_a/src/rtl/ffn_regfile_64x64.sv",
    "build/eco_a/src/rtl/ffn_registers.sv",
    "build/eco_a/src/rtl/ffn_reset.sv",
    "build/eco_a/src/rtl/ffn_result_stage.sv",
    "build/eco_a/src/rtl/ffn_slice.sv",
    "build/eco_a/src/rtl/ffn_slice_down_lane.sv",
    "build/eco_a/src/rtl/ffn_slice_drain.sv",
    "build/eco_a/src/rtl/ffn_slice_hidden_store.sv",
    "build/eco_a/src/rtl/ffn_slice_output_banks.sv",
    "build/eco_a/src/rtl/ffn_slice_up_lane.sv",
    "build/eco_a/src/rtl/ffn_slice_weight_banks.sv",
    "build/eco_a/src/rtl/ffn_sram_128x64.sv",
    "build/eco_a/src/rtl/ffn_sram_256x64.sv",
    "build/eco_a/src/rtl/ffn_sync.sv",
    "build/eco_a/src/rtl/ffn_unit.sv",
    "build/eco_a/src/rtl/ffn_weight_load.sv",
    "build/eco_a/src/tb/macros/fakeram7_128x64.v",
    "build/eco_a/src/tb/macros/fakeram_256x64.v",
    "build/eco_a/src/tb/macros/fakeregfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ffn_unit_tb",
    "files": [
      "build/eco_a/src/tb/ffn_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_a/src/tests/cases",
      "build/eco_a/src/tests/reset_cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +picker=eco_a +cases=build/eco_a/src/tests/cases",
      "+test=selection +picker=eco_a +cases=build/eco_a/src/tests/cases",
      "+test=backpressure +picker=eco_a +cases=build/eco_a/src/tests/cases",
      "+test=framing +picker=eco_a +cases=build/eco_a/src/tests/cases",
      "+test=mode +picker=eco_a +cases=build/eco_a/src/tests/cases",
      "+test=core_reset +picker=eco_a +cases=build/eco_a/src/tests/cases",
      "+test=core_reset +picker=eco_a +cases=build/eco_a/src/tests/reset_cases",
      "+test=fabric_reset +picker=eco_a +cases=build/eco_a/src/tests/cases",
      "+test=both_resets +seed=1 +picker=eco_a +cases=build/eco_a/src/tests/cases",
      "+test=both_resets +seed=2 +picker=eco_a +cases=build/eco_a/src/tests/cases",
      "+test=registers +picker=eco_a +cases=build/eco_a/src/tests/cases",
      "+test=counters +picker=eco_a +cases=build/eco_a/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco_a/src/model/ffn_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "ffn_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ffn_unit/config.mk",
    "sdc": [
      "flow/ffn_unit.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_token",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
