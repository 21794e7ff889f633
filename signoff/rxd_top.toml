# ============================================================================
# rxd_top.toml : sign-off configuration of rxd_top
# ============================================================================

include = "signoff/rxd_top.limits.toml"
design  = "designs/rxd_top.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rxd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxd_top_shift.sdc"]

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "build/rxd_top/1_synth.v"
def   = "build/rxd_top/3_place.def"
gds   = "build/rxd_top/6_final.gds"

# ============================================================================
# Hardened tile
# ============================================================================

[[macro]]
name = "rxd_tile"
lef  = "build/rxd_tile/views/rxd_tile.lef"
gds  = "build/rxd_tile/6_final.gds"
lib  = { slow = "build/rxd_tile/views/rxd_tile_ss.lib", typical = "build/rxd_tile/views/rxd_tile_tt.lib", fast = "build/rxd_tile/views/rxd_tile_ff.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location during layout, so the functional netlist is compared with scan_en and test_mode low"

# ============================================================================
# Resets
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset port enters through its own two-flop synchronizer on core_clk, which both assertion and release pass"

[[crossing]]
scheme = "static"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets inactive during scan shift, and the synchronizers stay outside the chains"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
