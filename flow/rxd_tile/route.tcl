# ============================================================================
# route.tcl : rxd_tile detailed route and extracted timing
# ============================================================================

source flow/rxd_tile/setup.tcl
source flow/common/closing.tcl

set corners               {ss ff}
set route_iterations      64

read_kit_corners $corners
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $clock_min_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

file mkdir $build/reports
set drc_report $build/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set violations [router_violation_count $drc_report]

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
