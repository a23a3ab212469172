# ============================================================================
# tile_image.tcl : picture of the placed tile
# ============================================================================
# Run by OpenROAD, whose viewer draws the picture.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The supply nets are left out, as their straps would hide the cells.
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT_PNG)
