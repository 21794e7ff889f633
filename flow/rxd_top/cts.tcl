# ============================================================================
# cts.tcl : rxd_top clock tree, tile balance and timing repair
# ============================================================================

source flow/rxd_top/setup.tcl
source flow/common/closing.tcl
source flow/rxd_top/tree.tcl
source flow/scan/stitch.tcl
source flow/scan/enable_tree.tcl
source tools/layout_hooks.tcl

set corners               {ss ff}
set tile_views            build/rxd_tile/views
set clock_buffers         {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_gate_master     ICGx4_ASAP7_75t_R
set clock_trunk_layers    M6-M7
set clock_wire_layer      M5
set clock_skew_limit_ps   30
set gate_move_distance    20.0
set cell_padding_sites    1
set tile_offset_limit_ps  20.0
set tile_delay_master     BUFx4_ASAP7_75t_R
set port_buffer_master    BUFx2_ASAP7_75t_R
set setup_margin_ps       15
set hold_margin_ps        10

define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_liberty_files [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $tile_views/rxd_tile_$corner.lib
}
read_db $build/3_place.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
layout_repair_settings

# Nets of the tree that reach no register or tile pin run on M6 and M7,
# so the crossing from the west pin and the spine trunk stay above the
# tiles' own layers.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers

set block [ord::get_db_block]
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Placement zones
# ----------------------------------------------------------------------------

# The zones kept every other cell out of the units' rows. From here on the
# clock buffers and the hold cells of the port registers must stand beside
# those registers, so the zones are dissolved. Placed cells stay where
# they are.
set zones 0
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr zones
}
puts "placement zones dissolved: $zones"

# One site of padding on each side of every cell spreads the dense centre
# and north end a little when the rows are legalized, which took about a
# quarter off the global route's use of the detailed router's reserve.
set_placement_padding -global -left $cell_padding_sites -right $cell_padding_sites

# ----------------------------------------------------------------------------
# Repeaters of the placement
# ----------------------------------------------------------------------------

# The placement's repair ran with the crosstalk cures on and left about
# 19,000 repeaters on the spine buses. They are taken out and the nets are
# buffered again for slew and load alone. The port buffers and the scan
# enable tree stay.
set repeaters {}
foreach inst [$block getInsts] {
  if {[regexp {^(rebuffer|max_length)} [$inst getName]]} {
    lappend repeaters [$inst getName]
  }
}
puts "placement repeaters removed: [llength $repeaters]"
if {[llength $repeaters] > 0} {
  remove_buffers {*}$repeaters
}
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The wrapper's ICGx1 gives slews of 400 to 500 ps on gated nets that
# leave the gate's zone, so every gate is resized. A gate that stands
# away from the registers it drives (the configuration slots and pointers,
# whose gates sit with the register file) moves to their centre and leaves
# its zone, so that its output net stays short.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set sinks 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sinks
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {$sinks == 0} {
    continue
  }
  set centre_x [expr {round($sum_x / $sinks)}]
  set centre_y [expr {round($sum_y / $sinks)}]
  lassign [$inst getLocation] x y
  if {[um [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] > $gate_move_distance} {
    set region [$inst getRegion]
    if {$region ne "NULL"} {
      $region removeInst $inst
    }
    $inst setLocation $centre_x $centre_y
    incr moved
  }
}
puts "clock gates resized to $clock_gate_master, moved to their registers: $moved"

# ----------------------------------------------------------------------------
# Scan enable tree again
# ----------------------------------------------------------------------------

# The placement built the scan enable tree by location, before the clock
# gates above moved to their registers. A moved gate kept its place on its
# old branch: in one layout a configuration slot's gate stood 244 um from
# the other 15 loads of its branch, and its test enable broke sign-off's
# slew limit on that wire alone. The tree is therefore built once more
# from the gates' new places, before the tiles' enable buffers go in.
build_enable_tree $scan_enable_port $scan_enable_buffer $scan_enable_fanout

# ----------------------------------------------------------------------------
# Port buffers and the tiles' scan enable
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer alone. The scan chains of the
# tiles run straight from their ports to the tile pins, and repair can
# have taken the buffer off an input, so such ports get one now. The
# clock, scan_en and test_mode are left out, the last two being constant
# in every mode.
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk scan_en test_mode}} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend bare $net
      break
    }
  }
}
foreach net $bare {
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_master \
    -buffer_name port_buffer -net_name port_net
}
puts "ports given a buffer: [llength $bare]"

# A tile's scan_en pin loads about 22 fF, which left it at 0.37 ns of slew
# at SS on a shared branch of the enable tree against its limit of 0.27 ns.
# Each tile pin gets a buffer of its own. The enable is constant in both
# modes, so repair does not look at these nets.
# The enable tree is held by dont_touch, which is lifted for the edit.
dict for {index inst} [tiles_by_index] {
  set branch [get_nets -of_objects [get_pins [$inst getName]/$scan_enable_port]]
  unset_dont_touch $branch
  set buffer [insert_buffer -load_pins [get_pins [$inst getName]/$scan_enable_port] \
    -buffer_cell $scan_enable_buffer -buffer_name tile_scan_enable -net_name tile_scan_enable]
  set_dont_touch $branch
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/$scan_enable_port]]
}

detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The builder balances each tile's clock pin by the tree latency in the
# tile's view, so the top's registers come out level with the tiles'.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers {*}[layout_clock_tree_options $clock_skew_limit_ps]
report_cts -out_file $build/reports/4_cts_tree.txt

# ----------------------------------------------------------------------------
# Tile balance
# ----------------------------------------------------------------------------

# Tiles whose registers come early against the top's registers get a
# buffer in front of their clock pin. With both corners loaded only the
# late arrivals are the slow corner's, so the balance goes by those.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [hierarchy_arrivals $tile_master $tile_views/rxd_tile_ss.lib core_clk \
  {core_clk cfg_clk} late]
set balance [report_hierarchy_clock $build/reports/4_cts_balance.txt ss $arrivals \
  [clock_port_arrival core_clk late]]
set delayed 0
dict for {tile offset} [dict get $balance offsets] {
  if {$offset < -$tile_offset_limit_ps} {
    set buffer [insert_buffer -buffer_cell $tile_delay_master -load_pins [get_pins $tile/core_clk] \
      -buffer_name tile_clock_delay -net_name tile_clock_delay]
    set_dont_touch $buffer
    incr delayed
  } elseif {$offset > $tile_offset_limit_ps} {
    puts "WARNING: $tile registers are [format %.1f $offset] ps late against the top's"
  }
}
puts "tile clock pins delayed by a buffer: $delayed"
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

# The constraints are read again, so that the port delays count from the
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
