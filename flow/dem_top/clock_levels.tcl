# ----------------------------------------------------------------------------
# clock_levels.tcl  Clock arrival across top and tiles
# ----------------------------------------------------------------------------

# Times are in ps. A tile's registers see the arrival at its clock pin plus
# the insertion delay that its timing view states (min and max clock tree
# path), so the skew of a domain is taken over the top's registers and
# those of every tile together.

source /opt/signoff/sdc.tcl

# ============================================================================
# Insertion delay of the tile views
# ============================================================================
# The view tabulates the clock tree path against the slew at the clock pin.
# Returns {min max} of the rising edge at the given slew.
proc tile_insertion {lib_file slew} {
  if {![info exists ::tile_view_text($lib_file)]} {
    set file [open $lib_file]
    set ::tile_view_text($lib_file) [read $file]
    close $file
  }
  set text $::tile_view_text($lib_file)
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "clock levels: no ${kind}_clock_tree_path in $lib_file"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend found [lindex $values 0]
      continue
    }
    set pattern [string map [list TEMPLATE $template] \
      {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "clock levels: no template $template in $lib_file"
    }
    set index [split $index ,]
    set last [expr {[llength $index] - 1}]
    set k 0
    while {$k < $last - 1 && $slew > [lindex $index [expr {$k + 1}]]} {
      incr k
    }
    set x0 [lindex $index $k]
    set x1 [lindex $index [expr {$k + 1}]]
    set y0 [lindex $values $k]
    set y1 [lindex $values [expr {$k + 1}]]
    lappend found [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $found
}

proc tile_insertions {pin} {
  set slew [get_property $pin slew_max_rise]
  return [dict create \
    slow [tile_insertion $::env(TILE_LIB) $slew] \
    fast [tile_insertion $::env(TILE_FAST_LIB) $slew]]
}

# ============================================================================
# Clock root of a net
# ============================================================================
# Follows the net back through buffers, inverters and clock gates to the
# port that roots it.
proc clock_net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ============================================================================
# Arrivals
# ============================================================================
# Midway between early and late, as the port budgets count them
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock levels: no arrival of $clock at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2}]
}

proc macro_clock_pins {master_name pin_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {get_pins $name/$pin_name}]
}

proc tile_clock_pins {} {
  return [macro_clock_pins dem_tile dac_clk]
}

proc sram_clock_pins {} {
  return [macro_clock_pins fakeram7_256x32 clk]
}

# {corner {min mean max count}} over the top's own registers of a clock
proc register_spread {clock} {
  set spread {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set spread $corner [list [tcl::mathfunc::min {*}$times] $mean \
      [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $spread
}

# ============================================================================
# Tile pins against the top's registers
# ============================================================================
# Lateness of the tile's mean register arrival against the top's mean
proc tile_offset {pin corner spread} {
  lassign [dict get [tile_insertions $pin] $corner] low high
  set mean [lindex [dict get $spread $corner] 1]
  return [expr {[clock_pin_arrival $pin dac_clk $corner] + ($low + $high) / 2.0 - $mean}]
}

# Tiles that come early get delay buffers in front of their clock pin.
# Tiles that come late move up the tree, one driver at a time, and are then
# padded. The top's registers are measured once, since the tiles' pins
# hardly load their nets.
proc balance_tiles {buffer_cell tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spread [register_spread dac_clk]
  set count 0
  foreach pin [tile_clock_pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]

    for {set step 0} {$step < 8} {incr step} {
      set offset [tile_offset $pin slow $spread]
      if {$offset <= $tolerance} {
        break
      }
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      $iterm disconnect
      $iterm connect [$input getNet]
      estimate_parasitics -placement
    }

    for {set step 0} {$step < 12} {incr step} {
      set offset [tile_offset $pin slow $spread]
      if {$offset >= -$tolerance} {
        break
      }
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {[$box yMin] / double($dbu) - 1.0}]]
      set tile [lindex [split $name /] 0]
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location $location \
        -buffer_name clock_skew_${tile}_$step -net_name clock_skew_${tile}_$step
      incr count
      estimate_parasitics -placement
    }
    puts [format "clock levels: %s %+.1f ps from the top's mean at slow" $name $offset]
  }
  return $count
}

# ============================================================================
# Clock against clock
# ============================================================================
# In shift mode one tester clock drives every domain, and functional paths
# between the domains are timed for hold. A buffer chain at the root of a
# short tree brings its registers to within the tolerance below the mean of
# a longer one, at the slow and at the fast corner.
proc delay_clock_root {clock reference buffer_cell tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [register_spread $reference]
  set port [$block findBTerm $clock]
  set count 0
  for {set step 0} {$step < 40} {incr step} {
    set spread [register_spread $clock]
    set short 0
    foreach corner {slow fast} {
      if {[lindex [dict get $spread $corner] 1] < [lindex [dict get $target $corner] 1] - $tolerance} {
        set short 1
      }
    }
    if {!$short} {
      break
    }
    set box [$port getBBox]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$port getNet] getName]] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]] \
      -buffer_name ${clock}_delay_$step -net_name ${clock}_delay_$step
    estimate_parasitics -placement
    incr count
  }
  foreach corner {slow fast} {
    puts [format "clock levels: %s at %.1f ps after %d buffers, %s at %.1f ps (%s)" \
      $clock [lindex [dict get $spread $corner] 1] $count \
      $reference [lindex [dict get $target $corner] 1] $corner]
  }
  return $count
}

# ============================================================================
# Report
# ============================================================================
proc report_clock_levels {stage} {
  set file_name $::env(REPORTS_DIR)/${stage}_clocks.rpt
  set file [open $file_name w]

  foreach clock {dac_clk hclk tck} {
    set spread [register_spread $clock]
    puts $file "Clock $clock"
    puts $file [format "  %-6s %-10s %8s %8s %8s %8s %6s" corner sinks min mean max skew count]
    dict for {corner values} $spread {
      lassign $values low mean high count
      set all_low $low
      set all_high $high
      puts $file [format "  %-6s %-10s %8.1f %8.1f %8.1f %8.1f %6d" $corner registers \
        $low $mean $high [expr {$high - $low}] $count]
      if {$clock ne "dac_clk"} {
        continue
      }
      foreach pin [tile_clock_pins] {
        lassign [dict get [tile_insertions $pin] $corner] inside_low inside_high
        set arrival [clock_pin_arrival $pin $clock $corner]
        set tile_low [expr {$arrival + $inside_low}]
        set tile_high [expr {$arrival + $inside_high}]
        set all_low [expr {min($all_low, $tile_low)}]
        set all_high [expr {max($all_high, $tile_high)}]
        puts $file [format "  %-6s %-10s %8.1f %8.1f %8.1f %8s %6s  pin at %.1f" $corner \
          [lindex [split [get_full_name $pin] /] 0] $tile_low [expr {($tile_low + $tile_high) / 2}] \
          $tile_high "" "" $arrival]
      }
      foreach pin [sram_clock_pins] {
        puts $file [format "  %-6s %-10s %8.1f" $corner \
          [lindex [split [get_full_name $pin] /] 0] [clock_pin_arrival $pin $clock $corner]]
      }
      puts $file [format "  %-6s %-10s %8.1f %8s %8.1f %8.1f   both levels" $corner all \
        $all_low "" $all_high [expr {$all_high - $all_low}]]
    }
    puts $file ""
  }
  close $file
  puts "Clock report: $file_name"
}
