# ============================================================================
# enable_tree.tcl : buffer tree on the scan enable
# ============================================================================

# The scan enable is held by case analysis in the functional constraints, so
# the repair steps build no proper tree for it. This tree cuts the placed
# sinks in two along their longer side, in proportion to the buffers that
# each part needs, until each part fits one buffer. A buffer goes to the
# centre of each part, and the step repeats one level up.

proc sink_position {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [um $x] [um $y]]
    }
  }
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lsort -real -index 1 $sinks]
  set ys [lsort -real -index 2 $sinks]
  set span_x [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set span_y [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$span_x >= $span_y ? $xs : $ys}]
  set groups [expr {int(ceil(double([llength $sorted]) / $fanout))}]
  set half [expr {round(double([llength $sorted]) * ($groups / 2) / $groups)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_sinks [lrange $sorted $half end] $fanout]]
}

# Buffers and inverter pairs that earlier repair put on the net are taken
# out first, and their loads return to the port's net.
proc repeater_leaves {net inverted cells leaves} {
  upvar $cells found_cells
  upvar $leaves found_leaves
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $name]} {
      lappend found_cells $inst
      set next [expr {[string match INV* $name] ? !$inverted : $inverted}]
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          repeater_leaves [$pin getNet] $next found_cells found_leaves
        }
      }
    } else {
      lappend found_leaves [list $iterm $inverted]
    }
  }
}

proc remove_buffers_below {root} {
  set cells {}
  set leaves {}
  repeater_leaves $root 0 cells leaves
  foreach leaf $leaves {
    lassign $leaf iterm inverted
    if {$inverted} {
      error "scan enable reaches [[$iterm getInst] getName] inverted"
    }
  }
  foreach leaf $leaves {
    set iterm [lindex $leaf 0]
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  # The nets are taken out once every cell is gone, since a net of an
  # upper level keeps the inputs of the level below until those go too.
  set outputs {}
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
      }
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $outputs] {
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return [llength $cells]
}

# A tree built earlier is held by dont_touch, which is lifted on its
# buffers and nets before they are taken out.
proc release_enable_tree {root} {
  set pending [list $root]
  set released 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        incr released
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
  return $released
}

proc build_enable_tree {port buffer_master fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer_master]
  set root [port_net $port]
  release_enable_tree $root
  puts "scan enable: [remove_buffers_below $root] earlier buffers removed"
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[sink_position $iterm]]
    }
  }
  set level 0
  set buffers 0
  set held_cells {}
  set held_nets {}
  while {[llength $sinks] > $fanout} {
    incr level
    set next {}
    set index 0
    foreach group [split_sinks $sinks $fanout] {
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name "${port}_tree_${level}_$index"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master "${port}_buffer_${level}_$index"]
      lappend held_nets $name
      lappend held_cells "${port}_buffer_${level}_$index"
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      set input [$buffer findITerm A]
      $input connect $root
      $buffer setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] \
        [dbu [expr {$y - [um [$master getHeight]] / 2}]]
      $buffer setPlacementStatus PLACED
      lappend next [list $input $x $y]
      incr index
      incr buffers
    }
    set sinks $next
  }
  # Later repair would buffer the tree again, so it is held as built.
  if {$buffers > 0} {
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $held_nets]
  }
  puts "scan enable tree: $buffers buffers in $level levels"
  return $buffers
}
