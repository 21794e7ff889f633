# ============================================================================
# flat_timing.tcl : rxd_top and its tiles timed flat
# ============================================================================

source flow/common/util.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "$name names no readable file ($path)"
  }
  return $path
}

proc figure {name value} {
  puts [format "FIGURE %-36s %10.1f" $name $value]
}

set mode         [setting FLAT_MODE]
set corner       [string toupper [setting FLAT_CORNER]]
set top_netlist  [input_file FLAT_TOP_NETLIST]
set top_spef     [input_file FLAT_TOP_SPEF]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set tile_spef    [input_file FLAT_TILE_SPEF]
set report_dir   [setting FLAT_REPORT_DIR]
set tile_master  rxd_tile
set tile_count   16
set run          [string tolower ${mode}_$corner]
set stem         $report_dir/$run

set sdc constraints/rxd_top_$mode.sdc
if {![file readable $sdc]} {
  fail "no constraints for mode $mode ($sdc)"
}
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lib [kit_liberty_files $corner] {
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

# Parasitic coverage
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set report [open ${stem}_annotation.rpt w]
puts $report $annotation
close $report

# A driver may lack parasitics only where its net has no load: the open
# carry outputs of adders and tie cells whose output was left unused.
set stated 0
set listed {}
foreach line [split $annotation \n] {
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $text -> count]} {
    incr stated $count
  } elseif {[regexp {^\S+/\S+$} $text]} {
    lappend listed $text
  } else {
    fail "unparsed line in the parasitic annotation report: $text"
  }
}
if {[llength $listed] != $stated} {
  fail "the annotation report states $stated drivers without parasitics and lists [llength $listed]"
}
set bare {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no pin $name, which the annotation report lists"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $loads] > 0 || [llength $ports] > 0} {
    lappend bare $name
  }
}
puts "drivers without parasitics: $stated, of which [llength $bare] have loads"
if {[llength $bare] > 0} {
  fail "[llength $bare] drivers with loads have no parasitics, first [lindex $bare 0]"
}

# The constraints' port budgets count from the mean register arrival, which
# they measure on the propagated tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set misses {}

foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    fail "no $check slack in $mode at $corner"
  }
  # one path of each group, the least slack kept
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fail "no $check path in $mode at $corner"
  }
  set endpoint [get_full_name [get_property $worst endpoint]]
  set startpoint [get_full_name [get_property $worst startpoint]]

  figure ${check}_wns_${run}_ps $wns
  figure ${check}_tns_${run}_ps $tns
  puts "worst $check path: $startpoint to $endpoint"
  if {$wns < 0} {
    lappend misses "$check in $mode at $corner: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
  }
}

report_checks -path_delay max -group_path_count 10 -digits 1 -format full_clock_expanded \
  > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -format full_clock_expanded \
  > ${stem}_hold.rpt

# Paths through the tiles' pins
set tile_pins [get_pins -of_objects $tiles]
report_checks -path_delay max -through $tile_pins -group_path_count 5 -digits 1 \
  > ${stem}_boundary.rpt
report_checks -path_delay min -through $tile_pins -group_path_count 5 -digits 1 \
  >> ${stem}_boundary.rpt

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

source scripts/flat_clock.tcl

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach miss $misses {
  puts "FLAT MISS: $miss"
}
if {[llength $misses] > 0} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
