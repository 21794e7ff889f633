# ============================================================================
# setup.tcl : rxd_tile design and flow settings
# ============================================================================

source flow/common/util.tcl
source flow/common/spine.tcl
source flow/rxd_top/outline.tcl

set design                rxd_tile
set build                 build/rxd_tile
set netlist               $build/1_synth.v
set sdc_func              constraints/rxd_tile_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization           0.60
set frozen_die_width      60.480
set frozen_die_height     58.320
set start_utilization_max 0.65
set core_margin           1.08
set site                  asap7sc7p5t

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_edge              east
set pin_layer             M4
set pin_end_margin        1.08

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master            TAPCELL_ASAP7_75t_R
set tap_rule_um           30
set tap_distance          25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.018
set strap_layer           M5
set strap_width           0.12
set strap_spacing         0.072
set strap_pitch           10.8
set strap_offset          2.7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port      scan_en
set scan_in_ports         scan_in*
set scan_out_ports        scan_out*
set scan_chain_limit      300
set scan_return_edge      east
set scan_enable_fanout    16
set scan_enable_buffer    BUFx4_ASAP7_75t_R
set scan_enable_reach_um  100.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set min_route_layer       M2
set max_route_layer       M5
set clock_min_layer       M4
set place_density         0.62
set place_slack_goal_ps   -50
set dont_use              {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
