# ============================================================================
# report.tcl : rxd_tile clock and slack figures at one corner
# ============================================================================

# One session for each corner (REPORT_CORNER is SS, TT or FF) on the saved
# stage REPORT_STAGE, as sign-off times one corner a session.

source flow/rxd_tile/setup.tcl
source flow/common/closing.tcl

set stage $::env(REPORT_STAGE)
set corner [string tolower $::env(REPORT_CORNER)]

read_kit_corners [list $corner]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Routed stages are timed with the SPEF that their stage wrote, earlier
# ones with estimates.
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

report_clock_insertion $build $stage $corner core_clk
report_corner_slack $build ${stage}_$corner [list $corner]
