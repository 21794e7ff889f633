# ============================================================================
# rxd_top_shift.sdc : rxd_top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]

# ----------------------------------------------------------------------------
# cfg_clk
# ----------------------------------------------------------------------------

# In shift the test enable opens the cfg_clk gate on every edge, so cfg_clk
# on the gate's output runs at the shift rate.
set cfg_gate [get_cells -hierarchical *u_gate_cfg.u_icg]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 \
  [get_pins [get_full_name $cfg_gate]/GCLK]

set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable and the test enable of the cfg_clk gate
# high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

set axi_inputs   [get_ports axi_* -filter "direction == input"]
set axi_outputs  [get_ports axi_* -filter "direction == output"]
set core_inputs  [get_ports -filter "direction == input && name !~ axi_* && name != core_clk" *]
set core_outputs [get_ports -filter "direction == output && name !~ axi_*" *]

# 30% of the shift period outside the block
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_input_delay  {*}$cfg_outside  -max 3000 $axi_inputs
set_input_delay  {*}$cfg_outside  -min 0    $axi_inputs
set_output_delay {*}$cfg_outside  -max 3000 $axi_outputs
set_output_delay {*}$cfg_outside  -min 0    $axi_outputs
