# ============================================================================
# layout_hooks.tcl : router settings beyond OpenROAD's commands
# ============================================================================

# The layout scripts call these procedures where the router in use needs
# settings or options that OpenROAD does not have. Another router takes the
# same calls with its own bodies, or with empty ones.

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# laypnr's repair also buffers nets against switching neighbours (resets,
# block inputs, wires over the tiles), which no limit of the project asks
# for. At rxd_top that added about 15,000 repeaters on the spine buses for
# no gain in slack, so it is turned off. The setting is kept in the .odb.
# Its repairs also take out port buffers that gain no slack, which leaves
# ports on logic, so they are told to keep them.
proc layout_repair_settings {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless a limit bounds it.
# Returns the options of clock_tree_synthesis that hold the tree to the
# given skew in ps.
proc layout_clock_tree_options {skew_ps} {
  return [list -max_skew $skew_ps]
}
