# ----------------------------------------------------------------------------
# pin_order.tcl  Pins at the committed pin order
# ----------------------------------------------------------------------------

# The pin placer works from the placed cells, so a new placement moves the
# pins along their edges. Each signal pin of the committed order is placed
# back at its centre there, on its layer and at its own size.
proc place_committed_pins {csv_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $csv_file]
  set placed 0
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} {
      continue
    }
    lassign [split $line ,] name direction use side order layer x y
    if {$use ne "signal"} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin order: no port $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $file
  puts "pin order: $placed pins placed as committed"
}
