{
  "top": "dpd_array",
  "files": [
    "rtl/chain/dpd_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/test_mux.sv",
    "rtl/chain/dpd_bin_update.sv",
    "rtl/chain/dpd_chain.sv",
    "rtl/chain/dpd_chain_input.sv",
    "rtl/chain/dpd_commit_sequencer.sv",
    "rtl/chain/dpd_complex_multiplier.sv",
    "rtl/chain/dpd_interpolator.sv",
    "rtl/chain/dpd_loop_delay.sv",
    "rtl/chain/dpd_march_bist.sv",
    "rtl/chain/dpd_memory_wrapper.sv",
    "rtl/chain/dpd_predistorter.sv",
    "rtl/chain/dpd_quantizer.sv",
    "rtl/chain/dpd_register_bank.sv",
    "rtl/chain/dpd_rx_stage.sv",
    "rtl/chain/dpd_shadow_accumulator.sv",
    "rtl/chain/dpd_table_control.sv",
    "rtl/chain/dpd_update_term.sv",
    "rtl/top/array_clock_reset.sv",
    "rtl/top/array_registers.sv",
    "rtl/top/axil_slave.sv",
    "rtl/top/bist_controller.sv",
    "rtl/top/chain_spine.sv",
    "rtl/top/dpd_array.sv",
    "rtl/top/feedback_aligner.sv",
    "rtl/top/register_bridge.sv",
    "rtl/top/tap_controller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_array_tb",
    "files": [
      "tb/dpd_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=axi_resets",
      "+test=tap_bist",
      "+test=train_switch",
      "+test=slverr",
      "+test=every_chain",
      "+test=bist_in_reset",
      "+test=bist_drain",
      "+test=test_mode_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "dpd_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_array/config.mk",
    "sdc": [
      "constraints/dpd_array_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
