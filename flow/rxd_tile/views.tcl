# ============================================================================
# views.tcl : rxd_tile abstract and timing view of one corner
# ============================================================================

# One session for each corner (VIEW_CORNER is SS, TT or FF), because with
# several corners loaded every view gets the slow clock-to-output. The
# constraints lose their set_driving_cell lines, which would otherwise be
# counted into every arc of the model.

source flow/rxd_tile/setup.tcl

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_kit_liberty $corner
read_db $build/3_place.odb
read_sdc [sdc_without_drivers $sdc_func $views/rxd_tile_func_views.sdc]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set suffix [string tolower $corner]
write_timing_model -library_name rxd_tile_$suffix -cell_name rxd_tile $views/rxd_tile_$suffix.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rxd_tile.lef
}
