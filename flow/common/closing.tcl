# ============================================================================
# closing.tcl : corners, figures and checks after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# One timing corner for each name (ss, tt or ff), each with the Liberty of
# its own process corner.
proc read_kit_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty_files [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Setup and hold of every corner of the session, in one table.
proc report_corner_slack {folder stage corners} {
  file mkdir $folder/reports
  set file $folder/reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $file
  report_check_types -clock_gating_setup -clock_gating_hold -digits 1 >> $file

  set summary [open $folder/reports/${stage}_slack.txt w]
  puts $summary [format "%-8s %12s %12s %12s %12s" corner wns_ps tns_ps hold_ps hold_tns_ps]
  foreach corner $corners {
    puts $summary [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $summary
  puts [exec cat $folder/reports/${stage}_slack.txt]

  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $folder/reports/${stage}_electrical.rpt
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Clock arrival at the register clock pins in a session of one corner. Each
# register counts midway between its early and late arrival, as sign-off
# counts it. Clock gates are no sinks of the tree and are left out.
proc register_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "no clock arrives at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] [expr {($late + $early) / 2.0}]
  }
  return $arrivals
}

# Insertion and skew of one clock at the session's corner. The insertion
# is counted from the clock pin. The timer puts the delay of the port's
# driving cell on the port's own net, so the pin's arrival is taken at the
# earliest cell on that net and left out.
proc report_clock_insertion {folder stage corner clock_port} {
  set arrivals [register_clock_arrivals]
  set values [dict values $arrivals]
  if {[llength $values] == 0} {
    error "no register is clocked"
  }
  set pin_arrival {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $clock_port]]] {
    if {[get_property $load direction] ne "input"} {
      continue
    }
    set arrival [expr {([get_property $load arrival_max_rise] \
      + [get_property $load arrival_min_rise]) / 2.0}]
    if {$pin_arrival eq "" || $arrival < $pin_arrival} {
      set pin_arrival $arrival
    }
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set early_pin [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
  set late_pin [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]

  file mkdir $folder/reports
  set file $folder/reports/${stage}_clock_[string tolower $corner].txt
  set out [open $file w]
  puts $out [format "%-24s %10s" corner $corner]
  puts $out [format "%-24s %10d" registers [llength $values]]
  puts $out [format "%-24s %10.1f" pin_arrival_ps $pin_arrival]
  puts $out [format "%-24s %10.1f" latency_min_ps $low]
  puts $out [format "%-24s %10.1f" latency_mean_ps $mean]
  puts $out [format "%-24s %10.1f" latency_max_ps $high]
  puts $out [format "%-24s %10.1f" insertion_mean_ps [expr {$mean - $pin_arrival}]]
  puts $out [format "%-24s %10.1f" insertion_max_ps [expr {$high - $pin_arrival}]]
  puts $out [format "%-24s %10.1f" skew_ps [expr {$high - $low}]]
  puts $out [format "%-24s %s" earliest $early_pin]
  puts $out [format "%-24s %s" latest $late_pin]
  close $out
  puts [exec cat $file]
  report_clock_skew -digits 1 > $folder/reports/${stage}_clock_[string tolower $corner].rpt
  report_clock_latency -digits 1 >> $folder/reports/${stage}_clock_[string tolower $corner].rpt
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The scan enable is constant in both modes, so no timing report looks at
# its tree, yet sign-off holds every pin of it to the slew limits. Each
# net of the tree may drive at most fanout pins, and a load other than a
# buffer of the tree may stand at most reach um (centre to centre, x plus
# y) from its driver: a clock gate once moved 244 um away from its branch
# and broke the slew limit at sign-off on that wire alone.
proc enable_pin_position {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [um $x] [um $y]]
    }
  }
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc check_enable_tree {port fanout reach} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set pending [list $root]
  set buffers 0
  set sinks 0
  set longest 0.0
  set far {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        lappend pending [[$inst findITerm Y] getNet]
        continue
      }
      incr sinks
      if {$driver eq ""} {
        continue
      }
      lassign [enable_pin_position $driver] driver_x driver_y
      lassign [enable_pin_position $iterm] load_x load_y
      set distance [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
      if {$distance > $longest} {
        set longest $distance
      }
      if {$distance > $reach} {
        lappend far "[$inst getName] [format %.0f $distance] um from [[$driver getInst] getName]"
      }
    }
    if {$loads > $fanout} {
      error "[$net getName] of the $port tree drives $loads pins, over $fanout"
    }
  }
  if {$buffers == 0} {
    error "$port drives its $sinks loads with no buffer tree"
  }
  puts "$port tree: $buffers buffers, $sinks loads, longest leaf [format %.1f $longest] um"
  if {[llength $far] > 0} {
    error "[llength $far] loads of the $port tree stand over $reach um from their driver: [join $far {; }]"
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Markers in a router's report, one for each violation or overflowing
# gcell edge.
proc report_marker_count {report} {
  set in [open $report r]
  set count 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*violation type} $line]} {
      incr count
    }
  }
  close $in
  return $count
}

# Every marker in the detailed router's report counts, whatever its layer,
# rule or nets, and a stage stops on any. How many of them name only the
# VDD and VSS nets as sources is printed beside the total, for the record.
# A missing report counts as a failure, so that a route that ended early
# never passes.
proc router_violation_count {report} {
  if {![file exists $report]} {
    error "the router wrote no violation report ($report)"
  }
  set total [report_marker_count $report]
  set supply 0
  set in [open $report r]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set only_supply [expr {[llength $sources] > 0}]
    foreach source $sources {
      if {![regexp {^net:(VDD|VSS)$} $source]} {
        set only_supply 0
      }
    }
    incr supply $only_supply
  }
  close $in
  puts "router violations: $total, of which $supply between VDD and VSS alone"
  return $total
}

# The global router writes its congestion report only where gcells
# overflow, so a stale one is removed before the route.
proc global_route_checked {report} {
  file delete $report
  global_route -verbose -congestion_report_file $report
  set overflow [expr {[file exists $report] ? [report_marker_count $report] : 0}]
  puts "overflowing gcell edges: $overflow"
  if {$overflow > 0} {
    error "the global route overflows on $overflow gcell edges, see $report"
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extracts the routed wires into the stage's SPEF and times with it.
proc extract_stage {folder stage rules} {
  extract_parasitics -ext_model_file $rules
  write_spef $folder/$stage.spef
  read_spef $folder/$stage.spef
  puts "extracted $folder/$stage.spef"
}

# ----------------------------------------------------------------------------
# Threshold voltage recovery
# ----------------------------------------------------------------------------

# Worst setup slack at the output pins of an instance, in ps
proc instance_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SLVT cells go to their LVT twin, which has the same footprint, so no cell
# moves and no wire changes. The cells are taken one at a time from the most
# slack down, and a cell whose paths then keep less than margin_ps goes back.
proc recover_slvt {margin_ps} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]]} {
      continue
    }
    set twin [$db findMaster [regsub {_SL$} [$master getName] _L]]
    if {$twin eq "NULL" || $twin eq ""} {
      continue
    }
    set slack [instance_setup_slack $inst]
    if {$slack > $margin_ps} {
      lappend candidates [list $inst $master $twin $slack]
    }
  }
  set kept 0
  foreach entry [lsort -real -decreasing -index 3 $candidates] {
    lassign $entry inst master twin
    $inst swapMaster $twin
    if {[instance_setup_slack $inst] < $margin_ps} {
      $inst swapMaster $master
    } else {
      incr kept
    }
  }
  puts "SLVT cells to LVT: $kept of [llength $candidates] with more than $margin_ps ps"
  return $kept
}
