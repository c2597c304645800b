{
  "top": "tsm",
  "files": [
    "rtl/tsm_clock_gate.sv",
    "rtl/tsm_reset_sync.sv",
    "rtl/tsm_sram.sv",
    "rtl/tsm_crossing.sv",
    "rtl/tsm_link_crossing.sv",
    "rtl/tsm_config.sv",
    "rtl/tsm_link_write.sv",
    "rtl/tsm_buffer_read.sv",
    "rtl/tsm_ghost_compare.sv",
    "rtl/tsm_oot_compare.sv",
    "rtl/tsm_sort.sv",
    "rtl/tsm_readout_pipe.sv",
    "rtl/tsm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.3167, "target_ns": 8.3167},
    {"port": "ro_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ro_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tsm_tb",
    "files": ["tb/tsm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=orbit", "+test=positions", "+test=config", "+test=resets", "+test=offset", "+test=resync", "+test=pairs", "+test=scan", "+test=offset_resync"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsm_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/tsm_func.sdc"]},
  "goal": {"figure": "bench_crossing_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
