# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups of the top
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/spares.tcl

# ============================================================================
# Strips and channels, from the placed tiles
# ============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo $::env(TOP_MACRO_HALO)

set tile_x {}
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dem_tile"} {
    continue
  }
  set box [$inst getBBox]
  lappend tile_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  lappend tile_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set tile_x [lsort -real $tile_x]
set tile_rows [lsort -unique -real -index 0 $tile_rows]
set array_x0 [expr {[lindex $tile_x 0] - $halo}]
set array_x1 [expr {[lindex $tile_x end] + $halo}]

# Channels below, between and above the tile rows
set channels {}
set bottom $core_y0
foreach row $tile_rows {
  lassign $row row_y0 row_y1
  lappend channels [expr {($bottom + $row_y0 - $halo) / 2}]
  set bottom [expr {$row_y1 + $halo}]
}
lappend channels [expr {($bottom + $core_y1) / 2}]

# ============================================================================
# Groups
# ============================================================================
# West strip: one column in the middle of the strip, east of the SRAMs.
set west_x [expr {($core_x0 + $array_x0) / 2}]
set count $::env(SPARE_WEST_GROUPS)
set pitch [expr {($core_y1 - $core_y0) / $count}]
for {set i 0} {$i < $count} {incr i} {
  spare_place_group [format "w%02d" $i] $west_x [expr {$core_y0 + ($i + 0.5) * $pitch}]
}

# East strip: one column among the output registers
set east_x [expr {($array_x1 + $core_x1) / 2}]
set count $::env(SPARE_EAST_GROUPS)
set pitch [expr {($core_y1 - $core_y0) / $count}]
for {set i 0} {$i < $count} {incr i} {
  spare_place_group [format "e%02d" $i] $east_x [expr {$core_y0 + ($i + 0.5) * $pitch}]
}

# Horizontal channels, along the whole array
set count $::env(SPARE_CHANNEL_GROUPS)
set pitch [expr {($array_x1 - $array_x0) / $count}]
set channel_index 0
foreach y $channels {
  for {set i 0} {$i < $count} {incr i} {
    spare_place_group [format "c%d%d" $channel_index $i] [expr {$array_x0 + ($i + 0.5) * $pitch}] $y
  }
  incr channel_index
}

spare_finish dac_clk $::env(RESULTS_DIR)/spares.csv
