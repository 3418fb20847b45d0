# ----------------------------------------------------------------------------
# scan_regroup.tcl  Chain order by clock leaf after the tree
# ----------------------------------------------------------------------------

# A shift hop between two leaves of the tree needs hold buffers wherever the
# capture leaf is clocked later, and a hop inside one leaf needs none. Each
# run of a chain between lockup latches keeps its flops and its two ends,
# and its inner flops are put in order leaf by leaf, preferring to step onto
# a leaf clocked no later. A synchronizer's first stage keeps its second
# stage right behind it. Arrivals come from clock_levels.tcl, sourced
# before, and SCAN_REGROUP_RISE is the wire in um that a hop onto a later
# leaf must save.
set block [ord::get_db_block]

proc regroup_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "scan regroup: no instance $name"
  }
  return $inst
}

proc regroup_leaf {name} {
  set net [[[regroup_inst $name] findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan regroup: $name has no clock"
  }
  return [$net getName]
}

proc regroup_place {name} {
  return [[regroup_inst $name] getLocation]
}

proc regroup_distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc regroup_partner {name} {
  if {[string match *sync_0* $name]} {
    return [string map {sync_0 sync_1} $name]
  }
  return ""
}

# Leaf arrival at the slow corner, midway between early and late, of
# whichever clock the leaf carries
proc regroup_arrival {leaf name} {
  if {![info exists ::regroup_arrivals($leaf)]} {
    set pin [get_pins "$name/CLK"]
    foreach clock {dac_clk hclk} {
      if {![catch {clock_pin_arrival $pin $clock slow} arrival]} {
        set ::regroup_arrivals($leaf) $arrival
        break
      }
    }
    if {![info exists ::regroup_arrivals($leaf)]} {
      error "scan regroup: no clock arrival at $name/CLK"
    }
  }
  return $::regroup_arrivals($leaf)
}

# Inner flops of one run, between the fixed head and tail. Each flop takes
# the nearest one left in its own leaf while that has flops, and the tail's
# leaf comes last. Between leaves the nearest flop is taken, but a hop onto
# a leaf clocked later costs the given distance in database units more, so
# that it is taken only where it saves that much wire.
proc regroup_run {run rise_cost} {
  set head [list [lindex $run 0]]
  set tail [list [lindex $run end]]
  set inner [lrange $run 1 end-1]
  if {[regroup_partner [lindex $head 0]] eq [lindex $inner 0] && [llength $inner] > 0} {
    lappend head [lindex $inner 0]
    set inner [lrange $inner 1 end]
  }
  if {[regroup_partner [lindex $inner end]] eq [lindex $tail 0] && [llength $inner] > 0} {
    set tail [linsert $tail 0 [lindex $inner end]]
    set inner [lrange $inner 0 end-1]
  }

  set units {}
  for {set k 0} {$k < [llength $inner]} {incr k} {
    set name [lindex $inner $k]
    set partner [regroup_partner $name]
    if {$partner ne "" && [lindex $inner [expr {$k + 1}]] eq $partner} {
      lappend units [list $name $partner]
      incr k
    } else {
      lappend units [list $name]
    }
  }

  set leaf [regroup_leaf [lindex $head end]]
  set arrival [regroup_arrival $leaf [lindex $head end]]
  set here [regroup_place [lindex $head end]]
  set last_leaf [regroup_leaf [lindex $tail 0]]
  set order {}
  while {[llength $units] > 0} {
    set others_left 0
    foreach unit $units {
      if {[regroup_leaf [lindex $unit 0]] ne $last_leaf} {
        set others_left 1
      }
    }
    set best ""
    set best_cost ""
    set k 0
    foreach unit $units {
      set name [lindex $unit 0]
      set unit_leaf [regroup_leaf $name]
      set cost [regroup_distance $here [regroup_place $name]]
      if {$unit_leaf ne $leaf} {
        if {$unit_leaf eq $last_leaf && $others_left} {
          incr k
          continue
        }
        set cost [expr {$cost + 1000000000}]
        if {[regroup_arrival $unit_leaf $name] > $arrival} {
          set cost [expr {$cost + $rise_cost}]
        }
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $k
        set best_cost $cost
      }
      incr k
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order {*}$unit
    set leaf [regroup_leaf [lindex $unit 0]]
    set arrival [regroup_arrival $leaf [lindex $unit 0]]
    set here [regroup_place [lindex $unit end]]
  }
  return [concat $head $order $tail]
}

proc regroup_hops {names} {
  set hops 0
  for {set k 1} {$k < [llength $names]} {incr k} {
    if {[regroup_leaf [lindex $names $k]] ne [regroup_leaf [lindex $names [expr {$k - 1}]]]} {
      incr hops
    }
  }
  return $hops
}

# Hops onto a leaf clocked later than the one they leave
proc regroup_later_hops {names} {
  set hops 0
  for {set k 1} {$k < [llength $names]} {incr k} {
    set from [lindex $names [expr {$k - 1}]]
    set to [lindex $names $k]
    set from_leaf [regroup_leaf $from]
    set to_leaf [regroup_leaf $to]
    if {$from_leaf ne $to_leaf && [regroup_arrival $to_leaf $to] > [regroup_arrival $from_leaf $from]} {
      incr hops
    }
  }
  return $hops
}

# ============================================================================
# Chains
# ============================================================================
set chain_file [open $::env(SCAN_CHAIN_FILE)]
set lines [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file

set before 0
set after 0
set later_before 0
set later_after 0
set rewired 0
set written {}
foreach line $lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    lappend written $line
    continue
  }
  set words [split $line " "]
  set chain [list [lindex $words 0]]
  set run {}
  foreach word [concat [lrange $words 1 end] lockup:] {
    if {![string match lockup:* $word]} {
      lappend run $word
      continue
    }
    if {[llength $run] > 3} {
      incr before [regroup_hops $run]
      incr later_before [regroup_later_hops $run]
      set ordered [regroup_run $run [expr {round($::env(SCAN_REGROUP_RISE) * [$block getDbUnitsPerMicron])}]]
      incr after [regroup_hops $ordered]
      incr later_after [regroup_later_hops $ordered]
      if {[lsort $ordered] ne [lsort $run]} {
        error "scan regroup: a run lost or gained flops"
      }
      for {set k 1} {$k < [llength $ordered]} {incr k} {
        set previous [regroup_inst [lindex $ordered [expr {$k - 1}]]]
        set input [[regroup_inst [lindex $ordered $k]] findITerm SI]
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
          error "scan regroup: [lindex $ordered [expr {$k - 1}]] has no QN net"
        }
        if {[$input getNet] ne $net} {
          $input disconnect
          $input connect $net
          incr rewired
        }
      }
      set run $ordered
    }
    lappend chain {*}$run
    if {$word ne "lockup:"} {
      lappend chain $word
    }
    set run {}
  }
  lappend written [join $chain " "]
}

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file [join $written "\n"]
close $chain_file
puts "scan regroup: hops between clock leaves $before before, $after after; $rewired scan inputs rewired"
puts "scan regroup: hops onto a later leaf $later_before before, $later_after after"
