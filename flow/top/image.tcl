# ============================================================================
# image.tcl : picture of a saved top stage
# ============================================================================

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# A routed stage shows its signal and clock wires, and hides the fill cells.
set routed [expr {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)}]
save_image -width $::env(IMAGE_WIDTH) \
  -display_option [list Nets/Signal $routed] \
  -display_option [list Nets/Clock $routed] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" [expr {!$routed}]] \
  -display_option {Misc/Regions true} \
  $::env(IMAGE_PNG)
