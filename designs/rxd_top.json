{
  "top": "rxd_top",
  "files": [
    "rtl/rxd_pkg.sv",
    "rtl/rxd_clock_gate.sv",
    "rtl/rxd_sync.sv",
    "rtl/rxd_tile*.sv",
    "rtl/rxd_top*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rxd_tb",
    "files": ["tb/cells/icg_model.sv", "tb/rxd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=bursts",
      "+test=adapt_full",
      "+test=adapt_partial",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=powerup",
      "+test=regs",
      "+test=mode_change",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxd_model.py",
  "macros": ["rxd_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxd_top/setup.tcl",
    "sdc": ["constraints/rxd_top_func.sdc", "constraints/rxd_top_shift.sdc"]
  },
  "goal": {"figure": "bench_words_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
