{
  "top": "tenc",
  "files": [
    "rtl/tenc_pkg.sv",
    "rtl/tenc_cost_pkg.sv",
    "rtl/tenc_bool_encoder.sv",
    "rtl/tenc_byte_packer.sv",
    "rtl/tenc_clock_gate.sv",
    "rtl/tenc_count_unit.sv",
    "rtl/tenc_frame_ctrl.sv",
    "rtl/tenc_header_port.sv",
    "rtl/tenc_ingest.sv",
    "rtl/tenc_output_arbiter.sv",
    "rtl/tenc_packer.sv",
    "rtl/tenc_prob_store.sv",
    "rtl/tenc_queue_link.sv",
    "rtl/tenc_range_coder.sv",
    "rtl/tenc_ref_pipe.sv",
    "rtl/tenc_refill_port.sv",
    "rtl/tenc_refill_queue.sv",
    "rtl/tenc_reset_sync.sv",
    "rtl/tenc_search.sv",
    "rtl/tenc_search_divide_stage.sv",
    "rtl/tenc_search_lane.sv",
    "rtl/tenc_search_report.sv",
    "rtl/tenc_search_slot_counter.sv",
    "rtl/tenc_spill_queue.sv",
    "rtl/tenc_sram_1p_256x48.sv",
    "rtl/tenc_sram_2p_512x32.sv",
    "rtl/tenc_sync.sv",
    "rtl/tenc_token_expand.sv",
    "rtl/tenc_token_fetch.sv",
    "rtl/tenc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tenc_tb",
    "files": [
      "tb/tenc_model_pkg.sv",
      "tb/tenc_stim_pkg.sv",
      "tb/tenc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=key_frame",
      "+test=refill_serial",
      "+test=refill_interleaved",
      "+test=fabric_reset",
      "+test=core_reset",
      "+test=every_node",
      "+test=malformed",
      "+test=stalls"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "tb/tenc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/tenc.sdc"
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
