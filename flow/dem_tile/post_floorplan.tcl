# ----------------------------------------------------------------------------
# post_floorplan.tcl  M6 band keep-out and scan flop swap
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/band.tcl

# ----------------------------------------------------------------------------
# M6 band
# ----------------------------------------------------------------------------
# The middle third of the tile height is left to the top's M6 wiring, which
# crosses the tile there. The blockage also keeps the tile's own M6 straps out.
set block [ord::get_db_block]
set die   [$block getDieArea]
set band  [tile_band]
set layer [[[ord::get_db] getTech] findLayer M6]
odb::dbObstruction_create $block $layer \
  [$die xMin] [lindex $band 0] [$die xMax] [lindex $band 1]
puts [format "M6 band kept out over y %.3f .. %.3f um" \
  [expr {[lindex $band 0] / 1000.0}] [expr {[lindex $band 1] / 1000.0}]]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
