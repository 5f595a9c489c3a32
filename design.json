{
  "top": "rxdfe",
  "files": [
    "rtl/rxdfe_pkg.sv",
    "rtl/rxdfe_coeffs_pkg.sv",
    "rtl/rxdfe_sim_pkg.sv",
    "rtl/rxdfe.sv",
    "rtl/rxdfe_accumulator_bank.sv",
    "rtl/rxdfe_cfg_link.sv",
    "rtl/rxdfe_cfg_register.sv",
    "rtl/rxdfe_clock_gate.sv",
    "rtl/rxdfe_clock_mux.sv",
    "rtl/rxdfe_config.sv",
    "rtl/rxdfe_dc_loop.sv",
    "rtl/rxdfe_delay_line.sv",
    "rtl/rxdfe_gain_comp.sv",
    "rtl/rxdfe_gain_control.sv",
    "rtl/rxdfe_hb1.sv",
    "rtl/rxdfe_hb2.sv",
    "rtl/rxdfe_hb3.sv",
    "rtl/rxdfe_iq_corr.sv",
    "rtl/rxdfe_iq_filter.sv",
    "rtl/rxdfe_lane_buffer.sv",
    "rtl/rxdfe_lane_capture.sv",
    "rtl/rxdfe_lms.sv",
    "rtl/rxdfe_out_queue.sv",
    "rtl/rxdfe_phase_detector.sv",
    "rtl/rxdfe_power_detector.sv",
    "rtl/rxdfe_regs.sv",
    "rtl/rxdfe_reset_sync.sv",
    "rtl/rxdfe_rx_chain.sv",
    "rtl/rxdfe_sram_accumulators.sv",
    "rtl/rxdfe_sram_taps.sv",
    "rtl/rxdfe_step_queue.sv",
    "rtl/rxdfe_sync.sv",
    "rtl/rxdfe_tap_store.sv",
    "rtl/rxdfe_tx_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "lane0_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "lane1_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "tx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdfe_tb",
    "files": [
      "tb/rxdfe_tb.sv"
    ],
    "inc": [],
    "defines": [
      "RXDFE_DELAY_MODEL",
      "RXDFE_SYNC_MODEL"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=attack",
      "+test=powerup,resets +verilator+rand+reset+2 +verilator+seed+55",
      "+test=backpressure",
      "+test=registers",
      "+test=taps",
      "+test=banks",
      "+test=lms",
      "+test=lanes,latency",
      "+test=gain",
      "+test=config",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxdfe_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/rxdfe_func.sdc",
      "flow/constraints/rxdfe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
