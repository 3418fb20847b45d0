# ----------------------------------------------------------------------------
# scan_enable.tcl  Planned buffer tree of the scan enable
# ----------------------------------------------------------------------------

# scan_en reaches about 6,300 scan flops and clock gates and the eight
# tiles. Repair built it as chains of small buffers along its longest wires,
# about 600 cells. Here the loads are split by place into as few groups of
# at most SCAN_ENABLE_FANOUT as will do, each with a buffer at its centre,
# and those buffers in turn into groups of at most eight, until eight or
# fewer are left on the port buffer's net, which repair then finishes. The
# nets of the lowest level are kept from repair, and repair may buffer the
# longer nets above them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc scan_enable_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set count [llength $sorted]
  set groups [expr {($count + $limit - 1) / $limit}]
  set split [expr {round($count * double($groups / 2) / $groups)}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$split - 1}]] $limit] \
                 [scan_enable_groups [lrange $sorted $split end] $limit]]
}

proc scan_enable_center {group} {
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

# ============================================================================
# Loads of the scan enable
# ============================================================================
# The port buffer, if the port has one, drives the loads.
set net [[$block findBTerm scan_en] getNet]
set port_loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getInst] findITerm Y] ne "NULL"} {
  set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

set items {}
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                      [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}
set load_count [llength $items]

# ============================================================================
# Levels of the tree
# ============================================================================
set level 0
set limit $::env(SCAN_ENABLE_FANOUT)
set cell  $::env(SCAN_ENABLE_LEAF)
set added 0
while {[llength $items] > 8} {
  set next {}
  foreach group [scan_enable_groups $items $limit] {
    set name scan_enable_${level}_[llength $next]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 2}] \
      -location [scan_enable_center $group] -buffer_name $name -net_name $name]
    set buffer [$block findInst [get_full_name $buffer]]
    if {$level == 0} {
      [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    lassign [scan_enable_center $group] x y
    lappend next [list $x $y [get_pins [$buffer getName]/A]]
    incr added
  }
  set items $next
  set limit 8
  set cell $::env(SCAN_ENABLE_TRUNK)
  incr level
}
puts "scan_enable: $load_count loads under $added planned buffers in $level levels"
