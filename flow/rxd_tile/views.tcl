# ============================================================================
# views.tcl : rxd_tile abstract and timing view of one corner
# ============================================================================

# One session for each corner (VIEW_CORNER is SS, TT or FF), because with
# several corners loaded every view gets the slow clock-to-output. The
# constraints are read with ::timing_view set, so that they put no driving
# cell on the ports, which would otherwise be counted into every arc of the
# model.

source flow/rxd_tile/setup.tcl

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_kit_liberty $corner
read_db $build/6_final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# The functional constraints hold scan_en and test_mode low. Both are freed
# here, so that one model also carries the arcs of scan shift (scan_en into
# the scan flops and the gates' test enables).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set suffix [string tolower $corner]
write_timing_model -library_name rxd_tile_$suffix -cell_name rxd_tile $views/rxd_tile_$suffix.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rxd_tile.lef
}
