# ============================================================================
# write_sdf.tcl : routed delays of both levels at TT
# ============================================================================

source flow/common/util.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "SDF FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    fail "no readable file $path"
  }
  return $path
}

set top_netlist  [input_file [setting SDF_TOP_NETLIST]]
set top_spef     [input_file [setting SDF_TOP_SPEF]]
set tile_netlist [input_file [setting SDF_TILE_NETLIST]]
set tile_spef    [input_file [setting SDF_TILE_SPEF]]
set sdf_file     [setting SDF_OUT]
set tile_master  rxd_tile
set tile_count   16
file delete $sdf_file

# ----------------------------------------------------------------------------
# Design at TT
# ----------------------------------------------------------------------------

read_kit_liberty TT
read_verilog $tile_netlist
read_verilog $top_netlist
link_design rxd_top

set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] instances of $tile_master, expected $tile_count"
}

read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

set ::clock_tree_built 1
read_sdc constraints/rxd_top_func.sdc
set_propagated_clock [all_clocks]

# The SDC's 5% derates would spread the minimum and maximum delays apart,
# so they are taken off to leave the nominal TT delays.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

# worst paths at TT
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Arcs from pins that the mode holds constant are written with zero delay.
# The testbench holds the same pins constant, so those arcs never fire.
file mkdir [file dirname $sdf_file]
write_sdf -divider . -include_typ -digits 4 $sdf_file
puts "wrote $sdf_file"
