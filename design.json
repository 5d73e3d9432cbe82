{
  "top": "palila_rdm",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/link_capture.sv",
    "rtl/link_deserializer.sv",
    "rtl/lane_remap.sv",
    "rtl/elastic_buffer.sv",
    "rtl/parity_check.sv",
    "rtl/event_fifo.sv",
    "rtl/prefetch_queue.sv",
    "rtl/hit_buffer.sv",
    "rtl/merger.sv",
    "rtl/config_ring.sv",
    "rtl/port_slice.sv",
    "rtl/palila_rdm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5, "target_ns": 8.5},
    {"port": "p0_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "p1_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "p2_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "p3_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "cfg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "p0_rst_n", "active": "low", "sync": false},
    {"port": "p1_rst_n", "active": "low", "sync": false},
    {"port": "p2_rst_n", "active": "low", "sync": false},
    {"port": "p3_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "palila_rdm_tb",
    "files": ["build/src/model/palila_rdm_model.sv", "build/src/tb/palila_rdm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=lanes,spare_rate,frame_source_map", "+test=framing", "+test=overflow", "+test=ring,snapshot_withdrawn,stale_spare_map", "+test=resets,spare_reset,credits", "+test=reset_random +seed=1", "+test=reset_random +seed=2", "+test=reset_random +seed=3", "+test=reset_random +seed=4", "+test=sweep_link,frame_source_reset,frame_source_load", "+test=sweep_ring,map_change,update_in_reset,spare_update_in_reset,update_after_ring_reset"]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/model/palila_rdm_model.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/palila_rdm_func.sdc", "constraints/palila_rdm_shift.sdc"]},
  "goal": {"figure": "bench_sustained_mwps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
