# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups of the tile
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/spares.tcl

# A regular grid over the core, which the logic fills
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / $::env(SPARE_COLUMNS)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / $::env(SPARE_ROWS)}]

for {set j 0} {$j < $::env(SPARE_ROWS)} {incr j} {
  for {set i 0} {$i < $::env(SPARE_COLUMNS)} {incr i} {
    set name [format "g%d%d" $j $i]
    spare_place_group $name [expr {$x0 + ($i + 0.5) * $pitch_x}] [expr {$y0 + ($j + 0.5) * $pitch_y}]
  }
}

spare_finish dac_clk $::env(RESULTS_DIR)/spares.csv
