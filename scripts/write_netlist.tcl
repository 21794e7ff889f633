# ============================================================================
# write_netlist.tcl : Verilog netlist of a saved layout
# ============================================================================

# The database and the netlist come from the environment, so that one script
# serves both levels and every stage.
foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file exists $::env(NETLIST_DB)]} {
  error "no layout database $::env(NETLIST_DB)"
}

read_db $::env(NETLIST_DB)
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
puts "netlist of [[ord::get_db_block] getName]: [llength [[ord::get_db_block] getInsts]] instances"
