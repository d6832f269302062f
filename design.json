{
  "top": "kutno_edg",
  "files": [
    "rtl/edg_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/edg_lane_fifo.sv",
    "rtl/edg_camif.sv",
    "rtl/edg_ffc.sv",
    "rtl/edg_grad.sv",
    "rtl/edg_peak.sv",
    "rtl/edg_cand_queue.sv",
    "rtl/edg_fit.sv",
    "rtl/edg_edge_queue.sv",
    "rtl/edg_lane.sv",
    "rtl/edg_cal_product.sv",
    "rtl/edg_cal.sv",
    "rtl/edg_track.sv",
    "rtl/edg_rec.sv",
    "rtl/edg_apb.sv",
    "rtl/edg_regs_counter.sv",
    "rtl/edg_regs_camera.sv",
    "rtl/edg_regs.sv",
    "rtl/kutno_edg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kutno_edg_tb",
    "files": [
      "tb/kutno_edg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +pclk_ns=5",
      "+test=registers +pclk_ns=5",
      "+test=settings +pclk_ns=5",
      "+test=backpressure +pclk_ns=5",
      "+test=resets",
      "+test=reset_crossing",
      "+test=reset_min +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/edg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kutno_edg/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
