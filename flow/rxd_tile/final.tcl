# ============================================================================
# final.tcl : rxd_tile fill, final netlist and parasitics
# ============================================================================

source flow/rxd_tile/setup.tcl
source flow/common/closing.tcl

set corners               {ss ff}
set fill_cells            {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

read_kit_corners $corners
read_db $build/5_2_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in the rows is filled with plain filler cells, which carry only
# the rails, in the threshold flavour of their neighbours. Decap cells have
# first metal of their own and could break spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage $build 6_final
write_verilog $build/6_final.v
extract_stage $build 6_final $platform_dir/rcx_patterns.rules
report_corner_slack $build 6_final $corners
report_cell_summary $build/reports/6_final_cells.txt
check_enable_tree $scan_enable_port $scan_enable_fanout $scan_enable_reach_um
check_stage_health $build 6_final
