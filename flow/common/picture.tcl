# ============================================================================
# picture.tcl : PNG of a placed DEF
# ============================================================================

# Run in OpenROAD itself with QT_QPA_PLATFORM=offscreen. The arguments come
# from the environment: PICTURE_DEF, PICTURE_PNG and, for a top, the LEF of
# its blocks in PICTURE_LEFS.

source flow/common/util.tcl

foreach lef $kit_lef_files {
  read_lef $lef
}
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
# The detailed view draws cells that are smaller than a pixel.
save_image -width $width \
  -display_option [list "Misc/Detailed view" true] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
