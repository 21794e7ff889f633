# ============================================================================
# synth.tcl : gatesyn synthesis of one hardened level
# ============================================================================

# The words are pairs of a key and a value, given by tools/tools.mk.
set option [dict create blackbox {}]
set option [dict merge $option [dict create {*}$argv]]
foreach key {top out sdc sources libs dont_use threads} {
  if {![dict exists $option $key]} {
    error "synth.tcl: missing word '$key'"
  }
}
set top [dict get $option top]
set out [dict get $option out]
file delete -force $out/eqcheck
file mkdir $out/eqcheck/in

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units, so the RVT sequential one (ps, fF) leads.
read_liberty {*}[dict get $option libs]
set_dont_use [dict get $option dont_use]
set_thread_count [dict get $option threads]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_words {}
foreach box [dict get $option blackbox] {
  lappend read_words -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$read_words {*}[dict get $option sources]

# Registers keep their names, values and polarity, so that the equivalence
# check and the layout's scan swap can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff [dict get $option sdc]

# Instantiated clock gates (u_icg inside rxd_clock_gate) stay, also those
# whose enable is tied high.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates held"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# SLVT counts as 30% larger than its LVT twin (the default is 4%), so that it
# is taken only on paths that LVT cannot close.
set_layout_estimate -figures {leak_price 0.3}
synthesize -stages $out/eqcheck/in/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out/1_synth.v
report_results         > $out/synth_results.txt
report_cell_usage      > $out/synth_stat.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate        > $out/synth_estimate.txt
report_check_types     > $out/synth_electrical.txt
write_register_record $out/synth_registers.tsv

# cell classes
set total 0
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 blocks 0 RVT 0 LVT 0 SLVT 0]
set flops [dict create]
foreach cell [all_registers -cells] {
  dict set flops [get_full_name $cell] 1
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    dict incr counts blocks
    continue
  }
  incr total
  if {[dict exists $flops [get_full_name $cell]]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
  switch -glob -- $master {
    *_ASAP7_75t_R  { dict incr counts RVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set report [open $out/synth_counts.txt w]
puts $report [format "%-12s %8d" cells $total]
dict for {name value} $counts {
  puts $report [format "%-12s %8d" $name $value]
}
puts $report [format "%-12s %8.4f" worst_slack [worst_slack -max]]
close $report

# ----------------------------------------------------------------------------
# Equivalence reference
# ----------------------------------------------------------------------------

write_reference -findings $out/eqcheck/in/ref.findings $out/eqcheck/in/ref.v
