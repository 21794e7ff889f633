# ============================================================================
# outline.tcl : rxd_top outline and spine settings
# ============================================================================

# The tile floorplan reads these too, because the tile is shaped so that
# two columns of eight tiles and the spine give the top its aspect ratio.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set top_rows              8
set top_columns           2
set top_height_ratio      3.0
set top_channel           8.64
set top_edge_x            3.456
set top_edge_y            6.48
set top_grid_x            1.728
set top_grid_y            2.16

# ----------------------------------------------------------------------------
# Spine track count
# ----------------------------------------------------------------------------

set spine_m5_pitch        0.048
set spine_m7_pitch        0.064
set spine_m5_strap_share  0.10
set spine_m7_strap_share  0.30
set spine_track_use       0.75
set spine_centre_cut      3
