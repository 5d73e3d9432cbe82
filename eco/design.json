{
  "top": "palila_rdm",
  "files": [
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_cell.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/sram_512x32.sv",
    "build/eco2/src/rtl/link_capture.sv",
    "build/eco2/src/rtl/link_deserializer.sv",
    "build/eco2/src/rtl/lane_remap.sv",
    "build/eco2/src/rtl/elastic_buffer.sv",
    "build/eco2/src/rtl/parity_check.sv",
    "build/eco2/src/rtl/event_fifo.sv",
    "build/eco2/src/rtl/prefetch_queue.sv",
    "build/eco2/src/rtl/hit_buffer.sv",
    "build/eco2/src/rtl/merger.sv",
    "build/eco2/src/rtl/config_ring.sv",
    "build/eco2/src/rtl/port_slice.sv",
    "build/eco2/src/rtl/palila_rdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "p0_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "p1_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "p2_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "p3_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "p0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "palila_rdm_tb",
    "files": [
      "build/eco2/src/model/palila_rdm_model.sv",
      "build/eco2/src/tb/palila_rdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lanes,spare_rate",
      "+test=framing",
      "+test=overflow",
      "+test=ring",
      "+test=resets,spare_reset,credits",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=reset_random +seed=3",
      "+test=reset_random +seed=4",
      "+test=sweep_link",
      "+test=sweep_ring,map_change"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/palila_rdm_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/palila_rdm_func.sdc",
      "constraints/palila_rdm_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mwps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
