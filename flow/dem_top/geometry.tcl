# ----------------------------------------------------------------------------
# geometry.tcl  Tile array and strip coordinates of the top
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster dem_tile]
set sram_master [[ord::get_db] findMaster fakeram7_256x32]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set channel   $::env(TOP_CHANNEL)
set tile_halo $::env(TOP_MACRO_HALO)
set sram_halo $::env(TOP_MACRO_HALO)

# die and core as built
set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die    [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# strips and tile columns, read back from the west tile of row 0 once the
# floorplan is built
if {[info exists ::env(TOP_WEST_WIDTH)]} {
  set west_width $::env(TOP_WEST_WIDTH)
  set east_width $::env(TOP_EAST_WIDTH)
} else {
  set tile_box [[$block findInst u_tile_0] getBBox]
  set west_width [expr {[$tile_box xMin] / double($dbu) - $tile_halo - $core_x0}]
  set east_width [expr {$core_x1 - [$tile_box xMin] / double($dbu) - 2 * $tile_width - $channel - $tile_halo}]
}
set west_x1    [expr {$core_x0 + $west_width}]
set column_x(0) [expr {$west_x1 + $tile_halo}]
set column_x(1) [expr {$column_x(0) + $tile_width + $channel}]
set east_x0    [expr {$column_x(1) + $tile_width + $tile_halo}]

# tile rows, bottom up, with a channel below, between and above them
for {set r 0} {$r < 4} {incr r} {
  set row_y($r) [expr {$core_y0 + $channel + $r * ($tile_height + $channel)}]
}
set array_y1 [expr {$row_y(3) + $tile_height}]

# SRAM r is centred on row r, on the row grid, against the west core edge
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
for {set r 0} {$r < 4} {incr r} {
  set offset [expr {round(($tile_height - $sram_height) / 2.0 / $row_height) * $row_height}]
  set sram_x($r) $core_x0
  set sram_y($r) [expr {$row_y($r) + $offset}]
}
