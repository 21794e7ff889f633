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
# Logic
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every access is answered OKAY, unmapped and read-only addresses included, as the interface description states"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words at word addresses, so the two byte-address bits below the word are ignored, and byte lanes are chosen by the write strobes"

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

# The outline goal (176.256 by 540.0 um, datasheet section 7.3) stands in
# rxd_top.limits.toml.

# ============================================================================
# Faults of the design review
# ============================================================================

# DR-1: symbols leave 15 cycles after their word
[[fault]]
patch = "tests/faults/dr1_late_symbols.patch"
fails = "bench:run/test=workload"

# DR-2: late entry gate after idle
[[fault]]
patch = "tests/faults/dr2_late_entry_gate.patch"
fails = "bench:run/test=bursts"

# DR-3: tap updates land on a cycle, not a word
[[fault]]
patch = "tests/faults/dr3_cycle_tap_update.patch"
fails = "bench:run/test=adapt_partial"

# DR-4: reset behind a closed gate
[[fault]]
patch = "tests/faults/dr4_reset_behind_gate.patch"
fails = "bench:run/test=core_reset"

# DR-5: cfg reset lost while cfg_clk is stopped
[[fault]]
patch = "tests/faults/dr5_lost_cfg_reset.patch"
fails = "bench:run/test=powerup"

# DR-6: mode change splits the words in flight
[[fault]]
patch = "tests/faults/dr6_split_mode_change.patch"
fails = "bench:run/test=mode_change"

# DR-10: IIR decay as a plain arithmetic shift
[[fault]]
patch = "tests/faults/dr10_plain_shift_decay.patch"
fails = "bench:run/test=saturation"

# SR-1: handshake outputs masked by the raw core reset
[[fault]]
patch = "tests/faults/sr1_async_reset_mask.patch"
fails = "bench:run/test=core_reset"

# SR-2: working registers not reloaded after a core reset
[[fault]]
patch = "tests/faults/sr2_no_working_reload.patch"
fails = "bench:run/test=core_reset"

# SR-3: cfg reset clears the working registers
[[fault]]
patch = "tests/faults/sr3_cfg_reset_working.patch"
fails = "bench:run/test=cfg_reset"

# SR-4: idle configuration write behind a closed entry gate
[[fault]]
patch = "tests/faults/sr4_closed_entry_gate.patch"
fails = "bench:run/test=bursts"

