# ============================================================================
# pins.tcl : rxd_tile pins on the spine edge
# ============================================================================

# Every pin is on the east edge on M4, listed here from south to north. The
# inputs that the row registers drive (edges 0, 1 and 9) and the
# configuration bus fill the south half below the clock, so that a row's
# registers sit in the spine in one block opposite both of its tiles. The
# results of edges 6 and 11 fill the north half. An east-column tile is
# mirrored about its vertical axis, which keeps this order.

set pins_south {
  scan_in*
  sample_in*
  mode_in
  tail_state_in*
  ffe_tap_in*
  dfe_tap_in*
  entry_en_in
  rst_in
  gate_en_in
  prefix_map_in*
  entry_state_in*
  cfg_we_in
  cfg_sel_in*
  cfg_data_in*
}

set pins_north {
  scan_en
  test_mode
  tile_map_out*
  sym_out*
  dsum_out*
  ffe_corr_out*
  dfe_corr_out*
  scan_out*
}

# ----------------------------------------------------------------------------
# Placement along the edge
# ----------------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set edge_low [expr {[um [$die yMin]] + $pin_end_margin}]
set edge_high [expr {[um [$die yMax]] - $pin_end_margin}]
set clock_y [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
set clock_gap 0.5

set south_names {}
foreach pattern $pins_south {
  lappend south_names {*}[ports_matching [list $pattern]]
}
set north_names {}
foreach pattern $pins_north {
  lappend north_names {*}[ports_matching [list $pattern]]
}

place_pin_span $south_names $pin_edge $pin_layer $edge_low [expr {$clock_y - $clock_gap}]
place_pin_span [list core_clk] $pin_edge $pin_layer [expr {$clock_y - 0.024}] [expr {$clock_y + 0.024}]
place_pin_span $north_names $pin_edge $pin_layer [expr {$clock_y + $clock_gap}] $edge_high
check_all_pins_placed
