# ============================================================================
# route.tcl : rxd_top detailed route and extracted timing
# ============================================================================

source flow/rxd_top/setup.tcl
source flow/common/closing.tcl
source tools/layout_hooks.tcl

set corners               {ss ff}
set tile_views            build/rxd_tile/views
set clock_trunk_layers    M6-M7
set route_iterations      64

define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_liberty_files [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $tile_views/rxd_tile_$corner.lib
}
read_db $build/5_1_grt.odb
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
# Detailed route
# ----------------------------------------------------------------------------

file mkdir $build/reports
set drc_report $build/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

set violations [router_violation_count $drc_report]

set antennas [check_antennas -report_file $build/reports/5_route_antenna.rpt]
puts "antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database is written before extraction, which would drop the
# router's patches from it.
save_stage $build 5_route
extract_stage $build 5_route $platform_dir/rcx_patterns.rules
report_corner_slack $build 5_route $corners
report_wire_length -summary -detailed_route
report_cell_summary $build/reports/5_route_cells.txt
check_enable_tree $scan_enable_port $scan_enable_fanout $scan_enable_reach_um
check_stage_health $build 5_route
if {$violations > 0} {
  error "$violations router violations left, see $drc_report"
}
if {$antennas > 0} {
  error "$antennas antenna violations on the routed wires"
}
