# ----------------------------------------------------------------------------
# band_nets.tcl  West selection nets across the east tiles
# ----------------------------------------------------------------------------

# Each west tile's port buffer drives its selection bit straight to the east
# strip over the east tile's M6 band. Repair leaves these nets alone: its
# buffers could stand only in the channels, and the routes would follow them
# there.
set block [ord::get_db_block]
set ::band_nets {}
foreach index {0 2 4 6} {
  foreach iterm [[$block findInst u_tile_$index] getITerms] {
    if {![string match sel_data* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 910 "u_tile_$index/[[$iterm getMTerm] getName] is not connected."
    }
    lappend ::band_nets $net
  }
}
foreach net $::band_nets {
  $net setDoNotTouch 1
}
puts "band_nets: [llength $::band_nets] west selection nets kept from repair"

# ============================================================================
# Receivers at band height
# ============================================================================
# The first cell behind each crossing stands in the east strip level with
# the band, so that the wire runs straight across. Placed freely, it follows
# the row's output pins, and a receiver near a channel drew its wire into
# the channel's M6.
source $::env(TOP_FLOW_DIR)/geometry.tcl

set pitch [expr {round(0.064 * $dbu)}]
set height [expr {round($tile_height * $dbu)}]
set band_low  [expr {int(ceil(double($height) / 3 / $pitch)) * $pitch}]
set band_high [expr {int(floor(2.0 * $height / 3 / $pitch)) * $pitch}]

foreach index {0 2 4 6} {
  set r [expr {$index / 2}]
  set y0 [expr {round($row_y($r) * $dbu) + $band_low}]
  set y1 [expr {round($row_y($r) * $dbu) + $band_high}]
  set region [odb::dbRegion_create $block band_receivers_$r]
  odb::dbBox_create $region [expr {round($east_x0 * $dbu)}] $y0 [expr {round($core_x1 * $dbu)}] $y1
  set group [odb::dbGroup_create $region band_receivers_$r]
  set receivers 0
  foreach iterm [[$block findInst u_tile_$index] getITerms] {
    if {![string match sel_data* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        $group addInst [$load getInst]
        incr receivers
      }
    }
  }
  puts "band_nets: row $r, $receivers receivers between y [expr {$y0 / double($dbu)}] and [expr {$y1 / double($dbu)}] um"
}

if {[info exists ::env(BAND_ROUTING_TCL)] && $::env(BAND_ROUTING_TCL) ne ""} {
  source $::env(BAND_ROUTING_TCL)
}
