# ============================================================================
# report.tcl : rxd_top clock and slack figures at one corner
# ============================================================================

# One session for each corner (REPORT_CORNER is SS, TT or FF) on the saved
# stage REPORT_STAGE, as sign-off times one corner a session. Routed
# stages are extracted, earlier ones estimated.

source flow/rxd_top/setup.tcl
source flow/common/closing.tcl
source flow/rxd_top/tree.tcl

set stage $::env(REPORT_STAGE)
set corner [string tolower $::env(REPORT_CORNER)]
set tile_views build/rxd_tile/views
set tile_lib $tile_views/rxd_tile_$corner.lib

read_kit_corners [list $corner]
read_liberty -corner $corner $tile_lib
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $build/reports/${stage}_$corner.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The constraints are read again once the wires are known, so that the
# port budgets count from this corner's mean arrival, as at sign-off. A
# load set after the parasitics is timed wrongly until they are read again.
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock tree over both levels
# ----------------------------------------------------------------------------

set arrivals [hierarchy_arrivals $tile_master $tile_lib core_clk {core_clk cfg_clk}]
report_hierarchy_clock $build/reports/${stage}_clock_$corner.txt $corner $arrivals \
  [clock_port_arrival core_clk]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_corner_slack $build ${stage}_$corner [list $corner]

# The timer leaves the slew of nets under case analysis out of its limit
# checks, and sign-off does not, so scan_en and test_mode are freed for one
# more look at the limits.
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/${stage}_${corner}_electrical_free.rpt
puts "limits with the test controls free: [llength [split [string trim \
  [exec cat $build/reports/${stage}_${corner}_electrical_free.rpt]] \n]] report lines"
