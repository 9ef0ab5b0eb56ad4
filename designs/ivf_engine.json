{
  "top": "ivf_engine",
  "files": [
    "rtl/ivf_pkg.sv",
    "rtl/adder_tree.sv",
    "rtl/cand_rings.sv",
    "rtl/chn_ingress.sv",
    "rtl/clk_div2.sv",
    "rtl/clk_mux2.sv",
    "rtl/csr_regs.sv",
    "rtl/expand_ctrl.sv",
    "rtl/filter.sv",
    "rtl/ivf_engine.sv",
    "rtl/ivf_part.sv",
    "rtl/jtag_tap.sv",
    "rtl/key_less.sv",
    "rtl/lane_square.sv",
    "rtl/list_dir.sv",
    "rtl/mbist_march.sv",
    "rtl/merge_heap.sv",
    "rtl/part_counts.sv",
    "rtl/part_ingress.sv",
    "rtl/part_link.sv",
    "rtl/predicate.sv",
    "rtl/probe_ranker.sv",
    "rtl/qry_ingress.sv",
    "rtl/query_store.sv",
    "rtl/ram_128x64.sv",
    "rtl/ram_2048x39.sv",
    "rtl/ram_256x64.sv",
    "rtl/ram_64x256.sv",
    "rtl/res_egress.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/score_lanes.sv",
    "rtl/seq_multiply.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "jtag_tck",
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
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivf_tb",
    "files": [
      "tb/ivf_tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/jtag_driver.sv",
      "tb/chn_model.sv",
      "tb/noc_source.sv",
      "tb/res_sink.sv",
      "tb/dsc_scoreboard.sv",
      "tb/ivf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=allpass",
      "+test=stale",
      "+test=expand",
      "+test=limits",
      "+test=backpressure",
      "+test=tlast",
      "+test=resets",
      "+test=csr",
      "+test=mixed",
      "+test=tap_bist",
      "+test=bist_fault"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ivf_model.py",
  "macros": [
    "ivf_part",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ivf_engine/config.mk",
    "sdc": [
      "constraints/ivf_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_cycles_per_kentry",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
