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
# edge, where the scan ports go. Domains follow each other in x order.
set flops [lsort -index 1 -integer $flops]
set domains [lsort -unique [lmap flop $flops {lindex $flop 0}]]
set ordered {}
foreach domain $domains {
  foreach flop $flops {
    if {[lindex $flop 0] eq $domain} {
      lappend ordered $flop
    }
  }
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    error "scan stitch: chain of $length flops, limit $::env(SCAN_MAX_LENGTH)"
  }
  set strip [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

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
  lappend chains [concat [lsort -index 2 -integer $up] \
    [lsort -index 2 -integer -decreasing $down]]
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

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# Scan chains of [$block getName]: one line a chain, the index k of"
puts $file "# scan_in\[k\] and scan_out\[k\], then the cells from scan_in to scan_out."
puts $file "# Every SDFH flop inverts (QN); lockup latches (DLLx1) do not."

set latches 0
set port 0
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
  # A lockup latch drives the port net itself; without one, the port joins
  # the last flop's own output net.
  if {$::env(SCAN_END_LOCKUP)} {
    set driver [$latch findITerm Q]
    $driver disconnect
    $driver connect $output_net
    odb::dbNet_destroy $net
  } else {
    $output_bterm connect $net
    odb::dbNet_destroy $output_net
  }

  puts $file [join $order " "]
  incr port
}
close $file

# The latches came after the grid: join their supply pins too.
global_connect

# Repairs leave the latches alone once they are wired.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set lengths [lmap chain $chains {llength $chain}]
puts "Scan stitch: $flop_count flops in $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
  [llength $domains] clock domain(s), $latches domain lockup(s)"
