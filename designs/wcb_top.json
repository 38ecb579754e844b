{
  "top": "wcb_top",
  "files": [
    "rtl/wcb_sram_dir.v",
    "rtl/wcb_sram_data.v",
    "rtl/wcb_clock_gate.v",
    "rtl/wcb_sync.v",
    "rtl/wcb_fifo.v",
    "rtl/wcb_slice_in.v",
    "rtl/wcb_dir.v",
    "rtl/wcb_race.v",
    "rtl/wcb_combine.v",
    "rtl/wcb_put.v",
    "rtl/wcb_slice_rsp.v",
    "rtl/wcb_slice.v",
    "rtl/wcb_reset.v",
    "rtl/wcb_ingress.v",
    "rtl/wcb_egress.v",
    "rtl/wcb_top_rsp_fifo.v",
    "rtl/wcb_rsp_merge.v",
    "rtl/wcb_top_counter.v",
    "rtl/wcb_regs.v",
    "rtl/wcb_reg_port.v",
    "rtl/wcb_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "wcb_tb",
    "files": [
      "tb/wcb_tb_pkg.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=snoop",
      "+test=races",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=backpressure",
      "+test=errors",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=review",
      "+test=groups"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wcb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "wcb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wcb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
