# ============================================================================
# place.tcl : rxd_tile placement, scan stitching and placed timing
# ============================================================================

source flow/rxd_tile/setup.tcl
source flow/scan/swap.tcl
source flow/scan/stitch.tcl
source flow/scan/enable_tree.tcl

read_kit_liberty SS
read_db $build/2_floorplan.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $clock_min_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Entry clock gate at the clock pin
# ----------------------------------------------------------------------------

# Gates clocked straight from the pin are put in the rows beside it and
# held there through global placement, so that the clock enters the tile on
# one short stub.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set pin_gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend pin_gates [$iterm getInst]
  }
}
set rows [lsort -command {apply {{a b} {
  expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set clock_row 0
foreach row $rows {
  if {[lindex [$row getOrigin] 1] <= $clock_y} {
    set clock_row [lsearch -exact $rows $row]
  }
}
set offset 0
foreach gate $pin_gates {
  set row [lindex $rows [expr {$clock_row + $offset}]]
  set site_width [[$row getSite] getWidth]
  set right [[$row getBBox] xMax]
  set width [[$gate getMaster] getWidth]
  set x [expr {$right - 4 * $site_width - $width}]
  set x [expr {$x - ($x - [lindex [$row getOrigin] 0]) % $site_width}]
  $gate setOrient [$row getOrient]
  $gate setLocation $x [lindex [$row getOrigin] 1]
  $gate setPlacementStatus FIRM
  set offset [expr {$offset >= 0 ? -$offset - 1 : -$offset}]
}
puts "clock gates at the pin: [llength $pin_gates]"

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

# The FFE adder trees crowd the horizontal tracks of M2 and M4 beside the
# M5 straps' via stacks, and global routing overflowed there on a netlist
# that differed only in register order. Routability-driven placement
# spreads cells where the early routes crowd.
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

file mkdir $build/reports
stitch_scan_chains [ports_matching [list $scan_in_ports]] \
  [ports_matching [list $scan_out_ports]] $scan_return_edge $scan_chain_limit {} \
  $build/reports/scan_chains.txt

# ----------------------------------------------------------------------------
# Final global placement and repair
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $place_density
build_enable_tree $scan_enable_port $scan_enable_buffer $scan_enable_fanout
global_connect
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
foreach gate $pin_gates {
  $gate setPlacementStatus PLACED
}
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_placed_timing $build 3_place $place_slack_goal_ps
report_cell_summary $build/reports/3_place_cells.txt
save_stage $build 3_place
check_stage_health $build 3_place
