{
  "top": "leine_hsu",
  "files": [
    "rtl/hsu_anode_fifo.v",
    "rtl/hsu_bank.v",
    "rtl/hsu_binner.v",
    "rtl/hsu_centroid_divider.v",
    "rtl/hsu_clock_gate.v",
    "rtl/hsu_clock_mux.v",
    "rtl/hsu_combiner.v",
    "rtl/hsu_combiner_centroid.v",
    "rtl/hsu_event_bus.v",
    "rtl/hsu_link_rx.v",
    "rtl/hsu_merge.v",
    "rtl/hsu_merge_link.v",
    "rtl/hsu_merge_sync.v",
    "rtl/hsu_merge_watch.v",
    "rtl/hsu_readout.v",
    "rtl/hsu_reset_sync.v",
    "rtl/hsu_ring.v",
    "rtl/hsu_sram_1024x32.v",
    "rtl/hsu_sram_256x32.v",
    "rtl/hsu_status.v",
    "rtl/hsu_status_counter.v",
    "rtl/hsu_sync_cell.v",
    "rtl/hsu_sync_queue.v",
    "rtl/hsu_core.v",
    "rtl/leine_hsu.v"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link0_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link1_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link2_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link3_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "leine_hsu_tb",
    "files": [
      "tb/leine_hsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset",
      "+test=pixels",
      "+test=links",
      "+test=arming",
      "+test=hotcolumn",
      "+test=synclane",
      "+test=overflow",
      "+test=ring",
      "+test=wrapstop",
      "+test=armaside"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hsu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "flow/leine_hsu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
