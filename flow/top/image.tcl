# ============================================================================
# image.tcl : picture of a saved top stage
# ============================================================================

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(IMAGE_PNG)
