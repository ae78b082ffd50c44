{
  "top": "sic_top",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/lockup_latch.sv",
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
    "rtl/sic_top.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/sync_cell.sv",
    "rtl/top_est.sv",
    "rtl/top_launch.sv",
    "rtl/top_order.sv",
    "rtl/top_slicer.sv",
    "rtl/top_softbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_fe0",
      "period_ns": 2.0346,
      "target_ns": 2.0346
    },
    {
      "port": "clk_fe1",
      "period_ns": 2.0346,
      "target_ns": 2.0346
    },
    {
      "port": "clk_fe2",
      "period_ns": 2.0346,
      "target_ns": 2.0346
    },
    {
      "port": "clk_fe3",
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
      "port": "rst_fe0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe3_n",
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
      "+test=update,update_waiting,noise_write",
      "+test=cold_start,first_launch,realign_early",
      "+test=reset_alone,realign_skew",
      "+test=reset_all,launch_sweep",
      "+test=ring,status_reads",
      "+test=realign,realign_late",
      "+test=busy",
      "+test=scan"
    ],
    "files": [
      "tb/est_source.sv",
      "tb/fe_source.sv",
      "tb/ring_master.sv",
      "tb/soft_monitor.sv",
      "tb/sic_top_tb.sv"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "sic_node"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/sic_top.func.sdc"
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
