# ============================================================================
# timing.tcl : rxd_tile timing of a saved stage
# ============================================================================

# TIMING_STAGE names the database (default 3_place). The reports go beside
# those that the stage itself wrote, under the name of this run.

source flow/rxd_tile/setup.tcl

set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]

read_kit_liberty SS
read_db $build/$stage.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

report_placed_timing $build ${stage}_retimed $place_slack_goal_ps
report_cell_summary $build/reports/${stage}_retimed_cells.txt
