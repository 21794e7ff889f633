# ============================================================================
# pins.tcl : rxd_top pins by interface and data flow
# ============================================================================

# The ADC word enters the south end of the spine and the symbols leave its
# north end. Samples and symbols of west-column tiles take the west half of
# the spine's width and those of east-column tiles the east half, so that
# neither bus crosses itself on its way to the rows.

set middle [expr {($spine_west + $spine_east) / 2}]
set gap 0.5
set tile_chains [tile_chain_count $master]
set tile_count [expr {$top_rows * $top_columns}]
set samples_per_tile 4
set symbol_bits 2
set sample_bits 7

proc bit_names {base bits} {
  set names {}
  foreach bit $bits {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

set west_bits {}
set east_bits {}
for {set sample 0} {$sample < $tile_count * $samples_per_tile} {incr sample} {
  set tile [expr {$sample / $samples_per_tile}]
  for {set bit 0} {$bit < $sample_bits} {incr bit} {
    if {$tile % 2 == 0} {
      lappend west_bits [expr {$sample * $sample_bits + $bit}]
    } else {
      lappend east_bits [expr {$sample * $sample_bits + $bit}]
    }
  }
}
place_pin_span [bit_names adc_data $west_bits] south $end_pin_layer \
  $spine_west [expr {$middle - $gap}]
place_pin_span [list adc_valid] south $end_pin_layer [expr {$middle - $gap}] \
  [expr {$middle + $gap}]
place_pin_span [bit_names adc_data $east_bits] south $end_pin_layer \
  [expr {$middle + $gap}] $spine_east
place_pin_span [list core_rst_n scan_en test_mode] south $end_pin_layer \
  [expr {$spine_west - 6}] [expr {$spine_west - 1}]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

set west_bits {}
set east_bits {}
for {set symbol 0} {$symbol < $tile_count * $samples_per_tile} {incr symbol} {
  set tile [expr {$symbol / $samples_per_tile}]
  for {set bit 0} {$bit < $symbol_bits} {incr bit} {
    if {$tile % 2 == 0} {
      lappend west_bits [expr {$symbol * $symbol_bits + $bit}]
    } else {
      lappend east_bits [expr {$symbol * $symbol_bits + $bit}]
    }
  }
}
place_pin_span [bit_names sym_data $west_bits] north $end_pin_layer \
  $spine_west [expr {$middle - $gap}]
place_pin_span [list sym_valid] north $end_pin_layer [expr {$middle - $gap}] \
  [expr {$middle + $gap}]
place_pin_span [bit_names sym_data $east_bits] north $end_pin_layer \
  [expr {$middle + $gap}] $spine_east

# The register file sits at the north end of the spine, with its AXI4-Lite
# port and resets over the west column.
place_pin_span [concat [ports_matching {axi_*}] [list cfg_rst_n cfg_phase]] north \
  $end_pin_layer [expr {$top_edge_x + $pin_end_margin}] [expr {$spine_west - 1}]

# The top's own chains leave over the east column.
set own_first [expr {$tile_count * $tile_chains}]
set own_bits {}
foreach bterm [ports_matching {scan_in*}] {
  regexp {\[(\d+)\]} $bterm -> bit
  if {$bit >= $own_first} {
    lappend own_bits $bit
  }
}
set own_names {}
foreach bit $own_bits {
  lappend own_names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_pin_span $own_names north $end_pin_layer [expr {$spine_east + 1}] \
  [expr {$die_width - $top_edge_x - $pin_end_margin}]

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

set clock_y [expr {$die_height / 2}]
place_pin_span [list core_clk] west $side_pin_layer [expr {$clock_y - 0.024}] \
  [expr {$clock_y + 0.024}]

# Each tile's chains have their ports on the die edge beside that tile.
dict for {index inst} $tiles {
  set edge [expr {$index % 2 == 0 ? "west" : "east"}]
  set low [expr {[tile_row_y [expr {$index / 2}]] + $pin_end_margin}]
  set high [expr {[tile_row_y [expr {$index / 2}]] + $tile_height - $pin_end_margin}]
  set names {}
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set bit [expr {$index * $tile_chains + $chain}]
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  place_pin_span $names $edge $side_pin_layer $low $high
}

check_all_pins_placed
