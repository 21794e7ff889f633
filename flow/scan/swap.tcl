# ============================================================================
# swap.tcl : plain flops to scan flops, by odb
# ============================================================================

# Scan twin of a kit flop: DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L.
# Both have only QN, so the swap keeps the register's polarity.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

proc is_flop_master {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]
}

proc kept_out_of_scan {inst_name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# Cell area after the swap, for sizing the core before it happens.
proc area_after_scan_swap {keep_out} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![kept_out_of_scan [$inst getName] $keep_out]} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Each flop is rebuilt under its own name on its twin, with D, CLK and QN on
# their nets and SE on the scan enable. SI stays open until the chains are
# stitched after placement. A flop with no twin stops the flow.
proc swap_scan_flops {enable_port keep_out} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop_master $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[kept_out_of_scan $name $keep_out]} {
      lappend kept $name
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      error "flop $name ($master_name) has no scan twin"
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, [llength $kept] kept out of scan"
  foreach name $kept {
    puts "  kept out: $name"
  }
  return $swapped
}
