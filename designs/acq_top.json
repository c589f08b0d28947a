{
  "top": "acq_top",
  "files": [
    "rtl/acq_check_enable.v",
    "rtl/acq_clock_gate.v",
    "rtl/acq_reset_sync.v",
    "rtl/acq_sync.v",
    "rtl/sram_256x48.v",
    "rtl/lane_phase_tracker.v",
    "rtl/lane_gearbox.v",
    "rtl/lane_frame_aligner.v",
    "rtl/adc_word_assembler.v",
    "rtl/buffer_port.v",
    "rtl/write_index_min.v",
    "rtl/pulser_stage.v",
    "rtl/mbist_engine.v",
    "rtl/partition_regs.v",
    "rtl/acq_partition.v",
    "rtl/deskew_controller.v",
    "rtl/set_buffer.v",
    "rtl/channel_crossbar.v",
    "rtl/stream_output.v",
    "rtl/axi_lite_slave.v",
    "rtl/register_bridge.v",
    "rtl/top_regs.v",
    "rtl/test_access.v",
    "rtl/acq_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "axi_clk",
      "period_ns": 14.54,
      "target_ns": 14.54
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_traffic+reset_bridge",
      "+test=overrun",
      "+test=adc_faults",
      "+test=lane_skew+ppm",
      "+test=mbist",
      "+test=axi_errors",
      "+test=clip+quiet_lanes",
      "+test=resync_start",
      "+test=clip_stretches",
      "+test=late_lock",
      "+test=late_enable+late_enable_skew+late_enable_read+late_enable_race"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "acq_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_top/config.mk",
    "sdc": [
      "constraints/acq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