# SR-5: old segment's IIR state after a mode change
[[fault]]
patch = "tests/faults/sr5_old_segment_state.patch"
fails = "bench:run/test=mode_change"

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
  ["M9",   22.140,   25.000],
  ["M9",   28.620,   25.000],
  ["M9",   67.500,   25.000],
  ["M9",   73.980,   25.000],
  ["M9",   80.460,   25.000],
  ["M9",  119.340,   25.000],
  ["M9",  125.820,   25.000],
  ["M9",  132.300,   25.000],
  ["M9",  171.180,   25.000],
  ["M9",   22.140,   75.000],
  ["M9",   28.620,   75.000],
  ["M9",   67.500,   75.000],
  ["M9",   73.980,   75.000],
  ["M9",   80.460,   75.000],
  ["M9",  119.340,   75.000],
  ["M9",  125.820,   75.000],
  ["M9",  132.300,   75.000],
  ["M9",  171.180,   75.000],
  ["M9",   22.140,  125.000],
  ["M9",   28.620,  125.000],
  ["M9",   67.500,  125.000],
  ["M9",   73.980,  125.000],
  ["M9",   80.460,  125.000],
  ["M9",  119.340,  125.000],
  ["M9",  125.820,  125.000],
  ["M9",  132.300,  125.000],
  ["M9",  171.180,  125.000],
  ["M9",   22.140,  175.000],
  ["M9",   28.620,  175.000],
  ["M9",   67.500,  175.000],
  ["M9",   73.980,  175.000],
  ["M9",   80.460,  175.000],
  ["M9",  119.340,  175.000],
  ["M9",  125.820,  175.000],
  ["M9",  132.300,  175.000],
  ["M9",  171.180,  175.000],
  ["M9",   22.140,  225.000],
  ["M9",   28.620,  225.000],
  ["M9",   67.500,  225.000],
  ["M9",   73.980,  225.000],
  ["M9",   80.460,  225.000],
  ["M9",  119.340,  225.000],
  ["M9",  125.820,  225.000],
  ["M9",  132.300,  225.000],
  ["M9",  171.180,  225.000],
  ["M9",   22.140,  275.000],
  ["M9",   28.620,  275.000],
  ["M9",   67.500,  275.000],
  ["M9",   73.980,  275.000],
  ["M9",   80.460,  275.000],
  ["M9",  119.340,  275.000],
  ["M9",  125.820,  275.000],
  ["M9",  132.300,  275.000],
  ["M9",  171.180,  275.000],
  ["M9",   22.140,  325.000],
  ["M9",   28.620,  325.000],
  ["M9",   67.500,  325.000],
  ["M9",   73.980,  325.000],
  ["M9",   80.460,  325.000],
  ["M9",  119.340,  325.000],
  ["M9",  125.820,  325.000],
  ["M9",  132.300,  325.000],
  ["M9",  171.180,  325.000],
  ["M9",   22.140,  375.000],
  ["M9",   28.620,  375.000],
  ["M9",   67.500,  375.000],
  ["M9",   73.980,  375.000],
  ["M9",   80.460,  375.000],
  ["M9",  119.340,  375.000],
  ["M9",  125.820,  375.000],
  ["M9",  132.300,  375.000],
  ["M9",  171.180,  375.000],
  ["M9",   22.140,  425.000],
  ["M9",   28.620,  425.000],
  ["M9",   67.500,  425.000],
  ["M9",   73.980,  425.000],
  ["M9",   80.460,  425.000],
  ["M9",  119.340,  425.000],
  ["M9",  125.820,  425.000],
  ["M9",  132.300,  425.000],
  ["M9",  171.180,  425.000],
  ["M9",   22.140,  475.000],
  ["M9",   28.620,  475.000],
  ["M9",   67.500,  475.000],
  ["M9",   73.980,  475.000],
  ["M9",   80.460,  475.000],
  ["M9",  119.340,  475.000],
  ["M9",  125.820,  475.000],
  ["M9",  132.300,  475.000],
  ["M9",  171.180,  475.000],
  ["M9",   22.140,  525.000],
  ["M9",   28.620,  525.000],
  ["M9",   67.500,  525.000],
  ["M9",   73.980,  525.000],
  ["M9",   80.460,  525.000],
  ["M9",  119.340,  525.000],
  ["M9",  125.820,  525.000],
  ["M9",  132.300,  525.000],
  ["M9",  171.180,  525.000],
]
sources.VDD = [
  ["M9",   44.580,   50.000],
  ["M9",   51.060,   50.000],
  ["M9",   57.540,   50.000],
  ["M9",   96.420,   50.000],
  ["M9",  102.900,   50.000],
  ["M9",  148.260,   50.000],
  ["M9",  154.740,   50.000],
  ["M9",   44.580,  100.000],
  ["M9",   51.060,  100.000],
  ["M9",   57.540,  100.000],
  ["M9",   96.420,  100.000],
  ["M9",  102.900,  100.000],
  ["M9",  148.260,  100.000],
  ["M9",  154.740,  100.000],
  ["M9",   44.580,  150.000],
  ["M9",   51.060,  150.000],
  ["M9",   57.540,  150.000],
  ["M9",   96.420,  150.000],
  ["M9",  102.900,  150.000],
  ["M9",  148.260,  150.000],
  ["M9",  154.740,  150.000],
  ["M9",   44.580,  200.000],
  ["M9",   51.060,  200.000],
  ["M9",   57.540,  200.000],
  ["M9",   96.420,  200.000],
  ["M9",  102.900,  200.000],
  ["M9",  148.260,  200.000],
  ["M9",  154.740,  200.000],
  ["M9",   44.580,  250.000],
  ["M9",   51.060,  250.000],
  ["M9",   57.540,  250.000],
  ["M9",   96.420,  250.000],
  ["M9",  102.900,  250.000],
  ["M9",  148.260,  250.000],
  ["M9",  154.740,  250.000],
  ["M9",   44.580,  300.000],
  ["M9",   51.060,  300.000],
  ["M9",   57.540,  300.000],
  ["M9",   96.420,  300.000],
  ["M9",  102.900,  300.000],
  ["M9",  148.260,  300.000],
  ["M9",  154.740,  300.000],
  ["M9",   44.580,  350.000],
  ["M9",   51.060,  350.000],
  ["M9",   57.540,  350.000],
  ["M9",   96.420,  350.000],
  ["M9",  102.900,  350.000],
  ["M9",  148.260,  350.000],
  ["M9",  154.740,  350.000],
  ["M9",   44.580,  400.000],
  ["M9",   51.060,  400.000],
  ["M9",   57.540,  400.000],
  ["M9",   96.420,  400.000],
  ["M9",  102.900,  400.000],
  ["M9",  148.260,  400.000],
  ["M9",  154.740,  400.000],
  ["M9",   44.580,  450.000],
  ["M9",   51.060,  450.000],
  ["M9",   57.540,  450.000],
  ["M9",   96.420,  450.000],
  ["M9",  102.900,  450.000],
  ["M9",  148.260,  450.000],
  ["M9",  154.740,  450.000],
  ["M9",   44.580,  500.000],
  ["M9",   51.060,  500.000],
  ["M9",   57.540,  500.000],
  ["M9",   96.420,  500.000],
  ["M9",  102.900,  500.000],
  ["M9",  148.260,  500.000],
  ["M9",  154.740,  500.000],
]
