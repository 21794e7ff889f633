# ============================================================================
# floorplan.tcl : rxd_top outline, tiles, scan swap, taps, pins and grid
# ============================================================================

source flow/rxd_top/setup.tcl
source flow/scan/swap.tcl

read_kit SS
read_lef $tile_lef
read_liberty $tile_lib_ss
read_verilog $netlist
link_design $design
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two columns of eight tiles beside the spine, with the channels between
# rows and the margins at the die edges. The spine width comes from the
# track count of the busiest cut.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tile_master]
set tile_width [um [$master getWidth]]
set tile_height [um [$master getHeight]]
set spine [spine_plan [tile_port_widths_of_master $master]]
set spine_width [dict get $spine width_um]
set spine_west [expr {$top_edge_x + $tile_width}]
set spine_east [expr {$spine_west + $spine_width}]

set die_width [snap_up [expr {$top_columns * $tile_width + $spine_width + 2 * $top_edge_x}] \
  $top_grid_x]
set die_height [snap_up [expr {$top_rows * $tile_height + ($top_rows - 1) * $top_channel \
  + 2 * $top_edge_y}] $top_grid_y]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

set tiles [tiles_by_index]
dict for {index inst} $tiles {
  set row [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x $top_edge_x
    set orient R0
  } else {
    set x $spine_east
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x [tile_row_y $row]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops $scan_enable_port $scan_keep_out

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Row pieces shorter than row_min_width, as in the edge margins beside the
# tiles, are dropped, since they would get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Pins, grid and placement zones
# ----------------------------------------------------------------------------

file mkdir $build/reports
source flow/rxd_top/pins.tcl
source flow/rxd_top/pdn.tcl
source flow/rxd_top/zones.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_spine_plan $spine $build/reports/spine_tracks.txt
set figures [open $build/reports/2_floorplan_outline.txt w]
puts $figures [format "%-24s %10.3f" tile_width_um $tile_width]
puts $figures [format "%-24s %10.3f" tile_height_um $tile_height]
puts $figures [format "%-24s %10.3f" spine_width_um $spine_width]
puts $figures [format "%-24s %10.3f" channel_um $top_channel]
puts $figures [format "%-24s %10.3f" die_width_um $die_width]
puts $figures [format "%-24s %10.3f" die_height_um $die_height]
puts $figures [format "%-24s %10.3f" height_over_width [expr {$die_height / $die_width}]]
close $figures
puts [exec cat $build/reports/2_floorplan_outline.txt]
report_cell_summary $build/reports/2_floorplan_cells.txt
save_stage $build 2_floorplan
check_stage_health $build 2_floorplan 0
