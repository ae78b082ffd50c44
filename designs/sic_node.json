{
  "top": "sic_node",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/node_cancel.sv",
    "rtl/node_chain.sv",
    "rtl/node_est.sv",
    "rtl/node_gram.sv",
    "rtl/node_ingest.sv",
    "rtl/node_lane.sv",
    "rtl/node_mf.sv",
    "rtl/node_multiples.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sic_node.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_fe",
      "period_ns": 2.0346,
      "target_ns": 2.0346
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sic_top_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=gaps",
      "+test=fullscale",
      "+test=update",
      "+test=cold_start",
      "+test=reset_alone",
      "+test=reset_all",
      "+test=ring",
      "+test=realign",
      "+test=busy",
      "+test=scan"
    ],
    "files": [
      "rtl/lockup_latch.sv",
      "rtl/sic_top.sv",
      "rtl/sram_256x64.sv",
      "rtl/top_est.sv",
      "rtl/top_launch.sv",
      "rtl/top_order.sv",
      "rtl/top_slicer.sv",
      "rtl/top_softbuf.sv",
      "tb/est_source.sv",
      "tb/fe_source.sv",
      "tb/ring_master.sv",
      "tb/soft_monitor.sv",
      "tb/sic_top_tb.sv"
    ],
    "instance": "dut.u_node0"
  },
  "spec": "doc/plan.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sic_node.func.sdc"
    ]
  },
  "goal": {
    "figure": "re_cycles_times_macs",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
