# ============================================================================
# write_sdc.tcl : resolved constraints of one level and mode
# ============================================================================

# The sign-off constraints count the port budgets from the mean clock
# arrival through a sign-off procedure, which the chip's tools do not have.
# They are read here on the final layout at SS and written out with every
# value resolved.

set level $::env(SDC_LEVEL)
set mode  $::env(SDC_MODE)
source flow/$level/setup.tcl
source flow/common/closing.tcl

set sdc constraints/${level}_$mode.sdc
set out $::env(SDC_OUT)

read_kit_corners ss
if {$level eq "rxd_top"} {
  read_liberty -corner ss build/rxd_tile/views/rxd_tile_ss.lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

read_sdc $sdc
set_propagated_clock [all_clocks]

file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 3 $out
