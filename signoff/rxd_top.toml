# ============================================================================
# rxd_top.toml : sign-off configuration of rxd_top
# ============================================================================

include  = "signoff/rxd_top.limits.toml"
design   = "designs/rxd_top.json"
patience = 3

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
def   = "build/rxd_top/6_final.def"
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

# Supply bumps stand on a 50 um grid for each rail, VDD shifted by half a
# pitch against VSS, and each feeds the M9 straps of its net under its
# 16 um pad, at the pad's centre. The points are those that the grid
# script reports in build/rxd_top/reports/feed_points.toml.
sources.VSS = [
  ["M9",   17.280,   25.000],
  ["M9",   30.240,   25.000],
  ["M9",   69.120,   25.000],
  ["M9",   82.080,   25.000],
  ["M9",  120.960,   25.000],
  ["M9",  172.800,   25.000],
  ["M9",   17.280,   75.000],
  ["M9",   30.240,   75.000],
  ["M9",   69.120,   75.000],
  ["M9",   82.080,   75.000],
  ["M9",  120.960,   75.000],
  ["M9",  172.800,   75.000],
  ["M9",   17.280,  125.000],
  ["M9",   30.240,  125.000],
  ["M9",   69.120,  125.000],
  ["M9",   82.080,  125.000],
  ["M9",  120.960,  125.000],
  ["M9",  172.800,  125.000],
  ["M9",   17.280,  175.000],
  ["M9",   30.240,  175.000],
  ["M9",   69.120,  175.000],
  ["M9",   82.080,  175.000],
  ["M9",  120.960,  175.000],
  ["M9",  172.800,  175.000],
  ["M9",   17.280,  225.000],
  ["M9",   30.240,  225.000],
  ["M9",   69.120,  225.000],
  ["M9",   82.080,  225.000],
  ["M9",  120.960,  225.000],
  ["M9",  172.800,  225.000],
  ["M9",   17.280,  275.000],
  ["M9",   30.240,  275.000],
  ["M9",   69.120,  275.000],
  ["M9",   82.080,  275.000],
  ["M9",  120.960,  275.000],
  ["M9",  172.800,  275.000],
  ["M9",   17.280,  325.000],
  ["M9",   30.240,  325.000],
  ["M9",   69.120,  325.000],
  ["M9",   82.080,  325.000],
  ["M9",  120.960,  325.000],
  ["M9",  172.800,  325.000],
  ["M9",   17.280,  375.000],
  ["M9",   30.240,  375.000],
  ["M9",   69.120,  375.000],
  ["M9",   82.080,  375.000],
  ["M9",  120.960,  375.000],
  ["M9",  172.800,  375.000],
  ["M9",   17.280,  425.000],
  ["M9",   30.240,  425.000],
  ["M9",   69.120,  425.000],
  ["M9",   82.080,  425.000],
  ["M9",  120.960,  425.000],
  ["M9",  172.800,  425.000],
  ["M9",   17.280,  475.000],
  ["M9",   30.240,  475.000],
  ["M9",   69.120,  475.000],
  ["M9",   82.080,  475.000],
  ["M9",  120.960,  475.000],
  ["M9",  172.800,  475.000],
  ["M9",   17.280,  525.000],
  ["M9",   30.240,  525.000],
  ["M9",   69.120,  525.000],
  ["M9",   82.080,  525.000],
  ["M9",  120.960,  525.000],
  ["M9",  172.800,  525.000],
]
sources.VDD = [
  ["M9",   45.200,   50.000],
  ["M9",   97.040,   50.000],
  ["M9",  148.880,   50.000],
  ["M9",   45.200,  100.000],
  ["M9",   97.040,  100.000],
  ["M9",  148.880,  100.000],
  ["M9",   45.200,  150.000],
  ["M9",   97.040,  150.000],
  ["M9",  148.880,  150.000],
  ["M9",   45.200,  200.000],
  ["M9",   97.040,  200.000],
  ["M9",  148.880,  200.000],
  ["M9",   45.200,  250.000],
  ["M9",   97.040,  250.000],
  ["M9",  148.880,  250.000],
  ["M9",   45.200,  300.000],
  ["M9",   97.040,  300.000],
  ["M9",  148.880,  300.000],
  ["M9",   45.200,  350.000],
  ["M9",   97.040,  350.000],
  ["M9",  148.880,  350.000],
  ["M9",   45.200,  400.000],
  ["M9",   97.040,  400.000],
  ["M9",  148.880,  400.000],
  ["M9",   45.200,  450.000],
  ["M9",   97.040,  450.000],
  ["M9",  148.880,  450.000],
  ["M9",   45.200,  500.000],
  ["M9",   97.040,  500.000],
  ["M9",  148.880,  500.000],
]
