# ============================================================================
# power_stage.tcl : tile power at TT at an early stage
# ============================================================================

source flow/common/util.tcl

proc fail {message} {
  puts "STAGE POWER FAIL: $message"
  exit 1
}

foreach name {STAGE_DB STAGE_SAIF STAGE_SCOPE STAGE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {STAGE_DB STAGE_SAIF} {
  if {![file readable $::env($name)]} {
    fail "no readable file $::env($name)"
  }
}

# ----------------------------------------------------------------------------
# Design at TT, wires estimated from the placement
# ----------------------------------------------------------------------------

foreach lib [kit_liberty_files TT] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc constraints/rxd_tile_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Activity of one tile and its power
# ----------------------------------------------------------------------------

with_output_to_variable text {
  read_saif -scope $::env(STAGE_SCOPE) $::env(STAGE_SAIF)
}
if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
  fail "no activity read: [string trim $text]"
}
report_power -digits 4 > $::env(STAGE_REPORT)
set total [lrange [sta::design_power [sta::cmd_scene]] 0 3]
puts "stage power: [format %.4f [expr {[lindex $total 3] * 1e3}]] mW for one tile, $annotated pins annotated"

# STAGE_CELLS, where set, takes the power of every cell for the breakdown.
if {[info exists ::env(STAGE_CELLS)] && $::env(STAGE_CELLS) ne ""} {
  set cells_out [open $::env(STAGE_CELLS) w]
  foreach cell [get_cells *] {
    set part [sta::instance_power $cell [sta::cmd_scene]]
    puts $cells_out "CELL workload [get_full_name $cell] [get_property $cell ref_name] [join [lrange $part 0 3] { }]"
  }
  close $cells_out
}
