# ============================================================================
# floorplan.tcl : rxd_tile outline, scan swap, taps, pins and grid
# ============================================================================

source flow/rxd_tile/setup.tcl
source flow/scan/swap.tcl

read_kit SS
read_verilog $netlist
link_design $design
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the cells at the starting utilization once the flops are
# scan flops. Its width is found by halving, such that two columns of eight
# tiles with the spine, the channels and the top's edge margins give the top
# its height ratio. The die snaps to the top's placement grid, so that
# mirrored tiles keep their tracks.
set cell_area [area_after_scan_swap {}]
set core_area [expr {$cell_area / $utilization}]
set spine [spine_plan [tile_port_widths_of_block [ord::get_db_block]]]
set spine_width [dict get $spine width_um]

set low 10.0
set high 1000.0
for {set step 0} {$step < 60} {incr step} {
  set width [expr {($low + $high) / 2}]
  set top_width [expr {$top_columns * $width + $spine_width + 2 * $top_edge_x}]
  set height [expr {($top_height_ratio * $top_width - ($top_rows - 1) * $top_channel \
    - 2 * $top_edge_y) / $top_rows}]
  set area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  if {$height <= 2 * $core_margin || $area < $core_area} {
    set low $width
  } else {
    set high $width
  }
}
set die_width [snap_up $high $top_grid_x]
set die_height [snap_up [expr {($top_height_ratio * ($top_columns * $high + $spine_width \
  + 2 * $top_edge_x) - ($top_rows - 1) * $top_channel - 2 * $top_edge_y) / $top_rows}] \
  $top_grid_y]

# The outline of the RTL freeze sets the top's outline goal (datasheet
# section 7.3). Cells added for power since then are taken in that outline
# at a higher starting utilization, within start_utilization_max.
set derived_width $die_width
set derived_height $die_height
set die_width $frozen_die_width
set die_height $frozen_die_height
set start_utilization [expr {$cell_area / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]
puts [format "outline %.3f x %.3f um (derived at %.2f: %.3f x %.3f um), starting utilization %.4f" \
  $die_width $die_height $utilization $derived_width $derived_height $start_utilization]
if {$start_utilization > $start_utilization_max} {
  error "starting utilization [format %.4f $start_utilization] over $start_utilization_max in the frozen outline"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops $scan_enable_port {}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ----------------------------------------------------------------------------
# Pins and grid
# ----------------------------------------------------------------------------

source flow/rxd_tile/pins.tcl
source flow/rxd_tile/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $build/reports
report_spine_plan $spine $build/reports/spine_tracks.txt
set figures [open $build/reports/2_floorplan_outline.txt w]
puts $figures [format "%-24s %10.1f" cell_area_um2 $cell_area]
puts $figures [format "%-24s %10.1f" core_area_target_um2 $core_area]
puts $figures [format "%-24s %10.3f" die_width_um $die_width]
puts $figures [format "%-24s %10.3f" die_height_um $die_height]
puts $figures [format "%-24s %10.3f" core_width_um [expr {$die_width - 2 * $core_margin}]]
puts $figures [format "%-24s %10.3f" core_height_um [expr {$die_height - 2 * $core_margin}]]
puts $figures [format "%-24s %10.3f" spine_width_um $spine_width]
puts $figures [format "%-24s %10.3f" derived_width_um $derived_width]
puts $figures [format "%-24s %10.4f" start_utilization $start_utilization]
close $figures
puts [exec cat $build/reports/2_floorplan_outline.txt]
report_cell_summary $build/reports/2_floorplan_cells.txt
save_stage $build 2_floorplan
check_stage_health $build 2_floorplan 0
