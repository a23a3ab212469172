# ============================================================================
# grid.tcl : rows and power grid of orc_top
# ============================================================================

source [file dirname [info script]]/load.tcl
read_timing_libraries
read_db $::env(TOP_BUILD)/scan.odb

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Rows end 20 um short of every block, so the tile channel keeps no cells.
cut_rows -halo_width_x 20 -halo_width_y 20

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Band and die
# ----------------------------------------------------------------------------
# TopMetal2 runs across the whole die and carries the supply of the tiles.
# One TopMetal1 pair of the band is centred in the tile channel and runs the
# full height, since only it joins the straps over the two tile rows to the
# straps of the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {[[$block getDieArea] xCenter] / double($dbu)}]
set strap_width 4.0
set strap_gap 8.0
set strap_pitch 75.6
set strap_offset [expr {fmod($centre_x - ($strap_width + $strap_gap) / 2, $strap_pitch)}]

define_pdn_grid -name band -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid band -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid band -layer TopMetal1 -width $strap_width -spacing $strap_gap \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid band -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid band -layers {Metal1 TopMetal1}
add_pdn_connect -grid band -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Band SRAMs
# ----------------------------------------------------------------------------
# Their supply pins run upright on Metal4; Metal5 stripes cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
define_pdn_grid -name tile -macro -cells $::env(TILE_DESIGN) -grid_over_boundary
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

pdngen

# Rails, SRAM stripes and the channel pair that end at the die edge get pins
# too; the supply pins are drawn again from their TopMetal2 shapes alone.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  foreach shape $shapes {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus FIRM
  }
}
write_def $::env(TOP_BUILD)/grid.def

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(TOP_BUILD)/grid.odb
