# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ----------------------------------------------------------------------------

# Chain k runs from scan_in[k] to scan_out[k]. SDFH has only QN, so every
# flop inverts the shifted data.

set block       [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------
# Follows the clock net back through buffers, inverters and clock gates to
# the port that roots it.
proc scan_clock_root {net} {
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
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# ----------------------------------------------------------------------------
# Scan flops by domain and place
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set location [$inst getLocation]
  lappend flops [list [scan_clock_root $clock_net] \
    [lindex $location 0] [lindex $location 1] $inst]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "scan stitch: no scan flops"
}

# The die is cut into as many vertical strips as chains, each with the same
# number of flops (within one). A chain runs north up the west half of its
# strip and back south down the east half, so both ends lie near the south
# edge, where the scan ports go.
proc scan_serpentine {strip} {
  set middle [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2}]
  set up {}
  set down {}
  foreach flop $strip {
    if {[lindex $flop 1] <= $middle} {
      lappend up $flop
    } else {
      lappend down $flop
    }
  }
  return [concat [lsort -index 2 -integer $up] [lsort -index 2 -integer -decreasing $down]]
}

proc scan_length {chain flop_count chain_count} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    error "scan stitch: chain of $length flops, limit $::env(SCAN_MAX_LENGTH)"
  }
  return $length
}

proc scan_domain_flops {flops domain} {
  set members {}
  foreach flop $flops {
    if {[lindex $flop 0] eq $domain} {
      lappend members $flop
    }
  }
  return $members
}

proc scan_distance {first second} {
  expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}
}

set flops [lsort -index 1 -integer $flops]
set domains [lsort -unique [lmap flop $flops {lindex $flop 0}]]
set port_clock ""
if {[info exists ::env(SCAN_PORT_CLOCK)]} {
  set port_clock $::env(SCAN_PORT_CLOCK)
}

