{
  "top": "hsr_top",
  "files": [
    "rtl/hsr_pkg.sv",
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_sync.sv",
    "rtl/hsr_reset_sync.sv",
    "rtl/hsr_pt_stage.sv",
    "rtl/hsr_part_setup.sv",
    "rtl/hsr_lane.sv",
    "rtl/hsr_pixel_state.sv",
    "rtl/hsr_drain.sv",
    "rtl/hsr_part.sv",
    "rtl/hsr_sram_256x32.sv",
    "rtl/hsr_store.sv",
    "rtl/hsr_loader.sv",
    "rtl/hsr_sequencer.sv",
    "rtl/hsr_watchdog.sv",
    "rtl/hsr_merger.sv",
    "rtl/hsr_regs.sv",
    "rtl/hsr_cfg_bridge.sv",
    "rtl/hsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "cfg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hsr_tb",
    "files": [
      "model/hsr_model_pkg.sv",
      "tb/hsr_tb_pkg.sv",
      "tb/hsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=passthrough", "+test=overrun", "+test=random", "+test=errors", "+test=drain", "+test=core_reset", "+test=cfg_reset", "+test=reset_length", "+test=registers", "+test=planes"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hsr_model_pkg.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "hsr_part"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/hsr_top/setup.tcl",
    "sdc": ["constraints/hsr_top.func.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
