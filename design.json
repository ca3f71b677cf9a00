{
  "top": "lk_tracker",
  "files": [
    "rtl/lk_pkg.sv",
    "rtl/lk_clock_gate.sv",
    "rtl/lk_sram_256x32.sv",
    "rtl/lk_grad.sv",
    "rtl/lk_warp.sv",
    "rtl/lk_mismatch.sv",
    "rtl/lk_solve.sv",
    "rtl/lk_tpl_fetch.sv",
    "rtl/lk_win_fetch.sv",
    "rtl/lk_lane_ctrl.sv",
    "rtl/lk_lane.sv",
    "rtl/lk_reset_sync.sv",
    "rtl/lk_reset_copy.sv",
    "rtl/lk_sram_512x64.sv",
    "rtl/lk_bank_pair.sv",
    "rtl/lk_band_slot.sv",
    "rtl/lk_row_in.sv",
    "rtl/lk_row_channel.sv",
    "rtl/lk_row_writer.sv",
    "rtl/lk_row_seq.sv",
    "rtl/lk_req_station.sv",
    "rtl/lk_read_sched.sv",
    "rtl/lk_tpl_align.sv",
    "rtl/lk_return_tier.sv",
    "rtl/lk_return.sv",
    "rtl/lk_scheduler.sv",
    "rtl/lk_reorder.sv",
    "rtl/lk_lane_station.sv",
    "rtl/lk_regs.sv",
    "rtl/lk_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.936,
      "target_ns": 7.936
    },
    {
      "port": "lite_clk",
      "period_ns": 15.872,
      "target_ns": 15.872
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lk_tracker_tb",
    "files": [
      "tb/lk_tb_pkg.sv",
      "tb/lk_stream_monitor.sv",
      "tb/lk_axil_monitor.sv",
      "tb/lk_front_monitor.sv",
      "tb/lk_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lanes",
      "+test=backpressure",
      "+test=edges",
      "+test=maxdisp",
      "+test=lost",
      "+test=mixed",
      "+test=core_reset",
      "+test=lite",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=pair_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lk_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "lk_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lk_tracker_func.sdc",
      "constraints/lk_tracker_shift.sdc"
    ]
  },
  "goal": {
    "figure": "track_cycles_at_4_pixels",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
