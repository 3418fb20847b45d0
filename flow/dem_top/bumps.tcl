# ----------------------------------------------------------------------------
# bumps.tcl  Band clean-up and bump feed points on M9
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# M6 band obstructions of pdn.tcl
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pitch  $::env(TOP_BUMP_PITCH)
set pad    $::env(TOP_BUMP_PAD)

# M9 strap centre lines of each supply net
set layer [[$block getTech] findLayer M9]
foreach net {VDD VSS} {
  set centres($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer} { continue }
      lappend centres($net) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set centres($net) [lsort -real -unique $centres($net)]
}

# Bumps sit on a checkerboard centred in the die: VDD where the column and row
# indices add up to an even number. Each bump feeds every strap of its net
# under its pad.
set columns [expr {int(floor($die_x1 / $pitch))}]
set rows    [expr {int(floor($die_y1 / $pitch))}]
set x_start [expr {($die_x1 - ($columns - 1) * $pitch) / 2.0}]
set y_start [expr {($die_y1 - ($rows - 1) * $pitch) / 2.0}]
set points(VDD) {}
set points(VSS) {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x_start + $i * $pitch}]
    set y [expr {$y_start + $j * $pitch}]
    set found 0
    foreach centre $centres($net) {
      if {abs($centre - $x) <= $pad / 2.0} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $centre $y]
        incr found
      }
    }
    if {$found == 0} {
      utl::error FLW 911 "No $net strap on M9 under the bump at $x $y."
    }
  }
}

set path $::env(RESULTS_DIR)/power_sources.toml
set file [open $path w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[[join $points($net) {, }]\]"
}
close $file
puts [format "bumps: %d x %d at %.1f um, %d VDD and %d VSS feed points in %s" \
  $columns $rows $pitch [llength $points(VDD)] [llength $points(VSS)] $path]
