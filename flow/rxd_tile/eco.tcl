# ============================================================================
# eco.tcl : rxd_tile timing repair on the routed tile
# ============================================================================

# The ends that miss on the extracted wires of the routed tile are
# repaired. New and resized cells are legalized, their nets are routed
# again incrementally and the router cleans up what they touched.

source flow/rxd_tile/setup.tcl
source flow/common/closing.tcl

set corners               {ss ff}
set setup_margin_ps       5
set hold_margin_ps        8
set slvt_margin_ps        15
set route_iterations      64

read_kit_corners $corners
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $clock_min_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

read_spef $build/5_route.spef
report_corner_slack $build 5_2_eco_before $corners

# Cells that stand now are held in place, so that only the new and resized
# cells move when the rows are legalized.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps

# SLVT stays only where a path needs it (datasheet section 8.5): every other
# SLVT cell takes its LVT twin, which cuts the leakage that sets most of the
# idle power.
recover_slvt $slvt_margin_ps
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

set drc_report $build/reports/5_2_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set violations [router_violation_count $drc_report]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage $build 5_2_eco
extract_stage $build 5_2_eco $platform_dir/rcx_patterns.rules
report_corner_slack $build 5_2_eco $corners
report_cell_summary $build/reports/5_2_eco_cells.txt
check_enable_tree $scan_enable_port $scan_enable_fanout $scan_enable_reach_um
check_stage_health $build 5_2_eco
if {$violations > 0} {
  error "$violations router violations left, see $drc_report"
}
