# ============================================================================
# tile_pdn.tcl : power grid of the tile
# ============================================================================

source $::env(FLOW_DIR)/tile_setup.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on Metal1 and TopMetal1 straps up the tile, which are its supply
# pins, with a via stack at every crossing. The TopMetal1 straps run to the
# die edge, since the rows, and with them the core grid, end below the leaf
# banks. The core has no Metal5 straps: they would run parallel to the rails,
# and joined to the rail beneath they would stand on a wall of vias along
# the whole die, which no vertical signal on Metal2 or Metal4 could cross.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Bank grids
# ----------------------------------------------------------------------------
# The banks' supply pins run north-south on Metal4 over their whole height.
# Metal5 straps cross them at a closer pitch and meet the TopMetal1 straps.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [[$inst getMaster] getName]
  }
}
define_pdn_grid -name banks -macro -cells [lsort -unique $banks] -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.20 -pitch 25.20 -offset 6.30
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# A strap that reaches the die edge gets a pin only at its end. The top feeds
# the tile from TopMetal2 along the whole straps, so each TopMetal1 strap is
# made a pin over its full length.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