set chains {}
if {$port_clock eq ""} {
  # Domains follow each other in x order
  set ordered {}
  foreach domain $domains {
    lappend ordered {*}[scan_domain_flops $flops $domain]
  }
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [scan_length $chain $flop_count $chain_count]
    lappend chains [scan_serpentine [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
  }
} else {
  # Every chain starts and ends on a flop of the port clock, against which
  # the scan ports are timed. The flops of each other domain go as one run
  # into the chains nearest to them in x, between two lockup latches.
  set own [scan_domain_flops $flops $port_clock]
  if {[llength $own] < 2 * $chain_count} {
    error "scan stitch: [llength $own] flops on $port_clock, too few to end $chain_count chains"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set guests($chain) {}
    set room($chain) [expr {[scan_length $chain $flop_count $chain_count] - 2}]
  }

  # Chain that holds a given x when the own flops alone are split evenly
  set share [expr {double([llength $own]) / $chain_count}]
  foreach domain $domains {
    if {$domain eq $port_clock} {
      continue
    }
    set members [scan_domain_flops $flops $domain]
    set middle_x [lindex $members [expr {[llength $members] / 2}] 1]
    set index 0
    while {$index < [llength $own] - 1 && [lindex $own $index 1] < $middle_x} {
      incr index
    }
    set home [expr {min($chain_count - 1, int($index / $share))}]

    # Fill outwards from the home chain
    set order [list $home]
    for {set step 1} {$step < $chain_count} {incr step} {
      foreach chain [list [expr {$home + $step}] [expr {$home - $step}]] {
        if {$chain >= 0 && $chain < $chain_count} {
          lappend order $chain
        }
      }
    }
    foreach chain $order {
      set take [expr {min($room($chain), [llength $members])}]
      if {$take <= 0} {
        continue
      }
      lappend guests($chain) {*}[lrange $members 0 [expr {$take - 1}]]
      set members [lrange $members $take end]
      incr room($chain) -$take
    }
    if {[llength $members] > 0} {
      error "scan stitch: no room for [llength $members] flops on $domain"
    }
  }

  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [expr {[scan_length $chain $flop_count $chain_count] - [llength $guests($chain)]}]
    set path [scan_serpentine [lrange $own $start [expr {$start + $count - 1}]]]
    incr start $count

    # Guest runs go where they lengthen the chain least, never at its ends
    foreach domain $domains {
      set run [scan_domain_flops $guests($chain) $domain]
      if {[llength $run] == 0} {
        continue
      }
      set run [scan_serpentine $run]
      set best_cost ""
      foreach candidate [list $run [lreverse $run]] {
        for {set k 1} {$k < [llength $path]} {incr k} {
          set before [lindex $path [expr {$k - 1}]]
          set after  [lindex $path $k]
          set cost [expr {[scan_distance $before [lindex $candidate 0]] +
                          [scan_distance [lindex $candidate end] $after] -
                          [scan_distance $before $after]}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best_path [concat [lrange $path 0 [expr {$k - 1}]] $candidate [lrange $path $k end]]
          }
        }
      }
      set path $best_path
    }

    # A synchronizer's first stage never ends a chain: the scan output
    # would carry its metastable value out of the block.
    if {[info exists ::env(SCAN_NO_END)]} {
      set last [expr {[llength $path] - 1}]
      for {set k $last} {$k > 0} {incr k -1} {
        set flop [lindex $path $k]
        set name [string map {\\ ""} [[lindex $flop 3] getName]]
        set barred 0
        foreach pattern $::env(SCAN_NO_END) {
          if {[string match $pattern $name]} {
            set barred 1
          }
        }
        if {!$barred && [lindex $flop 0] eq $port_clock} {
          break
        }
      }
      if {$k == 0} {
        error "scan stitch: chain $chain has no flop to end on"
      }
      if {$k != $last} {
        set path [lreplace $path $k $k [lindex $path $last]]
        set path [lreplace $path $last $last $flop]
      }
    }
    lappend chains $path
  }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# The first stage of a synchronizer must feed its second stage and nothing
# else, so the second stage follows it in the chain. Both share a clock, so
# the move needs no lockup latch.
set position {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach flop [lindex $chains $chain] {
    dict set position [string map {\\ ""} [[lindex $flop 3] getName]] $flop
  }
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set path [lindex $chains $chain]
  foreach flop $path {
    set name [string map {\\ ""} [[lindex $flop 3] getName]]
    if {![string match *sync_0* $name]} {
      continue
    }
    set partner_name [string map {sync_0 sync_1} $name]
    if {![dict exists $position $partner_name]} {
      continue
    }
    set partner [dict get $position $partner_name]
    for {set other 0} {$other < [llength $chains]} {incr other} {
      set other_path [lindex $chains $other]
      set at [lsearch -exact $other_path $partner]
      if {$at >= 0} {
        lset chains $other [lreplace $other_path $at $at]
        break
      }
    }
    set path [lindex $chains $chain]
    set at [lsearch -exact $path $flop]
    lset chains $chain [linsert $path [expr {$at + 1}] $partner]
  }
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Names as the netlist spells them, without the database's escapes.
proc scan_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc scan_add_lockup {name clock_net data_net near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  set location [$near getLocation]
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  return $latch
}

proc scan_add_port_buffer {name data_net port_net near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $data_net
  [$buffer findITerm Y] connect $port_net
  set location [$near getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# Scan chains of [$block getName]: one line a chain, the index k of"
puts $file "# scan_in\[k\] and scan_out\[k\], then the cells from scan_in to scan_out."
puts $file "# Every SDFH flop inverts (QN); lockup latches (DLLx1) do not."

set latches 0
set port 0
if {[info exists ::env(SCAN_FIRST_PORT)]} {
  set port $::env(SCAN_FIRST_PORT)
}
foreach chain $chains {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set net [$bterm getNet]
  set previous_domain [lindex $chain 0 0]
  set previous_inst ""
  set order [list $port]

  foreach flop $chain {
    lassign $flop domain x y inst
    if {$domain ne $previous_domain} {
      set clock_net [[$previous_inst findITerm CLK] getNet]
      set latch [scan_add_lockup "scan_lockup_${port}_[incr latches]" \
        $clock_net $net $previous_inst]
      lappend order "lockup:[scan_name $latch]"
      set net [[$latch findITerm Q] getNet]
    }
    [$inst findITerm SI] connect $net
    lappend order [scan_name $inst]
    set net [scan_output_net $inst QN]
    set previous_domain $domain
    set previous_inst $inst
  }

  if {$::env(SCAN_END_LOCKUP)} {
    set clock_net [[$previous_inst findITerm CLK] getNet]
    set latch [scan_add_lockup "scan_lockup_${port}_end" $clock_net $net $previous_inst]
    lappend order "lockup:[scan_name $latch]"
    set net [[$latch findITerm Q] getNet]
  }

  # The RTL ties each scan output low: drop the tie and drive the port.
  set output_bterm [$block findBTerm "scan_out\[$port\]"]
  set output_net [$output_bterm getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  # The port gets a buffer of its own, because the flow buffered the ports
  # while scan_out was still tied and leaves the wired chain alone.
  scan_add_port_buffer "scan_out_buffer_$port" $net $output_net [lindex $chain end 3]

  puts $file [join $order " "]
  incr port
}
close $file

# The latches came after the grid: join their supply pins too.
global_connect

# Repairs leave the latches and port buffers alone once they are wired.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set lengths [lmap chain $chains {llength $chain}]
puts "Scan stitch: $flop_count flops in $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
  [llength $domains] clock domain(s), $latches domain lockup(s)"
