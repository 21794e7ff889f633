# ============================================================================
# rxd_top_func.sdc : rxd_top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]

# ----------------------------------------------------------------------------
# cfg_clk
# ----------------------------------------------------------------------------

# cfg_clk is core_clk behind the cfg_clk gate, which opens every second
# cycle, so it is defined on the gate's output as core_clk divided by two.
set cfg_gate [get_cells -hierarchical *u_gate_cfg.u_icg]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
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

# Functional mode holds the scan enable and the test enable of the cfg_clk
# gate low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

set adc_inputs   [get_ports adc_*]
set sym_outputs  [get_ports sym_*]
set axi_inputs   [get_ports axi_* -filter "direction == input"]
set axi_outputs  [get_ports axi_* -filter "direction == output"]
set other_inputs [get_ports {core_rst_n cfg_rst_n scan_en test_mode scan_in*}]
set other_outputs [get_ports {cfg_phase scan_out*}]

# ADC gearbox word
set_input_delay  {*}$core_outside -max 350  $adc_inputs
set_input_delay  {*}$core_outside -min 0    $adc_inputs

# symbols to the FEC
set_output_delay {*}$core_outside -max 450  $sym_outputs
set_output_delay {*}$core_outside -min 0    $sym_outputs

# AXI4-Lite on cfg_clk
set_input_delay  {*}$cfg_outside  -max 1000 $axi_inputs
set_input_delay  {*}$cfg_outside  -min 0    $axi_inputs
set_output_delay {*}$cfg_outside  -max 1000 $axi_outputs
set_output_delay {*}$cfg_outside  -min 0    $axi_outputs

# resets, test controls, scan and cfg_phase
set_input_delay  {*}$core_outside -max 350  $other_inputs
set_input_delay  {*}$core_outside -min 0    $other_inputs
set_output_delay {*}$core_outside -max 450  $other_outputs
set_output_delay {*}$core_outside -min 0    $other_outputs

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

set handshake_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}]

# The handshake outputs are masked by core_clk registers that change only at
# edges after which cfg_phase is low, which the testbench asserts at the
# ports, so a master samples any change two core_clk cycles later at the
# earliest.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to $handshake_outputs
# The hold check stays at the launching edge of that two-cycle path.
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $handshake_outputs
