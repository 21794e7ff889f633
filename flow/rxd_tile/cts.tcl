# ============================================================================
# cts.tcl : rxd_tile clock tree and timing repair
# ============================================================================

source flow/rxd_tile/setup.tcl
source flow/common/closing.tcl

set corners               {ss ff}
set clock_gate_master     ICGx8DC_ASAP7_75t_R
set clock_buffers         {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_wire_layer      M5
set clock_skew_limit_ps   20
set setup_margin_ps       10
set hold_margin_ps        10

read_kit_corners $corners
read_db $build/3_place.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $clock_min_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The entry, configuration and stage gates are resized from the wrapper's
# ICGx1 to the strongest gate, because with ICGx1 every clock path is about
# five buffers deeper and the insertion at SS grows from about 200 ps to
# 370 ps.
# The two tied-high gates at the pin drive one gate and a few registers, and
# stay small to keep the load on the clock pin low.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set tied 0
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "clock gates resized to $clock_gate_master: $resized"
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The builder balances every gated branch and the tied-high branch to the
# same arrival. The skew limit keeps it from trading skew for slack, since
# every tile input and output is a port register held to the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew_limit_ps
file mkdir $build/reports
report_cts -out_file $build/reports/4_cts_tree.txt

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

# The constraints are read again so that the port delays count from the
# mean clock arrival of the built tree at each corner.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slack $build 4_cts $corners
report_cell_summary $build/reports/4_cts_cells.txt
save_stage $build 4_cts
check_enable_tree $scan_enable_port $scan_enable_fanout $scan_enable_reach_um
check_stage_health $build 4_cts
