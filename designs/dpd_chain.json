{
  "top": "dpd_chain",
  "files": [
    "rtl/chain/dpd_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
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
    "rtl/chain/dpd_update_term.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpd_chain_tb",
    "files": [
      "tb/dpd_chain_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rmw_hazard",
      "+test=full_scale",
      "+test=carrier_change",
      "+test=adapt_blocks",
      "+test=state_rules",
      "+test=bist",
      "+test=resets",
      "+test=bist_drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_chain/config.mk",
    "sdc": [
      "constraints/dpd_chain_flow.sdc"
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
