# ============================================================================
# global_route.tcl : rxd_top global route and repair on its wires
# ============================================================================

source flow/rxd_top/setup.tcl
source flow/common/closing.tcl
source tools/layout_hooks.tcl

set corners               {ss ff}
set tile_views            build/rxd_tile/views
set clock_trunk_layers    M6-M7
set route_adjustment      {M2 0.30 M3 0.10 M4 0.10 M5 0.10 M6 0.05 M7 0.05}
set setup_margin_ps       10
set hold_margin_ps        10

define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_liberty_files [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $tile_views/rxd_tile_$corner.lib
}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use
layout_repair_settings
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 keeps the largest reserve for the ways into the cells' pins. M6 and
# M7 carry long straight buses and the clock trunks, which the detailed
# router seldom has to move. The stage fails on any overflowing gcell edge,
# as the tile's does.
file mkdir $build/reports
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route_checked $build/reports/5_1_grt_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack $build 5_1_grt_before $corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's LEFs state no antenna rules and the kit has no diode cell, so the
# check is run for the record and nothing is repaired.
set antennas [check_antennas -report_file $build/reports/5_1_grt_antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack $build 5_1_grt $corners
report_wire_length -summary -global_route
report_cell_summary $build/reports/5_1_grt_cells.txt
save_stage $build 5_1_grt
check_enable_tree $scan_enable_port $scan_enable_fanout $scan_enable_reach_um
check_stage_health $build 5_1_grt
