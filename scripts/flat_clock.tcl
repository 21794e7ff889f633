# ============================================================================
# flat_clock.tcl : core_clk skew and insertion over both levels
# ============================================================================

set skew_max [setting FLAT_SKEW_MAX_PS]
set core_max [setting FLAT_CORE_INSERTION_MAX_PS]
set cfg_max  [setting FLAT_CFG_INSERTION_MAX_PS]

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Only rising-edge registers are measured, so a register on the falling edge
# stops the check.
foreach clock {core_clk cfg_clk} {
  set falling [all_registers -fall_clock $clock -edge_triggered -cells]
  if {[llength $falling] > 0} {
    fail "[llength $falling] registers on the falling edge of $clock, first\
      [get_full_name [lindex $falling 0]]"
  }
}

proc early_late {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrives at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Register clock pins of one clock, each with its early and late arrival.
# Clock gates are no sinks of the tree.
proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict set sinks [get_full_name $pin] [early_late $pin]
  }
  return $sinks
}

# A register behind the cfg_clk gate counts for cfg_clk alone.
set cfg_sinks [clock_sinks cfg_clk]
set core_sinks [dict create]
dict for {pin arrival} [clock_sinks core_clk] {
  if {![dict exists $cfg_sinks $pin]} {
    dict set core_sinks $pin $arrival
  }
}
if {[dict size $core_sinks] == 0 || [dict size $cfg_sinks] == 0} {
  fail "[dict size $core_sinks] core_clk and [dict size $cfg_sinks] cfg_clk registers"
}

# The timer puts the port's driving cell on the port's net, so insertion
# counts from the first cell on that net. The wire from the pin to that
# cell is left out (under 1 ps at the routed top).
set port_early ""
set port_late ""
foreach load [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] \
    -filter "direction == input"] {
  lassign [early_late $load] early late
  if {$port_early eq "" || $early + $late < $port_early + $port_late} {
    set port_early $early
    set port_late $late
  }
}
if {$port_early eq ""} {
  fail "no cell on the net of the core_clk port"
}
set port_mid [expr {($port_early + $port_late) / 2.0}]

# Each register counts midway between its early and late arrival.
proc mid_arrivals {sinks} {
  set mids [dict create]
  dict for {pin arrival} $sinks {
    lassign $arrival early late
    dict set mids $pin [expr {($early + $late) / 2.0}]
  }
  return $mids
}

proc extreme {arrivals which} {
  set order [expr {$which eq "max" ? "-decreasing" : "-increasing"}]
  return [lrange [lsort -real $order -stride 2 -index 1 $arrivals] 0 1]
}

set core_mids [mid_arrivals $core_sinks]
set cfg_mids  [mid_arrivals $cfg_sinks]
set tile_mids [dict filter $core_mids key u_tile_*]
set top_mids  [dict filter $core_mids script {pin arrival} {
  expr {![string match u_tile_* $pin]}
}]
if {[dict size $tile_mids] == 0 || [dict size $top_mids] == 0} {
  fail "[dict size $tile_mids] tile and [dict size $top_mids] top registers on core_clk"
}

lassign [extreme $core_mids min] core_first_pin core_first
lassign [extreme $core_mids max] core_last_pin core_last
lassign [extreme $cfg_mids max] cfg_last_pin cfg_last
lassign [extreme $tile_mids min] tile_first_pin tile_first
lassign [extreme $tile_mids max] tile_last_pin tile_last
lassign [extreme $top_mids min] top_first_pin top_first
lassign [extreme $top_mids max] top_last_pin top_last

set skew           [expr {$core_last - $core_first}]
set core_insertion [expr {$core_last - $port_mid}]
set cfg_insertion  [expr {$cfg_last - $port_mid}]

# Late side, for the record
set core_late [tcl::mathfunc::max {*}[lmap arrival [dict values $core_sinks] {lindex $arrival 1}]]
set cfg_late  [tcl::mathfunc::max {*}[lmap arrival [dict values $cfg_sinks] {lindex $arrival 1}]]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set out [open ${stem}_clock.txt w]
puts $out "$mode $corner, mid arrivals in ps from the core_clk edge at the port"
puts $out ""
puts $out [format "%-24s %10d" core_registers [dict size $core_mids]]
puts $out [format "%-24s %10d" tile_registers [dict size $tile_mids]]
puts $out [format "%-24s %10d" top_registers [dict size $top_mids]]
puts $out [format "%-24s %10d" cfg_registers [dict size $cfg_mids]]
puts $out [format "%-24s %10.1f" port_cell_ps $port_mid]
puts $out [format "%-24s %10.1f  %s" tile_min_ps $tile_first $tile_first_pin]
puts $out [format "%-24s %10.1f  %s" tile_max_ps $tile_last $tile_last_pin]
puts $out [format "%-24s %10.1f  %s" top_min_ps $top_first $top_first_pin]
puts $out [format "%-24s %10.1f  %s" top_max_ps $top_last $top_last_pin]
puts $out [format "%-24s %10.1f  %s" cfg_max_ps $cfg_last $cfg_last_pin]
puts $out [format "%-24s %10.1f" skew_ps $skew]
puts $out [format "%-24s %10.1f" core_insertion_ps $core_insertion]
puts $out [format "%-24s %10.1f" cfg_insertion_ps $cfg_insertion]
puts $out [format "%-24s %10.1f" core_insertion_late_ps [expr {$core_late - $port_late}]]
puts $out [format "%-24s %10.1f" cfg_insertion_late_ps [expr {$cfg_late - $port_late}]]
close $out
puts [exec cat ${stem}_clock.txt]

figure core_clk_skew_${run}_ps $skew
figure core_insertion_${run}_ps $core_insertion
figure cfg_insertion_${run}_ps $cfg_insertion

if {$skew > $skew_max} {
  lappend misses "core_clk skew in $mode at $corner: [format %.1f $skew] ps, limit $skew_max ps,\
    from $core_first_pin to $core_last_pin"
}
if {$core_insertion > $core_max} {
  lappend misses "core_clk insertion in $mode at $corner: [format %.1f $core_insertion] ps,\
    limit $core_max ps, at $core_last_pin"
}
if {$cfg_insertion > $cfg_max} {
  lappend misses "cfg_clk insertion in $mode at $corner: [format %.1f $cfg_insertion] ps,\
    limit $cfg_max ps, at $cfg_last_pin"
}
