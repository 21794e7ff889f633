# ============================================================================
# place.tcl : rxd_top placement, scan stitching and placed timing
# ============================================================================

source flow/rxd_top/setup.tcl
source flow/scan/swap.tcl
source flow/scan/stitch.tcl
source flow/scan/enable_tree.tcl

read_kit_liberty SS
read_liberty $tile_lib_ss
read_db $build/2_floorplan.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $clock_min_layer-$max_route_layer

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tile_master]
set tile_height [um [$master getHeight]]
set tiles [tiles_by_index]

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each tile's chains run between the top's ports beside it.
set tile_chains [tile_chain_count $master]
dict for {index inst} $tiles {
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set bit [expr {$index * $tile_chains + $chain}]
    feed_from_port [$inst findITerm "scan_in\[$chain\]"] "scan_in\[$bit\]"
    drive_port_from "scan_out\[$bit\]" [output_net_of [$inst findITerm "scan_out\[$chain\]"]]
  }
}

# The top's own chains take the remaining ports, on the north edge.
set own_in {}
set own_out {}
foreach port [ports_matching {scan_in*}] {
  regexp {\[(\d+)\]} $port -> bit
  if {$bit >= [dict size $tiles] * $tile_chains} {
    lappend own_in $port
    lappend own_out "scan_out\[$bit\]"
  }
}
file mkdir $build/reports
stitch_scan_chains $own_in $own_out $scan_return_edge $scan_chain_limit $scan_keep_out \
  $build/reports/scan_chains.txt

# ----------------------------------------------------------------------------
# Final global placement and repair
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density
build_enable_tree $scan_enable_port $scan_enable_buffer $scan_enable_fanout
global_connect
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_placed_timing $build 3_place $place_slack_goal_ps
report_cell_summary $build/reports/3_place_cells.txt

# ----------------------------------------------------------------------------
# Spine crossings
# ----------------------------------------------------------------------------

# Nets that cross the middle of each channel, to hold against the planned
# track count.
set crossings [open $build/reports/3_place_spine_crossings.txt w]
puts $crossings [format "%-5s %10s %8s" cut y_um nets]
for {set cut 0} {$cut < $top_rows - 1} {incr cut} {
  set y [dbu [expr {[tile_row_y [expr {$cut + 1}]] - $top_channel / 2}]]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set low ""
    set high ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x pin_y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$low eq "" || $pin_y < $low} { set low $pin_y }
      if {$high eq "" || $pin_y > $high} { set high $pin_y }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set pin_y [[$bpin getBBox] yMin]
        if {$low eq "" || $pin_y < $low} { set low $pin_y }
        if {$high eq "" || $pin_y > $high} { set high $pin_y }
      }
    }
    if {$low ne "" && $low < $y && $high > $y} {
      incr count
    }
  }
  puts $crossings [format "%-5s %10.2f %8d" "$cut/[expr {$cut + 1}]" [um $y] $count]
}
close $crossings
puts [exec cat $build/reports/3_place_spine_crossings.txt]

save_stage $build 3_place
check_stage_health $build 3_place
