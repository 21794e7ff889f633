# rxd_tile: equalizer tile, hardened once and placed 16 times in rxd_top

kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the tile estimate of 25,000 cells

[limits]
ir_drop_pct = 1.0                  # tile share of the 3% static drop per rail; rxd_top holds 2.0

[routing]
top_layer = "M5"                   # tile routes on M1 to M5
top_supply_layer = "M5"            # M6 and above belong to rxd_top

# core_clk, functional: 1.0 GHz, setup uncertainty 30 ps, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# core_clk, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
