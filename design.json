{
  "top": "ffn_unit",
  "files": [
    "rtl/ffn_activation.sv",
    "rtl/ffn_ahb_slave.sv",
    "rtl/ffn_bridge_core.sv",
    "rtl/ffn_clock_gate.sv",
    "rtl/ffn_ingress.sv",
    "rtl/ffn_mode.sv",
    "rtl/ffn_neuron_queue.sv",
    "rtl/ffn_picker.sv",
    "rtl/ffn_predictor.sv",
    "rtl/ffn_regfile_64x64.sv",
    "rtl/ffn_registers.sv",
    "rtl/ffn_reset.sv",
    "rtl/ffn_result_stage.sv",
    "rtl/ffn_slice.sv",
    "rtl/ffn_slice_down_lane.sv",
    "rtl/ffn_slice_drain.sv",
    "rtl/ffn_slice_hidden_store.sv",
    "rtl/ffn_slice_output_banks.sv",
    "rtl/ffn_slice_up_lane.sv",
    "rtl/ffn_slice_weight_banks.sv",
    "rtl/ffn_sram_128x64.sv",
    "rtl/ffn_sram_256x64.sv",
    "rtl/ffn_sync.sv",
    "rtl/ffn_unit.sv",
    "rtl/ffn_weight_load.sv",
    "tb/macros/fakeram7_128x64.v",
    "tb/macros/fakeram_256x64.v",
    "tb/macros/fakeregfile_64x64.v"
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
      "tb/ffn_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/reset_cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=selection",
      "+test=backpressure",
      "+test=framing",
      "+test=mode",
      "+test=core_reset",
      "+test=core_reset +cases=tests/reset_cases",
      "+test=fabric_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=registers",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ffn_model.py",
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
