{
  "top": "ecr_engine",
  "files": [
    "rtl/ecr_pkg.sv",
    "rtl/ecr_clock_gate.sv",
    "rtl/ecr_sram_64x256.sv",
    "rtl/ecr_engine_crc.sv",
    "rtl/ecr_engine_egress.sv",
    "rtl/ecr_engine_ingress.sv",
    "rtl/ecr_engine_jobs.sv",
    "rtl/ecr_engine_landing.sv",
    "rtl/ecr_engine_mac.sv",
    "rtl/ecr_engine_mbist.sv",
    "rtl/ecr_engine_outbuf.sv",
    "rtl/ecr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ecr_top_tb",
    "files": [
      "rtl/ecr_tracker_pkg.sv",
      "rtl/ecr_apb_core_side.sv",
      "rtl/ecr_apb_regs.sv",
      "rtl/ecr_channel_stage.sv",
      "rtl/ecr_clock_ctrl.sv",
      "rtl/ecr_clock_mux.sv",
      "rtl/ecr_ingress.sv",
      "rtl/ecr_job_bus.sv",
      "rtl/ecr_matrix_cache.sv",
      "rtl/ecr_mbist_ctrl.sv",
      "rtl/ecr_merge.sv",
      "rtl/ecr_regfile_128x64.sv",
      "rtl/ecr_reset_sync.sv",
      "rtl/ecr_splitter.sv",
      "rtl/ecr_sram_256x128.sv",
      "rtl/ecr_sync.sv",
      "rtl/ecr_tap.sv",
      "rtl/ecr_tracker.sv",
      "rtl/ecr_tracker_arbiter.sv",
      "rtl/ecr_tracker_decide.sv",
      "rtl/ecr_tracker_free_fifo.sv",
      "rtl/ecr_tracker_pipe.sv",
      "rtl/ecr_tracker_records.sv",
      "rtl/ecr_tracker_scanner.sv",
      "rtl/ecr_tracker_sets.sv",
      "rtl/ecr_tracker_slots.sv",
      "rtl/ecr_tracker_wants.sv",
      "rtl/ecr_top.sv",
      "tb/ecr_tb_ref_pkg.sv",
      "tb/ecr_tb_env_pkg.sv",
      "tb/ecr_tb_transport.sv",
      "tb/ecr_tb_scoreboard.sv",
      "tb/ecr_tb_apb.sv",
      "tb/ecr_tb_tap.sv",
      "tb/ecr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=basic",
      "+test=errors",
      "+test=late",
      "+test=multiseg",
      "+test=reuse",
      "+test=rate",
      "+test=matrix",
      "+test=mbist",
      "+test=resets",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ecr_engine/config.mk",
    "sdc": [
      "constraints/ecr_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "segment_cost",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
