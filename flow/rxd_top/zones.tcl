# ============================================================================
# zones.tcl : rxd_top placement regions by data flow
# ============================================================================

# The top's units are held to parts of the spine by the names of their
# registers and gates. The capture sits at the south end beside the ADC
# pins, each row's registers beside that row's tiles, the loops, the
# accumulators and the core reset at the centre between rows 3 and 4, and
# the register file, the symbol output and the cfg_clk gate at the north
# end beside their pins. The working copies and the configuration bus stay
# beside the register file, whose lookahead coefficients alone are 512 bits
# wide, but the tap write queue sits at the centre with the accumulators
# that it loads. Zones are tried in this order, and a row pattern gives the
# row number as its first group.

set zone_patterns {
  south   {{^u_capture\.}}
  row     {{^u_row_(\d+)\.}}
  centre  {{^u_tags\.} {^u_prefix\.} {^u_iir\.} {^u_lms\.}
           {^u_clock_reset\.(core_reset_q|u_sync_core|u_gate_free)}
           {^u_config\.(slot_q|read_pointer_q|write_pointer_q|tap_q)}}
  north   {{^u_symbols\.} {^u_regfile\.} {^u_config\.} {^u_clock_reset\.}}
}

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------

set members [dict create]
set zone_area [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set zone ""
  foreach {kind patterns} $zone_patterns {
    foreach pattern $patterns {
      if {[regexp $pattern $name -> row]} {
        set zone [expr {$kind eq "row" ? "row$row" : $kind}]
        break
      }
    }
    if {$zone ne ""} {
      break
    }
  }
  if {$zone ne ""} {
    dict lappend members $zone $inst
    set cell [$inst getMaster]
    if {![dict exists $zone_area $zone]} {
      dict set zone_area $zone 0.0
    }
    dict set zone_area $zone [expr {[dict get $zone_area $zone] \
      + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
}

# ----------------------------------------------------------------------------
# Logic of each zone
# ----------------------------------------------------------------------------

# Flat synthesis leaves combinational cells without a unit name. Left free,
# a unit's logic crowded round its zone's edges and into the channels, and
# every net between it and its registers crossed the zone's edge, where the
# global route overflowed. A free cell therefore joins the zone that all of
# its zoned neighbours share, round by round from the registers outwards.
# Cells between two zones stay free, and so do nets of more than
# zone_net_pins pins, which fan out across the spine.
set zone_of [dict create]
dict for {zone insts} $members {
  foreach inst $insts {
    dict set zone_of $inst $zone
  }
}
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $zone_of $inst]} {
    lappend free $inst
  }
}
set joined 0
while {1} {
  set round {}
  foreach inst $free {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || \
          [llength [$net getITerms]] > $zone_net_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $zone_of $neighbour]} {
          lappend found [dict get $zone_of $neighbour]
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1} {
      lappend round $inst [lindex $found 0]
    }
  }
  if {[llength $round] == 0} {
    break
  }
  set still {}
  foreach {inst zone} $round {
    dict set zone_of $inst $zone
    dict lappend members $zone $inst
    set cell [$inst getMaster]
    dict set zone_area $zone [expr {[dict get $zone_area $zone] \
      + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    incr joined
  }
  foreach inst $free {
    if {![dict exists $zone_of $inst]} {
      lappend still $inst
    }
  }
  set free $still
}
puts "zone logic: $joined free cells joined a zone, [llength $free] stay free"

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

# Each zone spans the spine's width and is as tall as its cells need at
# zone_utilization. The south and north zones grow from the core's ends and
# the centre zone from the middle of the channel between rows 3 and 4. A row
# zone is centred on the span of the tile pins that its registers drive, so
# that the row registers stand opposite them in both columns, and gives way
# where it would overlap another zone. The placers keep other cells out of
# every zone, so the zones stay small and leave the spine to the repeaters.
set core [$block getCoreArea]
set core_low [um [$core yMin]]
set core_high [um [$core yMax]]
set zone_west [expr {$spine_west + $tile_halo}]
set zone_east [expr {$spine_east - $tile_halo}]
set centre_y [expr {[tile_row_y [expr {$top_rows / 2}]] - $top_channel / 2}]

set driven_low ""
set driven_high ""
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || \
      [regexp {^(core_clk|scan_|test_mode)} [$mterm getName]]} {
    continue
  }
  set box [$mterm getBBox]
  if {$driven_low eq "" || [um [$box yMin]] < $driven_low} {
    set driven_low [um [$box yMin]]
  }
  if {$driven_high eq "" || [um [$box yMax]] > $driven_high} {
    set driven_high [um [$box yMax]]
  }
}

set zone_boxes [dict create]
foreach zone [dict keys $members] {
  set height [expr {[dict get $zone_area $zone] / ($zone_utilization \
    * ($zone_east - $zone_west))}]
  set height [snap_up [expr {max($height, $zone_least_height)}] $top_grid_y]
  switch -glob $zone {
    south   { set span [list $core_low [expr {$core_low + $height}]] }
    north   { set span [list [expr {$core_high - $height}] $core_high] }
    centre  { set span [list [expr {$centre_y - $height / 2}] [expr {$centre_y + $height / 2}]] }
    row*    {
      set base [tile_row_y [string range $zone 3 end]]
      set middle [expr {$base + ($driven_low + $driven_high) / 2}]
      set span [list [expr {$middle - $height / 2}] [expr {$middle + $height / 2}]]
    }
  }
  set span [list [expr {max($core_low, [lindex $span 0])}] [expr {min($core_high, [lindex $span 1])}]]
  dict set zone_boxes $zone $span
}

foreach zone [dict keys $zone_boxes] {
  if {![string match row* $zone]} {
    continue
  }
  lassign [dict get $zone_boxes $zone] low high
  foreach other {south centre north} {
    lassign [dict get $zone_boxes $other] other_low other_high
    if {$low < $other_high && $high > $other_low} {
      if {$low + $high > $other_low + $other_high} {
        set shift [expr {$other_high - $low}]
      } else {
        set shift [expr {$other_low - $high}]
      }
      set low [expr {$low + $shift}]
      set high [expr {$high + $shift}]
    }
  }
  dict set zone_boxes $zone [list $low $high]
}

dict for {zone span} $zone_boxes {
  set region [odb::dbRegion_create $block zone_$zone]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $zone_west] [dbu [lindex $span 0]] \
    [dbu $zone_east] [dbu [lindex $span 1]]
  foreach inst [dict get $members $zone] {
    $region addInst $inst
  }
}

set expected [list south centre north]
for {set row 0} {$row < $top_rows} {incr row} {
  lappend expected row$row
}
foreach zone $expected {
  if {![dict exists $members $zone]} {
    error "placement zone $zone has no cells"
  }
}

set zone_report [open $build/reports/placement_zones.txt w]
puts $zone_report [format "%-8s %10s %10s %8s %10s" zone y_low_um y_high_um cells area_um2]
foreach zone $expected {
  puts $zone_report [format "%-8s %10.2f %10.2f %8d %10.1f" $zone {*}[dict get $zone_boxes $zone] \
    [llength [dict get $members $zone]] [dict get $zone_area $zone]]
}
close $zone_report
puts [exec cat $build/reports/placement_zones.txt]
