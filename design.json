{
  "top": "bosham_pcu",
  "files": [
    "rtl/pcu_pkg.sv",
    "rtl/lane_sched_pkg.sv",
    "rtl/pcu_icg.sv",
    "rtl/pcu_sync.sv",
    "rtl/pcu_rst_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/fma_unit.sv",
    "rtl/fma_array.sv",
    "rtl/lane_sfu.sv",
    "rtl/lane_precull.sv",
    "rtl/lane_post.sv",
    "rtl/lane_core.sv",
    "rtl/lane_rx.sv",
    "rtl/cb_server.sv",
    "rtl/lane_mbist.sv",
    "rtl/pcu_lane.sv",
    "rtl/pcu_reset.sv",
    "rtl/rs_dealer.sv",
    "rtl/xbar_req.sv",
    "rtl/xbar_rsp.sv",
    "rtl/sv_merge.sv",
    "rtl/apb_regs.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctl.sv",
    "rtl/bosham_pcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bosham_pcu_tb",
    "files": [
      "tb/models/pcu_fault_pkg.sv",
      "tb/pcu_tb_pkg.sv",
      "tb/bosham_pcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=latency",
      "+test=frames",
      "+test=link",
      "+test=apb",
      "+test=resets +seed=1",
      "+test=mbist +tck_period_ns=10",
      "+test=mbistload +tck_period_ns=10",
      "+test=resetvalid"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "pcu_lane"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bosham_pcu_func.sdc",
      "constraints/bosham_pcu_shift.sdc",
      "constraints/bosham_pcu_bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fullload_rate_pct",
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "model/pcu_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
