# ============================================================================
# power.tcl : cell power of both levels at TT
# ============================================================================

source flow/common/util.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    fail "no readable file $path"
  }
  return $path
}

set top_netlist  [input_file [setting POWER_TOP_NETLIST]]
set top_spef     [input_file [setting POWER_TOP_SPEF]]
set tile_netlist [input_file [setting POWER_TILE_NETLIST]]
set tile_spef    [input_file [setting POWER_TILE_SPEF]]
set activity_dir [setting POWER_ACTIVITY_DIR]
set scope        [setting POWER_SCOPE]
set report_file  [setting POWER_REPORT]
set runs         {workload partial idle}
if {[info exists ::env(POWER_RUNS)] && $::env(POWER_RUNS) ne ""} {
  set runs $::env(POWER_RUNS)
}
set tile_master  rxd_tile
set tile_count   16
file delete $report_file

# POWER_CELL_REPORT, where set, names a file that takes the power of every
# leaf cell in the runs of POWER_CELL_RUNS (default: workload), for the
# breakdown by register class, unit and clock part.
set cell_report ""
set cell_runs {workload}
if {[info exists ::env(POWER_CELL_REPORT)] && $::env(POWER_CELL_REPORT) ne ""} {
  set cell_report $::env(POWER_CELL_REPORT)
  file delete $cell_report
  if {[info exists ::env(POWER_CELL_RUNS)] && $::env(POWER_CELL_RUNS) ne ""} {
    set cell_runs $::env(POWER_CELL_RUNS)
  }
}

# ----------------------------------------------------------------------------
# Design at TT
# ----------------------------------------------------------------------------

foreach lib [kit_liberty_files TT] {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design rxd_top

set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] instances of $tile_master, expected $tile_count"
}

read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# Switching power needs every loaded net's wire, so a driver may lack
# parasitics only where its net has no load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set stated 0
set bare {}
foreach line [split $annotation \n] {
  set text [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $text -> count]} {
    incr stated $count
    continue
  }
  if {$text eq ""} {
    continue
  }
  set pin [get_pins -quiet $text]
  if {[llength $pin] != 1} {
    fail "unparsed line in the parasitic annotation report: $text"
  }
  incr stated -1
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] > 0 && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net]] > 0)} {
    lappend bare $text
  }
}
if {$stated != 0} {
  fail "the parasitic annotation report lists a different number of drivers than it states"
}
if {[llength $bare] > 0} {
  fail "[llength $bare] drivers with loads have no parasitics, first [lindex $bare 0]"
}

set ::clock_tree_built 1
read_sdc constraints/rxd_top_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

# Internal, switching, leakage and total power of a list of cells
proc cell_power {cells} {
  set sum {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set sum [lmap total $sum part [sta::instance_power $cell [sta::cmd_scene]] {
      expr {$total + $part}
    }]
  }
  return $sum
}

proc activity_counts {} {
  with_output_to_variable text {report_activity_annotation}
  set counts [dict create]
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
      fail "unparsed line in the activity annotation report: $line"
    }
    dict set counts $source $count
  }
  return $counts
}

set top_cells [get_cells -filter "is_hierarchical == false" *]
set report [open $report_file w]
foreach run $runs {
  with_output_to_variable text {
    read_saif -scope $scope [input_file $activity_dir/${run}_pins.saif]
  }
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
    fail "reading the activity of $run: [string trim $text]"
  }

  # Every annotated pin must take this run's activity, so that nothing is
  # left over from the run read before it.
  set counts [activity_counts]
  if {![dict exists $counts saif] || ![dict exists $counts unannotated]} {
    fail "the activity annotation report of $run has no saif or unannotated count"
  }
  if {[dict get $counts unannotated] != 0} {
    fail "[dict get $counts unannotated] pins have no activity in $run"
  }
  if {[dict get $counts saif] != $annotated} {
    fail "$run gives activity to $annotated pins, and [dict get $counts saif] have it"
  }

  report_power -digits 4 > [file rootname $report_file]_$run.rpt
  report_power -highest_power_instances 20 -digits 4 >> [file rootname $report_file]_$run.rpt

  set total [lrange [sta::design_power [sta::cmd_scene]] 0 3]
  set top [cell_power $top_cells]
  set tiles_sum {0.0 0.0 0.0 0.0}
  foreach tile $tiles {
    set part [cell_power [get_cells [get_full_name $tile]/*]]
    set tiles_sum [lmap sum $tiles_sum value $part {expr {$sum + $value}}]
  }

  # The two levels must account for the whole design.
  set levels_total [expr {[lindex $top 3] + [lindex $tiles_sum 3]}]
  if {abs($levels_total - [lindex $total 3]) > 1e-3 * [lindex $total 3]} {
    fail "$run: the levels sum to $levels_total W, the design to [lindex $total 3] W"
  }

  if {$cell_report ne "" && [lsearch -exact $cell_runs $run] >= 0} {
    set cells_out [open $cell_report a]
    set leaves $top_cells
    foreach tile $tiles {
      set leaves [concat $leaves [get_cells [get_full_name $tile]/*]]
    }
    set listed 0
    foreach cell $leaves {
      set part [sta::instance_power $cell [sta::cmd_scene]]
      puts $cells_out "CELL $run [get_full_name $cell] [get_property $cell ref_name] [join [lrange $part 0 3] { }]"
      incr listed
    }
    close $cells_out
    puts "$run: $listed cells written to $cell_report"
  }

  puts $report "POWER $run top $top"
  puts $report "POWER $run tiles $tiles_sum"
  puts $report "POWER $run total $total"
  puts "$run: [format %.3f [expr {[lindex $total 3] * 1e3}]] mW, $annotated pins annotated"
}
close $report
