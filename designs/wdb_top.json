{
  "top": "wdb_top",
  "files": [
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/macros/fakeregfile_32x46.v",
    "rtl/wdb_rf64x64.sv",
    "rtl/wdb_slice_cam.sv",
    "rtl/wdb_slice_ctrl.sv",
    "rtl/wdb_slice_age.sv",
    "rtl/wdb_slice_data.sv",
    "rtl/wdb_slice.sv",
    "rtl/wdb_icg.sv",
    "rtl/wdb_sync.sv",
    "rtl/wdb_sync_reset.sv",
    "rtl/wdb_rf32x46.sv",
    "rtl/wdb_clkrst.sv",
    "rtl/wdb_regs.sv",
    "rtl/wdb_ingress.sv",
    "rtl/wdb_banks.sv",
    "rtl/wdb_sched.sv",
    "rtl/wdb_staging.sv",
    "rtl/wdb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdb_tb",
    "files": [
      "tb/wdb_bench_pkg.sv",
      "tb/wdb_ref_model.sv",
      "tb/wdb_ddr5_checker.sv",
      "tb/wdb_arbiter.sv",
      "tb/wdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=collide",
      "+test=drain_empty",
      "+test=void",
      "+test=onegroup+slice_entries",
      "+test=lookup_hammer",
      "+test=nofind",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_reset",
      "+test=csr+csr_core_reset+empty_lookups+rank_run_zero"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "wdb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wdb_top/config.mk",
    "sdc": [
      "constraints/wdb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
