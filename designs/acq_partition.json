{
  "top": "acq_partition",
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
    "rtl/acq_partition.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_tb",
    "files": [
      "rtl/deskew_controller.v",
      "rtl/set_buffer.v",
      "rtl/channel_crossbar.v",
      "rtl/stream_output.v",
      "rtl/axi_lite_slave.v",
      "rtl/register_bridge.v",
      "rtl/top_regs.v",
      "rtl/test_access.v",
      "rtl/acq_top.v",
      "tb/acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_partition/config.mk",
    "sdc": [
      "constraints/acq_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
