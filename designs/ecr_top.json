{
  "top": "ecr_top",
  "files": [
    "rtl/ecr_pkg.sv",
    "rtl/ecr_tracker_pkg.sv",
    "rtl/ecr_apb_core_side.sv",
    "rtl/ecr_apb_regs.sv",
    "rtl/ecr_channel_stage.sv",
    "rtl/ecr_clock_ctrl.sv",
    "rtl/ecr_clock_gate.sv",
    "rtl/ecr_clock_mux.sv",
    "rtl/ecr_engine.sv",
    "rtl/ecr_engine_crc.sv",
    "rtl/ecr_engine_egress.sv",
    "rtl/ecr_engine_ingress.sv",
    "rtl/ecr_engine_jobs.sv",
    "rtl/ecr_engine_landing.sv",
    "rtl/ecr_engine_mac.sv",
    "rtl/ecr_engine_mbist.sv",
    "rtl/ecr_engine_outbuf.sv",
    "rtl/ecr_ingress.sv",
    "rtl/ecr_job_bus.sv",
    "rtl/ecr_matrix_cache.sv",
    "rtl/ecr_mbist_ctrl.sv",
    "rtl/ecr_merge.sv",
    "rtl/ecr_regfile_128x64.sv",
    "rtl/ecr_reset_sync.sv",
    "rtl/ecr_splitter.sv",
    "rtl/ecr_sram_256x128.sv",
    "rtl/ecr_sram_64x256.sv",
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
    "rtl/ecr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ecr_top_tb",
    "files": [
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
      "+test=workload",
      "+test=waiting_decode,held_deadline,miss_abandon,coef_wait_abandon +seed=3",
      "+test=resetports,apbreset,tapidle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "ecr_engine",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ecr_top/config.mk",
    "sdc": [
      "constraints/ecr_top/func.sdc"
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
