# ============================================================================
# views.tcl : rxd_top abstract and timing view of one corner
# ============================================================================

source flow/rxd_top/setup.tcl
source flow/common/closing.tcl

set corner [string tolower $::env(VIEW_CORNER)]
set views $build/views
file mkdir $views

# One session for each corner, because with several corners loaded every
# view gets the slow clock-to-output and hides hold misses in the chip. The
# port drivers are left out, since the view would count the clock port's
# driver into every arc.
set sdc [sdc_without_drivers $sdc_func $views/rxd_top_func_$corner.sdc]

read_kit_corners [list $corner]
read_liberty -corner $corner build/rxd_tile/views/rxd_tile_$corner.lib
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# The port budgets count from the mean clock arrival, known once the
# parasitics are read.
read_sdc $sdc
set_propagated_clock [all_clocks]

# Scan enable and test mode are freed, so that one view also carries the
# arcs of scan shift.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

write_timing_model -corner $corner -library_name rxd_top_$corner -cell_name rxd_top \
  $views/rxd_top_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/rxd_top.lef
}
