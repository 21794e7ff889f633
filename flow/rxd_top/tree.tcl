# ============================================================================
# tree.tcl : rxd_top clock arrivals across both levels
# ============================================================================

# The tile is timed by its view, which states the latency from its clock
# pin to its registers as min_clock_tree_path and max_clock_tree_path
# tables of the pin's slew. A tile register's arrival is taken as the pin's
# arrival plus that latency, early with early and late with late, and each
# register counts midway between its early and late arrival.

# ----------------------------------------------------------------------------
# Tile latency from its view
# ----------------------------------------------------------------------------

# Rise tables of the clock pin's tree paths, as a dict of min and max, each
# a list of slews and a list of latencies in ps.
proc tile_tree_tables {lib_file clock_pin} {
  set in [open $lib_file r]
  set text [read $in]
  close $in

  set templates [dict create]
  foreach {whole name axis} [regexp -all -inline \
      {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $axis ,]
  }

  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "no pin $clock_pin in $lib_file"
  }
  set next [string first "pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]

  set tables [dict create]
  foreach {whole kind table values} [regexp -all -inline \
      {timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
      $pin_text] {
    set latencies [split $values ,]
    if {$table eq "scalar"} {
      set slews [list 0.0]
    } elseif {[dict exists $templates $table]} {
      set slews [dict get $templates $table]
    } else {
      error "table template $table of $clock_pin not found in $lib_file"
    }
    dict set tables $kind [list $slews $latencies]
  }
  foreach kind {min max} {
    if {![dict exists $tables $kind]} {
      error "$lib_file gives no ${kind}_clock_tree_path for $clock_pin"
    }
  }
  return $tables
}

# Linear interpolation in a table, held at its ends.
proc table_value {table slew} {
  lassign $table slews values
  if {[llength $slews] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set high [lindex $slews $i]
    if {$slew <= $high} {
      set low [lindex $slews [expr {$i - 1}]]
      set low_value [lindex $values [expr {$i - 1}]]
      set high_value [lindex $values $i]
      return [expr {$low_value + ($high_value - $low_value) * ($slew - $low) / ($high - $low)}]
    }
  }
  return [lindex $values end]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc pin_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Arrival of the clock at the port's first cell, which the insertion leaves
# out, because the timer puts the port's driving cell on the port's net.
proc clock_port_arrival {port {side mid}} {
  set weight [expr {$side eq "late" ? 1.0 : 0.5}]
  set first ""
  foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[get_property $load direction] ne "input"} {
      continue
    }
    lassign [pin_arrival $load] early late
    set arrival [expr {(1.0 - $weight) * $early + $weight * $late}]
    if {$first eq "" || $arrival < $first} {
      set first $arrival
    }
  }
  return $first
}

# Register clock pins of the top by clock, clock gates and tiles left out.
proc top_register_pins {clock tile_master} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq $tile_master} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Figures of one corner: a dict with the tiles (pin and register arrivals)
# and the top's registers of each clock. Each register counts at its mid
# arrival, or at its late one with side late. In a session of several
# corners the early arrivals are the fast corner's and the late ones the
# slow corner's, so such a session can only use the late side.
proc hierarchy_arrivals {tile_master tile_lib clock_pin clocks {side mid}} {
  set weight [expr {$side eq "late" ? 1.0 : 0.5}]
  set tables [tile_tree_tables $tile_lib $clock_pin]
  set tiles [dict create]
  foreach inst [get_cells -filter "ref_name == $tile_master" *] {
    set pin [get_pins [get_full_name $inst]/$clock_pin]
    lassign [pin_arrival $pin] early late
    set slew [get_property $pin slew_max_rise]
    set inside_early [table_value [dict get $tables min] $slew]
    set inside_late [table_value [dict get $tables max] $slew]
    dict set tiles [get_full_name $inst] [dict create pin_early $early pin_late $late \
      slew $slew inside_early $inside_early inside_late $inside_late \
      register [expr {(1.0 - $weight) * ($early + $inside_early) + $weight * ($late + $inside_late)}]]
  }
  # The first clock is the master: a register of a generated clock counts
  # for that clock alone.
  set generated [dict create]
  foreach clock [lrange $clocks 1 end] {
    foreach pin [top_register_pins $clock $tile_master] {
      dict set generated [get_full_name $pin] $clock
    }
  }
  set registers [dict create]
  foreach clock $clocks {
    set values {}
    foreach pin [top_register_pins $clock $tile_master] {
      if {$clock eq [lindex $clocks 0] && [dict exists $generated [get_full_name $pin]]} {
        continue
      }
      lassign [pin_arrival $pin] early late
      lappend values [expr {(1.0 - $weight) * $early + $weight * $late}]
    }
    dict set registers $clock $values
  }
  return [dict create side $side tiles $tiles registers $registers]
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Writes the clock table of one corner and returns its summary as a dict:
# insertion of each clock, skew over both levels, and the offset of every
# tile's registers from the mean of the top's core_clk registers.
proc report_hierarchy_clock {file corner arrivals port_arrival} {
  set tiles [dict get $arrivals tiles]
  set registers [dict get $arrivals registers]
  set core [dict get $registers core_clk]
  set config [dict get $registers cfg_clk]
  set top_mean [mean $core]

  set out [open $file w]
  puts $out "corner $corner, [dict get $arrivals side] arrivals in ps from the clock edge at the core_clk port"
  puts $out ""
  puts $out [format "%-10s %8s %8s %7s %8s %8s %8s %8s %8s %8s" tile pin_min pin_max slew \
    tile_min tile_max reg_min reg_max register offset]
  set tile_registers {}
  set offsets [dict create]
  foreach name [lsort -dictionary [dict keys $tiles]] {
    set tile [dict get $tiles $name]
    dict with tile {
      set offset [expr {$register - $top_mean}]
      dict set offsets $name $offset
      lappend tile_registers $register
      puts $out [format "%-10s %8.1f %8.1f %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f" $name \
        $pin_early $pin_late $slew $inside_early $inside_late \
        [expr {$pin_early + $inside_early}] [expr {$pin_late + $inside_late}] $register $offset]
    }
  }

  set both [concat $core $tile_registers]
  set all [concat $both $config]
  set summary [dict create \
    port_arrival_ps      $port_arrival \
    top_registers        [llength $core] \
    top_mean_ps          $top_mean \
    top_min_ps           [tcl::mathfunc::min {*}$core] \
    top_max_ps           [tcl::mathfunc::max {*}$core] \
    tile_mean_ps         [mean $tile_registers] \
    tile_min_ps          [tcl::mathfunc::min {*}$tile_registers] \
    tile_max_ps          [tcl::mathfunc::max {*}$tile_registers] \
    cfg_registers        [llength $config] \
    cfg_mean_ps          [mean $config] \
    cfg_max_ps           [tcl::mathfunc::max {*}$config] \
    insertion_core_ps    [expr {[tcl::mathfunc::max {*}$both] - $port_arrival}] \
    insertion_cfg_ps     [expr {[tcl::mathfunc::max {*}$config] - $port_arrival}] \
    skew_core_ps         [expr {[tcl::mathfunc::max {*}$both] - [tcl::mathfunc::min {*}$both]}] \
    skew_all_ps          [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts $out ""
  dict for {key value} $summary {
    puts $out [format "%-22s %10.1f" $key $value]
  }
  close $out
  puts [exec cat $file]
  dict set summary offsets $offsets
  return $summary
}
