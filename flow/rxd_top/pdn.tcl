# ============================================================================
# pdn.tcl : rxd_top power grid
# ============================================================================

# The top's own rows have M1 and M2 rails and M5 straps. M6 straps run over
# everything and land on the tiles' M5 strap pins. M7, M8 and M9 carry the
# supply down from the feed points on M9, and M8 and M9 carry nothing else.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {$m6_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [expr {$m9_pitch / 4}]

# The cut pitches keep the V6 and V8 arrays clear of the kit's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Bumps of each rail stand on a square grid of bump_pitch, the VDD grid
# shifted by half a pitch against the VSS grid. Each bump feeds the M9
# straps of its net that run under its pad, at the pad's centre.
proc m9_strap_centres {net_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return [lsort -unique -real $centres]
}

set die [$block getDieArea]
set feed_points [open $build/reports/feed_points.toml w]
puts $feed_points "\[power\]"
foreach net {VSS VDD} shift {0.0 0.5} {
  set straps [m9_strap_centres $net]
  set points {}
  for {set y [expr {($shift + 0.5) * $bump_pitch}]} {$y < [um [$die yMax]]} \
      {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {($shift + 0.5) * $bump_pitch}]} {$x < [um [$die xMax]]} \
        {set x [expr {$x + $bump_pitch}]} {
      foreach strap $straps {
        if {abs($strap - $x) <= $bump_pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no feed point of $net lies under a bump"
  }
  puts $feed_points "sources.$net = \[[join $points {, }]\]"
  puts "feed points of $net: [llength $points]"
}
close $feed_points
