# ============================================================================
# tile_floorplan.tcl : outline, rows and tracks of the tile
# ============================================================================

source $::env(FLOW_DIR)/tile_setup.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
source $::env(SIZE_TCL)
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Metal1 to Metal5 on the cells' own grid (0.48 um across, 0.42 um along
# the rows), so that pins and tracks line up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

write_def $::env(OUT_DEF)
