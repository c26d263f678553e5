{
  "top": "meldorf_iwf",
  "files": [
    "rtl/iwf_pkg.sv",
    "rtl/iwf_sync.sv",
    "rtl/iwf_reset_sync.sv",
    "rtl/iwf_clock_gate.sv",
    "rtl/iwf_clock_mux.sv",
    "rtl/iwf_async_fifo.sv",
    "rtl/iwf_sram_256x128.sv",
    "rtl/iwf_eth_parser.sv",
    "rtl/iwf_classifier.sv",
    "rtl/iwf_bank_pair.sv",
    "rtl/iwf_pool_write.sv",
    "rtl/iwf_buffer_manager.sv",
    "rtl/iwf_scheduler.sv",
    "rtl/iwf_framer.sv",
    "rtl/iwf_option_switch.sv",
    "rtl/iwf_lane_tx.sv",
    "rtl/iwf_frame_timer.sv",
    "rtl/iwf_servo.sv",
    "rtl/iwf_csr_port.sv",
    "rtl/iwf_regs.sv",
    "rtl/meldorf_iwf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "eth_rx_clk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "eth_rx_clk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "cpri_clk_10",
      "period_ns": 2.712673,
      "target_ns": 2.712673
    },
    {
      "port": "cpri_clk_7",
      "period_ns": 8.13802,
      "target_ns": 8.13802
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_eth0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_eth1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meldorf_iwf_tb",
    "files": [
      "model/iwf_model_pkg.sv",
      "tb/meldorf_iwf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_opt10",
      "+test=workload_opt7",
      "+test=option_switch",
      "+test=resets_alone",
      "+test=resets_together +verilator+rand+reset+2 +verilator+seed+15",
      "+test=errors",
      "+test=regs",
      "+test=servo",
      "+test=frame_sync",
      "+test=dr_timing",
      "+test=dr_pool",
      "+test=servo_reseed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iwf_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_opt10.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iq_words_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
