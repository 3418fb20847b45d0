# ----------------------------------------------------------------------------
# floorplan.tcl  Tiles, SRAMs, channels and pins of the top
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/geometry.tcl

proc um_box {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
               [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# ============================================================================
# Tiles: row r holds tile 2r west and tile 2r+1 east
# ============================================================================
# place_macro moves each macro by less than a track so that its pins lie on
# the top's tracks. At the exact places the router found no access to them.
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dem_tile"} { continue }
  if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 901 "Tile [$inst getName] has no index."
  }
  set r [expr {$index / 2}]
  set c [expr {$index % 2}]
  place_macro -macro_name [$inst getName] -location [list $column_x($c) $row_y($r)] -orientation R0
  $inst setPlacementStatus FIRM
  incr tile_count
}
if {$tile_count != 8} {
  utl::error FLW 902 "Expected 8 tiles, found $tile_count."
}

# ============================================================================
# SRAMs: mirrored so that their pins face the engines and tiles to the east
# ============================================================================
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} { continue }
  if {![regexp {u_sram_(\d+)} [$inst getName] -> r]} {
    utl::error FLW 903 "SRAM [$inst getName] has no index."
  }
  place_macro -macro_name [$inst getName] -location [list $sram_x($r) $sram_y($r)] -orientation MY
  $inst setPlacementStatus FIRM
  incr sram_count
}
if {$sram_count != 4} {
  utl::error FLW 904 "Expected 4 SRAMs, found $sram_count."
}

# ============================================================================
# Horizontal channels
# ============================================================================
# The horizontal channels get soft blockages: global placement keeps logic
# out of them, while clock and repair buffers added later may legalize there.
set array_x0 [expr {$column_x(0) - $tile_halo}]
set array_x1 [expr {$column_x(1) + $tile_width + $tile_halo}]
for {set r 0} {$r <= 4} {incr r} {
  if {$r < 4} {
    set top_y $row_y($r)
  } else {
    set top_y $core_y1
  }
  set box [um_box $array_x0 [expr {$top_y - $channel}] $array_x1 $top_y]
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

# ============================================================================
# Pins
# ============================================================================
source $::env(TOP_FLOW_DIR)/pins.tcl
