# ============================================================================
# global_route.tcl : rxd_tile global route and repair on its wires
# ============================================================================

source flow/rxd_tile/setup.tcl
source flow/common/closing.tcl

set corners               {ss ff}
set route_adjustment      0.25
set setup_margin_ps       10
set hold_margin_ps        10

read_kit_corners $corners
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $clock_min_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The stage fails on any overflow, also where the router finds free tracks
# beyond the adjusted capacity, so no congested placement goes on.
file mkdir $build/reports
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route_checked $build/reports/5_1_grt_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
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
# count is only recorded and nothing is repaired.
set antennas [check_antennas -report_file $build/reports/5_1_grt_antenna.rpt]
puts "antenna violations: $antennas"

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
