{
  "top": "itacare",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/sram_2p_256x16.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/trx/pipelined_multiplier.sv",
    "rtl/trx/rx_front.sv",
    "rtl/trx/ffe.sv",
    "rtl/trx/echo_canceller.sv",
    "rtl/trx/feedback_filter.sv",
    "rtl/trx/trellis_decoder.sv",
    "rtl/trx/tx_encoder.sv",
    "rtl/trx/tx_symbol_queue.sv",
    "rtl/trx/tx_shaping_filter.sv",
    "rtl/trx/tx_path.sv",
    "rtl/trx/symbol_sequencer.sv",
    "rtl/trx/trx_regs.sv",
    "rtl/trx/trx_mbist.sv",
    "rtl/trx/trx.sv",
    "rtl/top/test_ctrl.sv",
    "rtl/top/host_port.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/reg_bus_stage.sv",
    "rtl/top/timing_loop.sv",
    "rtl/top/frame_regen.sv",
    "rtl/top/jitter_buffer.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/bist_stage.sv",
    "rtl/top/itacare.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_host",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itacare_tb",
    "files": [
      "tb/itacare_tb_pkg.sv",
      "tb/itacare_tb_afe.sv",
      "tb/itacare_tb_receiver.sv",
      "tb/itacare_tb_transmit.sv",
      "tb/itacare_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=activation",
      "+test=min_interval",
      "+test=traffic",
      "+test=core_reset",
      "+test=coef_access",
      "+test=bist",
      "+test=frame_errors",
      "+test=host_withdraw",
      "+test=loop_steps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "trx",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/itacare/config.mk",
    "sdc": [
      "constraints/itacare.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
