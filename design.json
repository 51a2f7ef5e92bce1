{
  "top": "hsr_top",
  "files": [
    "rtl/lib/hsr_clock_gate.v",
    "rtl/lib/hsr_clock_mux.v",
    "rtl/lib/hsr_reset_sync.v",
    "rtl/lib/hsr_sram_1p_256x32.v",
    "rtl/lib/hsr_sram_1p_512x64.v",
    "rtl/lib/hsr_sram_2p_512x32.v",
    "rtl/lib/hsr_sync.v",
    "rtl/slice/hsr_slice.v",
    "rtl/slice/hsr_slice_accumulate.v",
    "rtl/slice/hsr_slice_bank.v",
    "rtl/slice/hsr_slice_delay.v",
    "rtl/slice/hsr_slice_divider.v",
    "rtl/slice/hsr_slice_queue.v",
    "rtl/slice/hsr_slice_row_queue.v",
    "rtl/motion/hsr_motion.v",
    "rtl/motion/hsr_motion_fit.v",
    "rtl/motion/hsr_motion_profile.v",
    "rtl/motion/hsr_motion_sad.v",
    "rtl/hsr_async_fifo.v",
    "rtl/hsr_axis_fifo.v",
    "rtl/hsr_broadcast.v",
    "rtl/hsr_bus_pipe.v",
    "rtl/hsr_capture.v",
    "rtl/hsr_core.v",
    "rtl/hsr_framer.v",
    "rtl/hsr_lane_check.v",
    "rtl/hsr_lane_checks.v",
    "rtl/hsr_merge.v",
    "rtl/hsr_regs.v",
    "rtl/hsr_reset_stage.v",
    "rtl/hsr_sequencer.v",
    "rtl/hsr_top.v",
    "rtl/phy/sensor_rx_phy.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "cfg_clk",
      "period_ns": 15.625,
      "target_ns": 15.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsr_tb",
    "files": [
      "tb/hsr_tb_pkg.sv",
      "tb/hsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=motion",
      "+test=saturate",
      "+test=stalls",
      "+test=flush",
      "+test=malformed",
      "+test=training",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=flush_edge",
      "+test=scan_end_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hsr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "sensor_rx_phy",
    "hsr_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/hsr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
