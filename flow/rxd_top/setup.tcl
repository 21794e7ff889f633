# ============================================================================
# setup.tcl : rxd_top design and flow settings
# ============================================================================

source flow/common/util.tcl
source flow/common/spine.tcl
source flow/rxd_top/outline.tcl

set design                rxd_top
set build                 build/rxd_top
set netlist               $build/1_synth.v
set sdc_func              constraints/rxd_top_func.sdc
set tile_master           rxd_tile
set tile_lef              build/rxd_tile/views/rxd_tile.lef
set tile_lib_ss           build/rxd_tile/views/rxd_tile_ss.lib

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tile t stands in row t / 2, even tiles west and odd tiles east. The index
# is read from the numbers in the instance name: one number is t, and two
# are the row and the column of a nested generate loop.
proc tile_index {name} {
  set numbers [regexp -all -inline {\d+} [string map {\\ ""} $name]]
  switch [llength $numbers] {
    1       { return [lindex $numbers 0] }
    2       { return [expr {2 * [lindex $numbers 0] + [lindex $numbers 1]}] }
    default { error "tile index of $name cannot be read" }
  }
}

proc tiles_by_index {} {
  global tile_master top_rows top_columns
  set tiles [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
      continue
    }
    set index [tile_index [$inst getName]]
    if {[dict exists $tiles $index]} {
      error "two tiles read as index $index"
    }
    dict set tiles $index $inst
  }
  if {[dict size $tiles] != $top_rows * $top_columns} {
    error "found [dict size $tiles] tiles, expected [expr {$top_rows * $top_columns}]"
  }
  return $tiles
}

proc tile_chain_count {master} {
  set chains 0
  foreach mterm [$master getMTerms] {
    if {[string match {scan_in*} [$mterm getName]]} {
      incr chains
    }
  }
  return $chains
}

proc tile_row_y {row} {
  global top_edge_y top_channel tile_height
  return [expr {$top_edge_y + $row * ($tile_height + $top_channel)}]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_margin           1.08
set site                  asap7sc7p5t
set tile_halo             1.08
set row_min_width         14.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set side_pin_layer        M4
set end_pin_layer         M5
set pin_end_margin        2.16

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master            TAPCELL_ASAP7_75t_R
set tap_rule_um           30
set tap_distance          25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.018
set m5_width              0.12
set m5_spacing            0.072
set m5_pitch              10.8
set m6_width              0.288
set m6_spacing            0.096
set m6_pitch              5.4
set m7_width              0.416
set m7_spacing            0.128
set m7_pitch              6.48
# Straps of 1.0 um and more that run side by side for 1.8 um need 1.0 um
# between them by the kit's spacing table.
set m8_width              2.0
set m8_spacing            1.0
set m8_pitch              6.48
set m9_width              2.0
set m9_spacing            1.0
set m9_pitch              6.48
set bump_pitch            50.0
set bump_pad              16.0
set m8_resistance         8.4e-3
set m9_resistance         8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port      scan_en
set scan_chain_limit      300
set scan_return_edge      north
set scan_enable_fanout    16
set scan_enable_buffer    BUFx4_ASAP7_75t_R
set scan_enable_reach_um  100.0
set scan_keep_out         {*.stage1$* *.stage2$*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set min_route_layer       M2
set max_route_layer       M7
set clock_min_layer       M4
set place_density         0.60
set zone_utilization      0.65
set zone_net_pins         16
set top_utilization_limit 0.70
set zone_least_height     4.32
set place_slack_goal_ps   -50
set dont_use              {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
