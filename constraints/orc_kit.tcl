# ============================================================================
# orc_kit.tcl : cell restrictions and wire scaling of the kit
# ============================================================================
# Synthesis and every layout stage read these two settings and nothing else
# of the kit's qualification, so a kit update replaces this file alone.

# ----------------------------------------------------------------------------
# Cells never used
# ----------------------------------------------------------------------------
# Latches, three-state drivers, the bus keeper and the clock gate without a
# test enable have no place in a full-scan design.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dlhq_1
  sg13g2_dlhr_1
  sg13g2_dlhrq_1
  sg13g2_dllr_1
  sg13g2_dllrq_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

# ----------------------------------------------------------------------------
# Wire capacitance
# ----------------------------------------------------------------------------
# Scale on the capacitance of Metal2 to Metal5, in estimates and extraction.
set wire_cap_scale 1.00
