{
  "top": "corvo_bfw",
  "files": [
    "rtl/corvo_pkg.sv",
    "rtl/corvo_schedule_pkg.sv",
    "rtl/corvo_array_pkg.sv",
    "rtl/corvo_accumulate_sequencer.sv",
    "rtl/corvo_bank_array.sv",
    "rtl/corvo_bfw.sv",
    "rtl/corvo_clock_gate.sv",
    "rtl/corvo_change_gate.sv",
    "rtl/corvo_config_link.sv",
    "rtl/corvo_descrambler.sv",
    "rtl/corvo_dot_unit.sv",
    "rtl/corvo_eigen_sequencer.sv",
    "rtl/corvo_estimate_buffer.sv",
    "rtl/corvo_exponent_tracker.sv",
    "rtl/corvo_front_end.sv",
    "rtl/corvo_idft.sv",
    "rtl/corvo_mac_array.sv",
    "rtl/corvo_mac_lane.sv",
    "rtl/corvo_normalizer.sv",
    "rtl/corvo_operand_register.sv",
    "rtl/corvo_reset_sync.sv",
    "rtl/corvo_ring_node.sv",
    "rtl/corvo_rsqrt_table.sv",
    "rtl/corvo_sample_buffer.sv",
    "rtl/corvo_shuffle_forward.sv",
    "rtl/corvo_shuffle_reverse.sv",
    "rtl/corvo_sounding_rx.sv",
    "rtl/corvo_sram_256x128.sv",
    "rtl/corvo_sram_256x64.sv",
    "rtl/corvo_sync_bit.sv",
    "rtl/corvo_vector_loader.sv",
    "rtl/corvo_vector_store.sv",
    "rtl/corvo_weight_tx.sv",
    "rtl/corvo_zc_gen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corvo_bfw_tb",
    "files": [
      "tb/corvo_bfw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=case +case=ports",
      "+test=workload",
      "+test=small",
      "+test=backpressure +seed=1",
      "+test=sweep",
      "+test=shifts",
      "+test=extremes",
      "+test=malformed",
      "+test=config",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/corvo_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/corvo_bfw_func.sdc"
    ]
  },
  "goal": {
    "figure": "deadline_margin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Baseband Processor for RF-MIMO WLAN"
    ]
  }
}
