{
  "top": "dht_top",
  "files": [
    "rtl/dht_accept.sv",
    "rtl/dht_clock_gate.sv",
    "rtl/dht_cluster.sv",
    "rtl/dht_cmd.sv",
    "rtl/dht_config.sv",
    "rtl/dht_frame.sv",
    "rtl/dht_front.sv",
    "rtl/dht_lane_fifo.sv",
    "rtl/dht_lb_readout.sv",
    "rtl/dht_lb_write.sv",
    "rtl/dht_merge.sv",
    "rtl/dht_part.sv",
    "rtl/dht_part_config.sv",
    "rtl/dht_part_counters.sv",
    "rtl/dht_reset_sync.sv",
    "rtl/dht_sram_256x64.sv",
    "rtl/dht_sram_512x16.sv",
    "rtl/dht_sram_512x64.sv",
    "rtl/dht_sync.sv",
    "rtl/dht_timer.sv",
    "rtl/dht_tof.sv",
    "rtl/dht_top.sv",
    "rtl/dht_top_counters.sv",
    "rtl/dht_top_lane.sv",
    "rtl/dht_top_reset.sv",
    "rtl/dht_trigger.sv",
    "rtl/dht_trigger_fifo.sv",
    "rtl/dht_trigger_link.sv",
    "rtl/dht_vertex_lane.sv",
    "rtl/dht_walk.sv",
    "rtl/dht_window.sv",
    "rtl/dht_window_entry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "clk_link",
      "period_ns": 6.2375,
      "target_ns": 6.2375
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dht_tb",
    "files": [
      "tb/dht_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=accepts",
      "+test=lbmap",
      "+test=lateness",
      "+test=resync",
      "+test=trigfull",
      "+test=runoff",
      "+test=core_reset",
      "+test=link_reset",
      "+test=boundaries"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dht_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "dht_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dht_top/setup.tcl",
    "sdc": [
      "constraints/dht_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
