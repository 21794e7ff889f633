# ============================================================================
# spine.tcl : spine track count from the tile's ports
# ============================================================================

# Port widths of the tile, by port name, from a block or from a master.
proc tile_port_widths_of_block {block} {
  set widths [dict create]
  foreach bterm [$block getBTerms] {
    regexp {^([^\[]*)} [$bterm getName] -> base
    dict incr widths $base
  }
  return $widths
}

proc tile_port_widths_of_master {master} {
  set widths [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    regexp {^([^\[]*)} [$mterm getName] -> base
    dict incr widths $base
  }
  return $widths
}

proc port_width {widths name} {
  if {![dict exists $widths $name]} {
    error "tile port $name not found"
  }
  return [dict get $widths $name]
}

# Bits that cross each cut between row k and row k + 1 of the spine. The
# samples run north from the capture at the south end and the symbols run
# north to the output register. The tile results run to the centre, which
# sits at the cut spine_centre_cut, and the broadcast buses (mode, tail
# state, taps, entry state, configuration select and data) leave it both
# ways. The register file at the north end exchanges the tap writes, the
# tap and IIR state read-backs and its control with the centre.
proc spine_cut_bits {widths} {
  global top_rows spine_centre_cut
  set sample_bits   [port_width $widths sample_in]
  set taps          [expr {$sample_bits / 7 - 3}]
  set to_centre     [expr {[port_width $widths tile_map_out] \
                         + [port_width $widths dsum_out] \
                         + [port_width $widths ffe_corr_out] \
                         + [port_width $widths dfe_corr_out]}]
  set per_tile_in   [expr {[port_width $widths prefix_map_in] \
                         + [port_width $widths cfg_we_in]}]
  set per_row_ctrl  [expr {[port_width $widths rst_in] \
                         + [port_width $widths gate_en_in]}]
  set broadcast     [expr {[port_width $widths mode_in] \
                         + [port_width $widths tail_state_in] \
                         + [port_width $widths ffe_tap_in] \
                         + [port_width $widths dfe_tap_in] \
                         + [port_width $widths entry_state_in] \
                         + [port_width $widths cfg_sel_in] \
                         + [port_width $widths cfg_data_in]}]
  set symbols       [port_width $widths sym_out]
  set register_file [expr {2 * ([port_width $widths ffe_tap_in] \
                              + [port_width $widths dfe_tap_in] \
                              + [port_width $widths tail_state_in]) + 32}]
  set word_samples  [expr {8 * $top_rows}]

  set cuts {}
  for {set k 0} {$k < $top_rows - 1} {incr k} {
    if {$k == $spine_centre_cut} {
      lappend cuts [dict create cut $k bits 0 note centre]
      continue
    }
    set rows_north [expr {$top_rows - 1 - $k}]
    set rows_south [expr {$k + 1}]
    if {$k < $spine_centre_cut} {
      set rows_beyond $rows_south
    } else {
      set rows_beyond $rows_north
    }
    set samples [expr {7 * max(0, $word_samples - 8 * ($k + 1) + $taps - 1)}]
    set symbol_bus [expr {2 * $rows_south * $symbols}]
    set results [expr {2 * $rows_beyond * $to_centre}]
    set row_buses [expr {$rows_beyond * (2 * $per_tile_in + $per_row_ctrl)}]
    set valid_line [expr {$rows_north > 0 ? 1 : 0}]
    set rf [expr {$k > $spine_centre_cut ? $register_file : 0}]
    set bits [expr {$samples + $symbol_bus + $results + $broadcast + $row_buses \
      + $valid_line + $rf}]
    lappend cuts [dict create cut $k bits $bits samples $samples symbols $symbol_bus \
      results $results broadcast $broadcast row_buses $row_buses \
      register_file $rf note ""]
  }
  return $cuts
}

# Spine width for the busiest cut on the vertical layers M5 and M7.
proc spine_plan {widths} {
  global spine_m5_pitch spine_m7_pitch spine_m5_strap_share spine_m7_strap_share
  global spine_track_use top_grid_x
  set cuts [spine_cut_bits $widths]
  set busiest [lindex [lsort -integer -decreasing -index 3 $cuts] 0]
  set tracks_per_um [expr {(1.0 - $spine_m5_strap_share) / $spine_m5_pitch \
                         + (1.0 - $spine_m7_strap_share) / $spine_m7_pitch}]
  set bits [dict get $busiest bits]
  set needed [expr {$bits / ($tracks_per_um * $spine_track_use)}]
  set width [snap_up $needed $top_grid_x]
  return [dict create cuts $cuts busiest [dict get $busiest cut] bits $bits \
    tracks_per_um $tracks_per_um needed_um $needed width_um $width]
}

proc report_spine_plan {plan file} {
  set out [open $file w]
  puts $out [format "%-5s %6s %8s %8s %8s %9s %8s %8s" cut bits samples symbols \
    results broadcast row_bus reg_file]
  foreach cut [dict get $plan cuts] {
    if {[dict get $cut note] eq "centre"} {
      puts $out [format "%-5s %6s  centre" "[dict get $cut cut]/[expr {[dict get $cut cut] + 1}]" -]
      continue
    }
    puts $out [format "%-5s %6d %8d %8d %8d %9d %8d %8d" \
      "[dict get $cut cut]/[expr {[dict get $cut cut] + 1}]" [dict get $cut bits] \
      [dict get $cut samples] [dict get $cut symbols] [dict get $cut results] \
      [dict get $cut broadcast] [dict get $cut row_buses] [dict get $cut register_file]]
  }
  puts $out [format "%-24s %8d" busiest_cut [dict get $plan busiest]]
  puts $out [format "%-24s %8d" busiest_bits [dict get $plan bits]]
  puts $out [format "%-24s %8.2f" tracks_per_um [dict get $plan tracks_per_um]]
  puts $out [format "%-24s %8.2f" spine_needed_um [dict get $plan needed_um]]
  puts $out [format "%-24s %8.3f" spine_width_um [dict get $plan width_um]]
  close $out
  puts [exec cat $file]
}
