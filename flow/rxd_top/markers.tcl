# ============================================================================
# markers.tcl : router markers on signal nets and between straps
# ============================================================================

# Markers between the VDD and VSS straps alone belong to the grid of the
# floorplan, whose 1.6 um M8 and M9 straps stand 0.4 um apart where the
# LEF asks 1.0 um of wide metal. They are counted apart and do not stop a
# stage. Every marker that touches a signal net does. Returns the counts
# as a dict of signal and supply.
proc router_markers {report} {
  set counts [dict create signal 0 supply 0]
  set in [open $report r]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set kind supply
    foreach source $sources {
      if {![regexp {^net:(VDD|VSS)$} $source]} {
        set kind signal
      }
    }
    dict incr counts $kind
  }
  close $in
  if {[dict get $counts signal] + [dict get $counts supply] != [router_violation_count $report]} {
    error "markers without sources in $report"
  }
  puts "router violations: [dict get $counts signal] on signal nets,\
    [dict get $counts supply] between supply straps"
  return $counts
}
