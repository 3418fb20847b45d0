# ----------------------------------------------------------------------------
# band.tcl  Middle third of the die height
# ----------------------------------------------------------------------------

# Returns {y_low y_high} in database units, snapped inwards to the M6 pitch
# so that the band holds whole M6 tracks.
proc tile_band {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set pitch [expr {int(0.064 * [$block getDbUnitsPerMicron])}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set low  [expr {[$die yMin] + int(ceil(double($height) / 3 / $pitch)) * $pitch}]
  set high [expr {[$die yMin] + int(floor(2.0 * $height / 3 / $pitch)) * $pitch}]
  return [list $low $high]
}
