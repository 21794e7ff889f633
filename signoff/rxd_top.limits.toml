# rxd_top: one receive lane, 16 rxd_tile instances beside a central spine

kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the top-level estimate of 14,000 cells, tiles excluded

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop per rail; rxd_tile holds 1.0

[routing]
top_layer = "M7"                   # signals up to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# core_clk, functional: 1.0 GHz, setup uncertainty 30 ps, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# cfg_clk, functional: core_clk divided by two inside rxd_top
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# core_clk, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# cfg_clk in shift, where the SDC defines it: it then runs at the shift rate
[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

# ADC gearbox word, functional
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# symbols to the FEC, functional
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite on cfg_clk, functional
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port in functional mode (clock, resets, cfg_phase, test controls)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift: 30% of the 10 ns shift period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained full-load run: one word accepted and one word of symbols delivered per cycle
[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

# ADC word at adc_data to its symbols at sym_data, in core_clk cycles
[[goal]]
figure = "bench_latency_cycles"
max = 15

# outline at RTL freeze: 176.256 by 540.0 um, from the tile's 60% starting
# utilization, two columns of eight tiles, the spine and 8.64 um channels
[[goal]]
figure = "die_area_um2"
max = 95178.3
