{
  "top": "pcc_top",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_sram_2p512x32.sv",
    "rtl/pcc_log2.sv",
    "rtl/pcc_coates.sv",
    "rtl/pcc_delay_line.sv",
    "rtl/pcc_correlator.sv",
    "rtl/pcc_peak_own.sv",
    "rtl/pcc_peak_foreign.sv",
    "rtl/pcc_result_queue.sv",
    "rtl/pcc_backend.sv",
    "rtl/pcc_hist_engine.sv",
    "rtl/pcc_readout.sv",
    "rtl/pcc_part.sv",
    "rtl/pcc_sync.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_clock_mux.sv",
    "rtl/pcc_sram_1p512x64.sv",
    "rtl/pcc_async_fifo.sv",
    "rtl/pcc_lane_rx.sv",
    "rtl/pcc_frame_control.sv",
    "rtl/pcc_cmd_decoder.sv",
    "rtl/pcc_result_ring.sv",
    "rtl/pcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "rx_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commands",
      "+test=stall",
      "+test=lanes",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=totals",
      "+test=ring",
      "+test=resets",
      "+test=reset_cut"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "pcc_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
