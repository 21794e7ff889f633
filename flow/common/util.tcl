# ============================================================================
# util.tcl : procedures common to both levels
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Liberty of one corner (SS, TT or FF) for the three threshold flavours.
proc kit_liberty_files {corner} {
  global platform_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ AO INVBUF OA SIMPLE} {
      set found [lsort [glob -nocomplain \
        $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $vt $corner Liberty in $platform_dir"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

proc read_kit {corner} {
  global kit_lef_files
  foreach lef $kit_lef_files {
    read_lef $lef
  }
  read_kit_liberty $corner
}

proc read_kit_liberty {corner} {
  foreach lib [kit_liberty_files $corner] {
    read_liberty $lib
  }
}

# Run-time copy of an SDC without its set_driving_cell lines, for the views.
proc sdc_without_drivers {sdc copy} {
  set in [open $sdc r]
  set out [open $copy w]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
  return $copy
}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------

proc save_stage {folder stage} {
  file mkdir $folder
  write_db  $folder/$stage.odb
  write_def $folder/$stage.def
  puts "saved $folder/$stage.odb and .def"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of the block whose names match any of the patterns, bit order kept.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

# Spreads pins evenly over a span of one edge, on the layer's tracks. The edge
# is west, east, south or north, and the span runs from low to high along it.
proc place_pin_span {names edge layer low high} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set usable {}
  foreach track $tracks {
    set position [um $track]
    if {$position >= $low && $position <= $high} {
      lappend usable $position
    }
  }
  if {[llength $usable] < $count} {
    error "$count pins do not fit on $layer between $low and $high um"
  }
  set step [expr {double([llength $usable]) / $count}]
  set length 0.3
  for {set i 0} {$i < $count} {incr i} {
    set along [lindex $usable [expr {int(($i + 0.5) * $step)}]]
    switch $edge {
      west  { set location [list [expr {[um [$die xMin]] + $length / 2}] $along] }
      east  { set location [list [expr {[um [$die xMax]] - $length / 2}] $along] }
      south { set location [list $along [expr {[um [$die yMin]] + $length / 2}]] }
      north { set location [list $along [expr {[um [$die yMax]] - $length / 2}]] }
    }
    if {$edge in {west east}} {
      set shape [list $length [um [$tech_layer getWidth]]]
    } else {
      set shape [list [um [$tech_layer getWidth]] $length]
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $shape
  }
}

# Fails on any port that no span placed.
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a pin: [lrange $missing 0 9] ([llength $missing] in all)"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Counts of placed cells by kind, and the utilization over the core.
proc report_cell_summary {file} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 \
    inverters 0 taps 0 blocks 0 RVT 0 LVT 0 SLVT 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      dict incr counts blocks
      set area [expr {$area + $cell_area}]
      continue
    }
    set area [expr {$area + $cell_area}]
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    switch -glob -- $name {
      SDF*    { dict incr counts scan_flops; dict incr counts flops }
      DFF*    { dict incr counts flops }
      ICG*    { dict incr counts clock_gates }
      BUF*    { dict incr counts buffers }
      HB*     { dict incr counts buffers }
      INV*    { dict incr counts inverters }
    }
    switch -glob -- $name {
      *_ASAP7_75t_R  { dict incr counts RVT }
      *_ASAP7_75t_L  { dict incr counts LVT }
      *_ASAP7_75t_SL { dict incr counts SLVT }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set out [open $file w]
  dict for {key value} $counts {
    puts $out [format "%-16s %10d" $key $value]
  }
  puts $out [format "%-16s %10.1f" cell_area_um2 $area]
  puts $out [format "%-16s %10.1f" core_area_um2 $core_area]
  puts $out [format "%-16s %10.2f" utilization_pct [expr {100.0 * $area / $core_area}]]
  close $out
  puts [exec cat $file]
}

# A stage fails on a supply pin off the grid, a supply net in pieces, or an
# endpoint that the constraints leave unclocked or unconstrained. It runs
# after the database is saved, so that the failure can be looked at. The
# floorplan leaves the endpoints out, since the scan inputs are open until
# the chains are stitched.
proc check_stage_health {folder stage {endpoints 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins on no net, such as [lindex $open 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  if {!$endpoints} {
    return
  }
  set file $folder/reports/${stage}_check_setup.rpt
  file mkdir $folder/reports
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks > $file
  set report [exec cat $file]
  if {[string trim $report] ne ""} {
    set counts [lsearch -all -inline [split $report \n] Warning:*]
    error "constraints leave endpoints open, see $file: [join $counts { }]"
  }
}

proc report_placed_timing {folder stage goal} {
  set file $folder/reports/${stage}_timing.rpt
  file mkdir $folder/reports
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  set summary [open $folder/reports/${stage}_slack.txt w]
  puts $summary [format "%-16s %10.1f" wns_ps [worst_slack -max]]
  puts $summary [format "%-16s %10.1f" tns_ps [total_negative_slack -max]]
  puts $summary [format "%-16s %10.1f" hold_wns_ps [worst_slack -min]]
  foreach clock [all_clocks] {
    set paths [find_timing_paths -path_delay max -to $clock -group_path_count 1]
    if {[llength $paths] > 0} {
      puts $summary [format "%-16s %10.1f" wns_[get_name $clock]_ps \
        [get_property [lindex $paths 0] slack]]
    }
  }
  puts $summary [format "%-16s %10.1f" wns_goal_ps $goal]
  puts $summary [format "%-16s %10s" wns_goal_met \
    [expr {[worst_slack -max] >= $goal ? "yes" : "no"}]]
  close $summary
  puts [exec cat $folder/reports/${stage}_slack.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $folder/reports/${stage}_electrical.rpt
}
