# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the top, M1 to M9
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Tile bands
# ============================================================================
# The core grid would run its M6 straps through the middle of each tile,
# where the tile leaves M6 free for the top's wires. Temporary M6
# obstructions over those bands keep the straps out; bumps.tcl removes them
# once the grid is built.
set block [ord::get_db_block]
set m6    [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "dem_tile"} { continue }
  set edges {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} {
      lappend edges [list [$box yMin] [$box yMax]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  if {[llength $edges] != 2} {
    utl::error FLW 906 "dem_tile has [llength $edges] M6 obstructions, expected two around its band."
  }
  set bbox [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$bbox xMin] [expr {[$bbox yMin] + [lindex $edges 0 1]}] \
    [$bbox xMax] [expr {[$bbox yMin] + [lindex $edges 1 0]}]
}

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE

# rails and strip straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.0

# die-wide straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.4   -pitch 6.0  -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.4   -pitch 6.0  -offset 1.0 -extend_to_boundary

# V6 cuts need 45 nm of space and V8 cuts 74 nm, more than the LEF states,
# so the cut pitch above M6 is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tiles: M7 straps land on the tile's M6 supply pins
# ============================================================================
define_pdn_grid -name tile -macro -cells dem_tile -halo {0 0 0 0} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# SRAMs: strip M5 straps cross the M4 supply pins
# ============================================================================
define_pdn_grid -name sram -macro -cells fakeram7_256x32 -halo {0 0 0 0} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
