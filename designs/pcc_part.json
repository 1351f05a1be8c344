{
  "top": "pcc_part",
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
    "rtl/pcc_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "pcc_part_tb",
    "files": [
      "tb/pcc_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=hazards",
      "+test=dark",
      "+test=edges",
      "+test=peaks",
      "+test=exhaust",
      "+test=saturate",
      "+test=backtoback",
      "+test=random",
      "+test=reset",
      "+test=reset_random",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcc_part.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
