# ----------------------------------------------------------------------------
# tapcell.tcl  Rows, well taps and end caps of the top
# ----------------------------------------------------------------------------

cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The vertical channel between the tile columns carries wires only, so the
# row pieces left between two tiles of a row are removed.
set block [ord::get_db_block]
set west_x1 {}
set east_x0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dem_tile"} { continue }
  regexp {u_tile_(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  if {$index % 2 == 0} {
    lappend west_x1 [$box xMax]
  } else {
    lappend east_x0 [$box xMin]
  }
}
set channel_x0 [tcl::mathfunc::min {*}$west_x1]
set channel_x1 [tcl::mathfunc::max {*}$east_x0]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "tapcell: $removed row pieces removed from the vertical channel"

# Taps every 25 um keep each cell within 12.5 um of one, inside the 30 um rule.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
