# ============================================================================
# rxd_tile.toml : sign-off configuration of rxd_tile
# ============================================================================

include = "signoff/rxd_tile.limits.toml"
design  = "designs/rxd_tile.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rxd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxd_tile_shift.sdc"]

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "build/rxd_tile/1_synth.v"
def   = "build/rxd_tile/6_final.def"
gds   = "build/rxd_tile/6_final.gds"

# ============================================================================
# Port budgets
# ============================================================================

# Every tile input is registered at its pin and driven by a row register of
# rxd_top, and every output leaves from a register, so the path outside the
# tile takes 550 ps of the cycle and the path inside it the rest.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# scan shift at 100 MHz, as at rxd_top
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location during layout, so the functional netlist is compared with scan_en and test_mode low"

# ============================================================================
# Logic
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is a tile port of the interface, but the tile's clock gates take scan_en as their test enable and the tile has no cfg_clk gate, so nothing inside reads it"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
