# ============================================================================
# eco.tcl : rxd_top timing repair on the routed top
# ============================================================================

# The ends that miss the margins on the extracted wires of the routed top
# are repaired. Standing cells are held in place, so that only new and
# resized cells move, their nets are routed again incrementally and the
# router cleans up what they touched.

source flow/rxd_top/setup.tcl
source flow/common/closing.tcl
source tools/layout_hooks.tcl

set corners               {ss ff}
set tile_views            build/rxd_tile/views
set clock_trunk_layers    M6-M7
# The margins stay at or below those of global routing. A larger hold
# margin here buffered hundreds of scan paths that already met hold by
# 10 ps, into the crowded centre of the spine, and the router then did not
# converge.
set setup_margin_ps       10
set hold_margin_ps        5
set slvt_margin_ps        15
set route_iterations      64

define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_liberty_files [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $tile_views/rxd_tile_$corner.lib
}
read_db $build/5_route.odb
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
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The constraints are read again after the parasitics, so that the port
# budgets count from the mean arrival on the extracted clock nets.
read_spef $build/5_route.spef
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build/5_route.spef
report_corner_slack $build 5_2_eco_before $corners

set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental

# The scan enable tree is held by dont_touch and its nets by case analysis,
# so no repair looks at them, yet sign-off holds them to the slew limits.
# On extracted wires the port's branches along the spine reach 0.39 ns at
# SS against 0.32 ns. The tree is freed for one repair of slew and load.
set tree_nets {}
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
foreach net $tree_nets {
  unset_dont_touch [get_nets [$net getName]]
}
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
set_case_analysis 0 [get_ports test_mode]
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}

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
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
set violations [router_violation_count $drc_report]
set antennas [check_antennas -report_file $build/reports/5_2_eco_antenna.rpt]
puts "antenna violations: $antennas"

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
if {$antennas > 0} {
  error "$antennas antenna violations on the routed wires"
}
