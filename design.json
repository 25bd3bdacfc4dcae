{
  "top": "sfb_bridge",
  "files": [
    "rtl/sfb_pkg.sv",
    "rtl/sfb_axi_master.sv",
    "rtl/sfb_axi_output_slice.sv",
    "rtl/sfb_axi_slave.sv",
    "rtl/sfb_bridge.sv",
    "rtl/sfb_channel_buffer.sv",
    "rtl/sfb_crc16_step.sv",
    "rtl/sfb_port_arbiter.sv",
    "rtl/sfb_read_reply.sv",
    "rtl/sfb_reg_port.sv",
    "rtl/sfb_reply_queue.sv",
    "rtl/sfb_reset_sync.sv",
    "rtl/sfb_rx_engine.sv",
    "rtl/sfb_tx_engine.sv",
    "rtl/sfb_tx_output.sv",
    "rtl/sfb_tx_select.sv",
    "rtl/kit/ihp/sfb_sync.sv",
    "rtl/kit/ihp/sfb_clock_gate.sv",
    "rtl/kit/ihp/sfb_clock_buffer.sv",
    "rtl/kit/ihp/sfb_sram_2p_256x32.sv",
    "rtl/kit/ihp/sfb_sram_2p_256x16.sv",
    "rtl/kit/ihp/sfb_sram_1p_256x48.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfb_bridge_tb",
    "files": [
      "model/sfb_ref_model.sv",
      "tb/sfb_bench_pkg.sv",
      "tb/sfb_far_end.sv",
      "tb/sfb_axi_traffic.sv",
      "tb/sfb_axi_memory.sv",
      "tb/sfb_port_checker.sv",
      "tb/sfb_bridge_tb.sv"
    ],
    "inc": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bursts,case_control_deadline",
      "+test=retry,case_double_nack",
      "+test=timeout,case_timeout_zero",
      "+test=errors",
      "+test=credit",
      "+test=roles,case_ltx_hold",
      "+test=reads",
      "+test=qos",
      "+test=registers",
      "+test=core_reset,case_first_request",
      "+test=reg_reset,case_reg_write_reset,case_reg_read_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sfb_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sfb_bridge.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
