{
  "top": "kazoo_dbl",
  "files": [
    "rtl/kdb_sync.sv",
    "rtl/kdb_reset_sync.sv",
    "rtl/kdb_clock_gate.sv",
    "rtl/kdb_sram_256x64.sv",
    "rtl/kdb_sram_256x128.sv",
    "rtl/kdb_stream_in.sv",
    "rtl/kdb_line_timing.sv",
    "rtl/kdb_line_buffer.sv",
    "rtl/kdb_window.sv",
    "rtl/kdb_stream_out.sv",
    "rtl/kdb_grid_store.sv",
    "rtl/kdb_coef_interp.sv",
    "rtl/kdb_mult_array.sv",
    "rtl/kdb_noise_ctrl.sv",
    "rtl/kdb_ring_node.sv",
    "rtl/kdb_regs.sv",
    "rtl/kdb_cdc.sv",
    "rtl/kdb_mbist.sv",
    "rtl/kazoo_dbl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kazoo_dbl_tb",
    "files": ["tb/kazoo_dbl_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=blanking",
      "+test=backpressure",
      "+test=frames",
      "+test=resets",
      "+test=wide",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_grid_store.u_ram_odd",
      "+test=errors",
      "+test=flat256",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kdb_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/kazoo_dbl_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
