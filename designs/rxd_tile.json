{
  "top": "rxd_tile",
  "files": [
    "rtl/rxd_pkg.sv",
    "rtl/rxd_clock_gate.sv",
    "rtl/rxd_tile*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_in", "active": "high", "sync": true},
  "bench": {
    "top": "rxd_tb",
    "files": ["rtl/rxd_sync.sv", "rtl/rxd_top*.sv", "tb/cells/icg_model.sv", "tb/rxd_tb.sv"],
    "inc": [],
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxd_tile/setup.tcl",
    "sdc": ["constraints/rxd_tile_func.sdc", "constraints/rxd_tile_shift.sdc"]
  },
  "goal": {"figure": "bench_words_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
