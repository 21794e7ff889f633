# ============================================================================
# stitch.tcl : scan chains ordered by placed location
# ============================================================================

# ----------------------------------------------------------------------------
# Port connections
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set name "[$inst getName]_[[$iterm getMTerm] getName]_scan"
    set net [odb::dbNet_create [ord::get_db_block] [string map {\\ ""} $name]]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan input of a cell or block pin comes from an input port.
proc feed_from_port {iterm port} {
  set net [port_net $port]
  if {[$iterm getNet] eq $net} {
    return
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# An output port takes its value from a net. Where synthesis drove the port
# with a buffer of a tie net, the buffer stays as the port buffer and only
# its input moves. Any other driver of the port's net is taken off it.
proc drive_port_from {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net eq $net} {
    return
  }
  if {$port_net ne "NULL"} {
    set driver [net_driver $port_net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$port_net getITermCount] == 1} {
        set input [$inst findITerm A]
        if {[$input getNet] eq $net} {
          return
        }
        $input disconnect
        $input connect $net
        return
      }
      $driver disconnect
      if {[output_loads $inst] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[$port_net getITermCount] == 0 && [$port_net getBTermCount] == 0} {
      odb::dbNet_destroy $port_net
    }
  }
  $bterm connect $net
}

proc output_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Flops and their clocks
# ----------------------------------------------------------------------------

# Scan flops with their centres in um and the clocks at their clock pins.
proc scan_flops_placed {} {
  set flops {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {[llength $clocks] == 0} {
      error "scan flop [$inst getName] has no clock"
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend flops [list $inst $x $y [join [lsort $clocks] +]]
  }
  return $flops
}

# Position of a port's pin across the return edge.
proc port_across {port edge} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$edge in {east west}} {
    return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# The flops of one clock are cut into bands of equal count that stand
# across the return edge. Each chain leaves the edge along one half of its
# band and comes back along the other half, so both its ends lie near the
# edge where its ports are.
proc order_bands {flops count edge} {
  switch $edge {
    east  { set along_index 1; set across_index 2; set sign -1 }
    west  { set along_index 1; set across_index 2; set sign 1 }
    north { set along_index 2; set across_index 1; set sign -1 }
    south { set along_index 2; set across_index 1; set sign 1 }
  }
  set sorted [lsort -real -index $across_index $flops]
  set total [llength $sorted]
  set chains {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $sorted $first $last]
    set half [expr {[llength $members] / 2}]
    set out [lrange $members 0 [expr {$half - 1}]]
    set back [lrange $members $half end]
    set out [lsort -real -index $along_index $out]
    set back [lsort -real -decreasing -index $along_index $back]
    if {$sign < 0} {
      set out [lreverse $out]
      set back [lreverse $back]
    }
    set across 0.0
    foreach flop $members {
      set across [expr {$across + [lindex $flop $across_index]}]
    }
    lappend chains [list [expr {$across / max(1, [llength $members])}] [concat $out $back]]
  }
  return $chains
}

# Each clock gets the fewest chains that keep its chains within the limit,
# and every port left over goes to the clock whose chains are longest. Where
# the ports are too few for the limit, the chains are stitched longer, so
# that the layout can go on, and the floorplan check fails on their length.
proc share_chains {counts total_chains limit} {
  set total 0
  dict for {clock count} $counts {
    incr total $count
  }
  set needed 0
  dict for {clock count} $counts {
    incr needed [expr {int(ceil(double($count) / $limit))}]
  }
  if {$needed > $total_chains} {
    puts "WARNING: $total flops need $needed chains of at most $limit, but there are\
      only $total_chains, so the chains are stitched longer"
    set limit [expr {int(ceil(double($total) / $total_chains))}]
    while {1} {
      set needed 0
      dict for {clock count} $counts {
        incr needed [expr {int(ceil(double($count) / $limit))}]
      }
      if {$needed <= $total_chains} {
        break
      }
      incr limit
    }
  }
  set shares [dict create]
  set given 0
  dict for {clock count} $counts {
    set share [expr {max(1, int(ceil(double($count) / $limit)))}]
    dict set shares $clock $share
    incr given $share
  }
  while {$given < $total_chains} {
    set best ""
    set best_length 0.0
    dict for {clock count} $counts {
      set length [expr {double($count) / [dict get $shares $clock]}]
      if {$length > $best_length} {
        set best $clock
        set best_length $length
      }
    }
    dict incr shares $best
    incr given
  }
  if {$given > $total_chains} {
    error "$total flops in [dict size $counts] clocks do not fit $total_chains chains"
  }
  return $shares
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc stitch_scan_chains {in_ports out_ports edge limit keep_out report} {
  if {[llength $in_ports] != [llength $out_ports] || [llength $in_ports] == 0} {
    error "scan ports do not pair: [llength $in_ports] in, [llength $out_ports] out"
  }
  set flops [scan_flops_placed]
  set by_clock [dict create]
  foreach flop $flops {
    dict lappend by_clock [lindex $flop 3] $flop
  }
  set counts [dict create]
  dict for {clock members} $by_clock {
    dict set counts $clock [llength $members]
  }
  set shares [share_chains $counts [llength $in_ports] $limit]

  set chains {}
  dict for {clock members} $by_clock {
    foreach chain [order_bands $members [dict get $shares $clock] $edge] {
      lappend chains [list [lindex $chain 0] $clock [lindex $chain 1]]
    }
  }
  set chains [lsort -real -index 0 $chains]
  set ports {}
  foreach in_port $in_ports out_port $out_ports {
    lappend ports [list [port_across $in_port $edge] $in_port $out_port]
  }
  set ports [lsort -real -index 0 $ports]

  set out [open $report w]
  puts $out [format "%-14s %-14s %-16s %6s  %s" scan_in scan_out clock length "first / last"]
  foreach chain $chains port $ports {
    lassign $chain across clock members
    lassign $port port_across in_port out_port
    set length [llength $members]
    if {$length > $limit} {
      puts "WARNING: chain at $in_port has $length flops, over $limit"
    }
    set first [lindex $members 0 0]
    set last [lindex $members end 0]
    if {[kept_out_of_scan [$last getName] $keep_out]} {
      error "chain at $in_port would end on [$last getName]"
    }
    feed_from_port [$first findITerm SI] $in_port
    for {set i 1} {$i < $length} {incr i} {
      set previous [lindex $members [expr {$i - 1}] 0]
      set flop [lindex $members $i 0]
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect [output_net_of [$previous findITerm QN]]
    }
    drive_port_from $out_port [output_net_of [$last findITerm QN]]
    puts $out [format "%-14s %-14s %-16s %6d  %s / %s" $in_port $out_port $clock $length \
      [$first getName] [$last getName]]
  }
  close $out
  puts [exec cat $report]
}
