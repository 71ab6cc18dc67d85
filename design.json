{
  "top": "gharial_cce",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/cce_axi.sv",
    "rtl/cce_bbr.sv",
    "rtl/cce_cbrt.sv",
    "rtl/cce_clk_div.sv",
    "rtl/cce_commit.sv",
    "rtl/cce_credit.sv",
    "rtl/cce_csa.sv",
    "rtl/cce_csa_tree.sv",
    "rtl/cce_csr.sv",
    "rtl/cce_cubic.sv",
    "rtl/cce_digit_rows.sv",
    "rtl/cce_div.sv",
    "rtl/cce_egress.sv",
    "rtl/cce_icg.sv",
    "rtl/cce_inflight.sv",
    "rtl/cce_ingress.sv",
    "rtl/cce_issue.sv",
    "rtl/cce_lane.sv",
    "rtl/cce_mul.sv",
    "rtl/cce_row_sum.sv",
    "rtl/cce_rst_sync.sv",
    "rtl/cce_sram.sv",
    "rtl/gharial_cce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gharial_cce_tb",
    "files": [
      "model/cce_model_pkg.sv",
      "tb/cce_tb_pkg.sv",
      "tb/cce_tb_scoreboard.sv",
      "tb/gharial_cce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=forward",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=axi",
      "+test=cbrt",
      "+test=arith",
      "+test=resets +verilator+rand+reset+2",
      "+test=idle",
      "+test=quarter",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gharial_cce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
