{
  "top": "blida_tpe",
  "files": [
    "rtl/tpe_pkg.sv",
    "rtl/tpe_capacity.sv",
    "rtl/tpe_sram_1024x64.sv",
    "rtl/tpe_capture_bank.sv",
    "rtl/tpe_clock_mux.sv",
    "rtl/tpe_reset_sync.sv",
    "rtl/tpe_clock_reset.sv",
    "rtl/tpe_sync.sv",
    "rtl/tpe_request_fifo.sv",
    "rtl/tpe_response_crossing.sv",
    "rtl/tpe_config_bridge.sv",
    "rtl/tpe_crossbar.sv",
    "rtl/tpe_sram_1024x32_2p.sv",
    "rtl/tpe_drain_fifo.sv",
    "rtl/tpe_host_receiver.sv",
    "rtl/tpe_host_transmitter.sv",
    "rtl/tpe_host_link.sv",
    "rtl/tpe_merge_queue.sv",
    "rtl/tpe_clock_gate.sv",
    "rtl/tpe_compare.sv",
    "rtl/tpe_delay_line.sv",
    "rtl/tpe_page_queue.sv",
    "rtl/tpe_pattern_engine.sv",
    "rtl/tpe_sram_512x64.sv",
    "rtl/tpe_pattern_memory.sv",
    "rtl/tpe_record_encoder.sv",
    "rtl/tpe_return_capture.sv",
    "rtl/tpe_return_fifo.sv",
    "rtl/tpe_site_registers.sv",
    "rtl/tpe_site.sv",
    "rtl/tpe_core.sv",
    "rtl/tpe_pad_in.sv",
    "rtl/tpe_pad_inout.sv",
    "rtl/tpe_pad_out.sv",
    "rtl/tpe_pad_supply.sv",
    "rtl/blida_tpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pat_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ret_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "host_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "blida_tpe_tb",
    "files": [
      "model/tpe_model.sv",
      "tb/tpe_tb_pkg.sv",
      "tb/blida_tpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=alignment",
      "+test=records",
      "+test=allocator",
      "+test=capacity",
      "+test=drain",
      "+test=host,test_mode",
      "+test=resets",
      "+test=load",
      "+test=pages",
      "+test=halt_cause,halt_history"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/blida_tpe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
