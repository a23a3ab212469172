# ============================================================================
# orc_kit_update.tcl : kit settings of the late release
# ============================================================================
# Read by every ECO stage in place of constraints/orc_kit.tcl, whose list
# it extends.

source [file join [file dirname [info script]] .. constraints orc_kit.tcl]

# ----------------------------------------------------------------------------
# Cells banned by the release
# ----------------------------------------------------------------------------
set kit_banned_cells {
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
  sg13g2_a21oi_1
  sg13g2_a22oi_1
  sg13g2_a221oi_1
  sg13g2_o21ai_1
}
lappend dont_use_cells {*}$kit_banned_cells

# ----------------------------------------------------------------------------
# Wire capacitance
# ----------------------------------------------------------------------------
# The dielectric revision adds 10% to Metal2 to Metal5.
set wire_cap_scale 1.10
