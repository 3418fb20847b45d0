# ----------------------------------------------------------------------------
# functional_eco.tcl  Release 1.2 cones edited into the routed top
# ----------------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set release $::env(RELEASE_RESULTS)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set sram    $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ============================================================================
# Release 1.1 routed state
# ============================================================================
source $::env(PROJECT_DIR)/flow/common/asap7_libs.tcl
define_corners slow fast
read_asap7_libraries slow 1
read_asap7_libraries fast 1
read_liberty -corner slow $sram
read_liberty -corner fast $sram
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)
read_db $release/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/asap7_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $rules

source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
source $::env(PROJECT_DIR)/flow/dem_top/clock_levels.tcl
report_stage_timing 6_eco_release

# Hold of the release's register to register paths under 8 ps, which the
# repair rounds compare with theirs
set file [open $results/eco_release_hold.txt w]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 8] {
  if {[get_cells -quiet -of_objects [get_property $path startpoint]] eq ""} {
    continue
  }
  puts $file "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $file

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Hold slack of the release's registers on each dac_clk leaf
# A new clock pin delays every sink of its leaf a little, so a leaf whose
# registers have thin hold in the release is not used below.
set leaf_hold [dict create]
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || [clock_net_root $net] ne "dac_clk"} {
    continue
  }
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    foreach data_pin {D SI} {
      set pin [get_pins -quiet "$name/$data_pin"]
      if {$pin ne ""} {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
      }
    }
  }
  dict set leaf_hold [$net getName] $worst
}

# Names in the database escape the brackets of a bus bit
proc eco_plain {name} {
  return [string map {\\ ""} $name]
}

proc eco_db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco edit: no cell $name"
  }
  return $master
}

foreach inst [$block getInsts] {
  set ::release_inst([eco_plain [$inst getName]]) $inst
}
foreach net [$block getNets] {
  set ::release_net([eco_plain [$net getName]]) $net
}

# Nets before the edit, to find those whose pins change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_signature $net]
  }
}

# ============================================================================
# Edit session
# ============================================================================
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
remove_fillers
global_route -start_incremental

source $::env(ECO_CONES)

# ============================================================================
# Nets of the cones
# ============================================================================
# A cone's own nets are new, named eco_n<number>. An old register keeps
# its output net.
set added_insts {}
set cone_net [dict create]

proc eco_new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block "eco_n[string trim $name _]"]
  if {$net eq "NULL"} {
    error "eco edit: net eco_n[string trim $name _] exists"
  }
  return $net
}

foreach cell $eco_cells {
  lassign $cell name master state pins
  foreach pin $pins {
    if {[lindex $pin 1] ne "out"} {
      continue
    }
    set net_name [lindex $pin 2]
    if {$state eq "old"} {
      if {![info exists ::release_inst($name)]} {
        error "eco edit: no register $name in the release"
      }
      set output [[set ::release_inst($name)] findITerm [lindex $pin 0]]
      dict set cone_net $net_name [$output getNet]
    } else {
      dict set cone_net $net_name [eco_new_net $net_name]
    }
  }
}

# Release net that a cone input names: the net of the driver pin where the
# driver is still there, else the net of that name
proc eco_release_net {inst_name pin_name net_name} {
  if {[info exists ::release_inst($inst_name)]} {
    set iterm [[set ::release_inst($inst_name)] findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  if {[info exists ::release_net($net_name)]} {
    return [set ::release_net($net_name)]
  }
  error "eco edit: neither $inst_name/$pin_name nor net $net_name is in the release"
}

# ============================================================================
# Cells of the cones
# ============================================================================
# Gates are named eco_<number>. Registers and clock gates keep the names of
# the RTL, and flops become scan flops of the same drive and Vt. Clock,
# scan enable and scan input pins are joined further below.
set clock_sinks {}
set enable_pins {}
set new_flops {}
set redriven {}
set old_data_nets {}
set gates {}

foreach cell $eco_cells {
  lassign $cell name master state pins
  if {$state eq "old"} {
    set inst [set ::release_inst($name)]
    foreach pin $pins {
      lassign $pin pin_name direction kind
      if {$direction eq "out"} {
        continue
      }
      if {$pin_name eq "CLK"} {
        if {$kind ne "port" || [lindex $pin 3] ne "dac_clk"} {
          error "eco edit: $name changes its clock"
        }
        continue
      }
      if {$pin_name ne "D"} {
        error "eco edit: $name has a new input on $pin_name"
      }
      set iterm [$inst findITerm D]
      lappend old_data_nets [$iterm getNet]
      $iterm disconnect
      lappend redriven [list $inst $pin]
    }
    continue
  }

  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set inst_name $name
    set master SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[string match ICG* $master]} {
    set inst_name $name
  } else {
    set inst_name "eco_[string trim $name _]"
  }
  set inst [odb::dbInst_create $block [eco_master $master] [eco_db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "eco edit: instance $inst_name exists"
  }
  lappend added_insts $inst
  if {[string match SDFH* $master]} {
    lappend new_flops $inst
  } elseif {![string match ICG* $master]} {
    lappend gates $inst
  }
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    if {[lindex $pin 1] eq "out"} {
      [$inst findITerm $pin_name] connect [dict get $cone_net [lindex $pin 2]]
      continue
    }
    switch -- [lindex $pin 2] {
      new {
        [$inst findITerm $pin_name] connect [dict get $cone_net [lindex $pin 3]]
      }
      pin {
        lassign $pin pin_name direction kind driver driver_pin net_name
        [$inst findITerm $pin_name] connect [eco_release_net $driver $driver_pin $net_name]
      }
      port {
        switch -- [lindex $pin 3] {
          dac_clk { lappend clock_sinks [$inst findITerm $pin_name] }
          scan_en { lappend enable_pins [$inst findITerm $pin_name] }
          default { error "eco edit: $inst_name reads port [lindex $pin 3]" }
        }
      }
      default {
        error "eco edit: $inst_name/$pin_name has an input of kind [lindex $pin 2]"
      }
    }
  }
}

# The old registers take their new next state
foreach item $redriven {
  lassign $item inst pin
  lassign $pin pin_name direction kind
  if {$kind eq "new"} {
    [$inst findITerm D] connect [dict get $cone_net [lindex $pin 3]]
  } else {
    lassign $pin pin_name direction kind driver driver_pin net_name
    [$inst findITerm D] connect [eco_release_net $driver $driver_pin $net_name]
  }
}
puts "eco edit: [llength $added_insts] cells added from the cones, [llength $redriven] registers redriven"

# ============================================================================
# Sweep
# ============================================================================
# Gates and buffers of the old next state that now drive nothing go, back
# to the registers, ports and gates that still have loads.
set swept {}
proc eco_sweep {net} {
  if {[$net getBTerms] ne ""} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|ICG|DLL|DHL|TAP)} [$master getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $inst} {
          return
        }
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
      lappend inputs $input_net
    }
  }
  lappend ::swept [eco_plain [$inst getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input_net [lsort -unique $inputs] {
    eco_sweep $input_net
  }
}
foreach net $old_data_nets {
  eco_sweep $net
}
puts "eco edit: [llength $swept] cells of the old next state swept"

# ============================================================================
# Drive of the new clock gates
# ============================================================================
# Each gate drives its 8 to 22 registers itself, as an ICGx4 in place of the
# synthesized ICGx1. A gate behind a leaf and a buffer behind the gate put
# these registers 130 ps after the earliest of the domain at SS in the
# first trial, against the specification's 100 ps of skew.
set clock_gates {}
foreach inst $added_insts {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster [eco_master ICGx4_ASAP7_75t_R]
  [[$inst findITerm GCLK] getNet] setSigType CLOCK
  lappend clock_gates $inst
}

# ============================================================================
# Scan enable buffer
# ============================================================================
# The new enable pins hang on one buffer of their own, fed from the leaf of
# the release's scan enable tree with the fewest loads among the five
# nearest to the new registers. No release leaf takes more than that one
# pin.
set enable_buffer [odb::dbInst_create $block [eco_master BUFx12f_ASAP7_75t_R] eco_scan_en_buf]
set enable_net [odb::dbNet_create $block eco_scan_en]
[$enable_buffer findITerm Y] connect $enable_net
foreach iterm $enable_pins {
  $iterm connect $enable_net
}
foreach flop $new_flops {
  [$flop findITerm SE] connect $enable_net
}
lappend added_insts $enable_buffer

# ============================================================================
# Places
# ============================================================================
# A new cell starts at the mean of the cells that it connects to, the
# release's fixed and the new ones as they move, then the placer makes the
# places legal with every release cell locked.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new [dict create]
foreach inst $added_insts {
  dict set is_new $inst 1
}
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
foreach item $redriven {
  lassign [eco_center [lindex $item 0]] x y
  set anchor_x [expr {$anchor_x + $x}]
  set anchor_y [expr {$anchor_y + $y}]
  incr anchors
}
set anchor [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
foreach inst $added_insts {
  set place($inst) $anchor
}

set skip_pins {CLK SE SI}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $skip_pins} {
        continue
      }
      if {[llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [[$other getMTerm] getName] in $skip_pins} {
          continue
        }
        if {[dict exists $is_new $other_inst]} {
          lassign $place($other_inst) ox oy
        } else {
          lassign [eco_center $other_inst] ox oy
        }
        set x [expr {$x + $ox}]
        set y [expr {$y + $oy}]
        incr count
      }
    }
    if {$count > 0} {
      set place($inst) [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# Clock gates go to the middle of their registers, the enable buffer to
# the middle of the new flops
foreach gate $clock_gates {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign $place([$iterm getInst]) ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
  }
  set place($gate) [list [expr {$x / $count}] [expr {$y / $count}]]
}
set x 0.0
set y 0.0
foreach flop $new_flops {
  lassign $place($flop) ox oy
  set x [expr {$x + $ox}]
  set y [expr {$y + $oy}]
}
set place($enable_buffer) [list [expr {$x / [llength $new_flops]}] [expr {$y / [llength $new_flops]}]]

foreach inst $added_insts {
  lassign $place($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $held {
  [lindex $item 0] setPlacementStatus [lindex $item 1]
}
check_placement

set moved 0
foreach inst $added_insts {
  lassign $place($inst) x y
  lassign [eco_center $inst] cx cy
  set moved [expr {max($moved, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "eco edit: %d cells placed, farthest %.1f um from its start" \
  [llength $added_insts] [expr {$moved / $dbu}]]

# ============================================================================
# Scan enable source
# ============================================================================
# Leaves of the scan enable tree: nets behind the port that reach scan
# enable pins, traced through buffers
proc eco_enable_leaves {} {
  set block [ord::get_db_block]
  set todo [list [[$block findBTerm scan_en] getNet]]
  set leaves {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getName] ne "eco_scan_en"} {
          lappend todo $output
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

lassign [eco_center $enable_buffer] bx by
set nearest {}
foreach net [eco_enable_leaves] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [eco_center $driver] dx dy
  lappend nearest [list [expr {abs($dx - $bx) + abs($dy - $by)}] [llength [$net getITerms]] $net]
}
set nearest [lrange [lsort -real -index 0 $nearest] 0 4]
set source [lindex [lsort -integer -index 1 $nearest] 0 2]
[$enable_buffer findITerm A] connect $source
puts "eco edit: scan enable buffer on [$source getName] ([llength [$source getITerms]] pins)"

# ============================================================================
# Clock attachment
# ============================================================================
# The clock gates and the ungated new registers each go on a leaf of the
# dac_clk tree, at most one new pin a leaf. Leaves that clock a port
# register are left alone, since the port budgets count from those
# registers' arrivals, and so are those of the scheduler's store and those
# with a register under 10 ps of hold.
# Registers within ten gates of a sample, feedback or selection port
proc eco_is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc eco_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match sample_* $name] && ![string match fb_* $name] && ![string match sel_* $name]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set todo [list [list [$bterm getNet] 0]]
    while {[llength $todo]} {
      lassign [lindex $todo 0] net depth
      set todo [lrange $todo 1 end]
      if {$net eq "NULL" || $depth > 10 || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} {
          continue
        }
        set inst [$iterm getInst]
        if {[eco_is_register $inst]} {
          dict set found [eco_plain [$inst getName]] 1
          continue
        }
        if {[[$inst getMaster] getType] eq "BLOCK"} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] == $forward && [$other getNet] ne "NULL" &&
              [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend todo [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}
set port_registers [eco_port_registers]
puts "eco edit: [dict size $port_registers] port registers of sample, fb and sel"

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || [clock_net_root $net] ne "dac_clk"} {
    continue
  }
  set usable 1
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [eco_plain [[$iterm getInst] getName]]
    if {[dict exists $port_registers $name] || [string match u_sched.g_store* $name]} {
      set usable 0
    }
    if {[dict get $leaf_hold [$net getName]] < 10} {
      set usable 0
    }
    lappend sinks [eco_center [$iterm getInst]]
  }
  if {$usable && [llength $sinks]} {
    lappend leaves [list $net $sinks]
  }
}
puts "eco edit: [llength $leaves] dac_clk leaves free of port and store registers, with 10 ps of hold"

set taken [dict create]
set attached {}
foreach iterm $clock_sinks {
  lassign [eco_center [$iterm getInst]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {[dict exists $taken $net]} {
      continue
    }
    set distance ""
    foreach sink $sinks {
      set d [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco edit: no free dac_clk leaf for [[$iterm getInst] getName]"
  }
  set net [lindex $best 1]
  dict set taken $net 1
  $iterm connect $net
  lappend attached [list [eco_plain [[$iterm getInst] getName]] [$net getName] [expr {[lindex $best 0] / $dbu}]]
  puts [format "eco edit: clock of %s on %s, %.1f um from its nearest sink" {*}[lindex $attached end]]
}

# ============================================================================
# Scan chains
# ============================================================================
# Each new flop goes between two neighbours of a chain in the dac_clk
# domain where it adds the least wire, on chains that stay at most 4 flops
# over the shortest and within the specification's 256.
proc eco_chain_read {file_name} {
  set chains {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lappend chains $line
  }
  close $file
  return $chains
}

proc eco_flops_of {chain} {
  set count 0
  foreach item [lrange $chain 1 end] {
    if {![string match lockup:* $item]} {
      incr count
    }
  }
  return $count
}

set chains [eco_chain_read $release/dem_top.chains]
set lengths [lmap chain $chains {eco_flops_of $chain}]
set cap [expr {min(256, [tcl::mathfunc::min {*}$lengths] + 4)}]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "eco edit: chain cell $name is not in the design"
  }
  return $inst
}

set stitched 0
foreach flop [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_flops] {
  lassign [eco_center $flop] x y
  set best ""
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
    if {[eco_flops_of $chain] >= $cap} {
      continue
    }
    for {set k 2} {$k < [llength $chain]} {incr k} {
      set first  [lindex $chain [expr {$k - 1}]]
      set second [lindex $chain $k]
      if {[string match lockup:* $first] || [string match lockup:* $second] || [string match *sync_0* $first]} {
        continue
      }
      set a [eco_inst $first]
      set b [eco_inst $second]
      if {[[$a findITerm QN] getNet] ne [[$b findITerm SI] getNet]} {
        continue
      }
      if {[clock_net_root [[$a findITerm CLK] getNet]] ne "dac_clk" ||
          [clock_net_root [[$b findITerm CLK] getNet]] ne "dac_clk"} {
        continue
      }
      lassign [eco_center $a] ax ay
      lassign [eco_center $b] bx by
      set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) -
                      abs($ax - $bx) - abs($ay - $by)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $c $k $a $b]
      }
    }
  }
  if {$best eq ""} {
    error "eco edit: no chain has room for [$flop getName]"
  }
  lassign $best cost c k a b
  set step [[$b findITerm SI] getNet]
  [$b findITerm SI] disconnect
  [$flop findITerm SI] connect $step
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_scan_[incr stitched]"]
    [$flop findITerm QN] connect $output
  }
  [$b findITerm SI] connect $output
  lset chains $c [linsert [lindex $chains $c] $k [eco_plain [$flop getName]]]
}

set file [open $results/dem_top.chains w]
puts $file "# Scan chains of dem_top: one line a chain, the index k of"
puts $file "# scan_in\[k\] and scan_out\[k\], then the cells from scan_in to scan_out."
puts $file "# Every SDFH flop inverts (QN); lockup latches (DLLx1) do not."
puts $file "# Written by flow/dem_top_eco/functional_eco.tcl from release 1.1's chains."
foreach chain $chains {
  puts $file [join $chain " "]
}
close $file
set lengths [lmap chain $chains {eco_flops_of $chain}]
puts "eco edit: [llength $new_flops] flops stitched, chains of [tcl::mathfunc::min {*}$lengths]\
  to [tcl::mathfunc::max {*}$lengths] flops"

# ============================================================================
# Lists of the edit
# ============================================================================
set file [open $results/eco_cells.txt w]
foreach inst $added_insts {
  puts $file [eco_plain [$inst getName]]
}
close $file
set file [open $results/eco_swept.txt w]
foreach name [lsort $swept] {
  puts $file $name
}
close $file
set file [open $results/eco_clock_sinks.txt w]
foreach item $attached {
  puts $file [join $item "\t"]
}
close $file

# ============================================================================
# Routing of the touched nets
# ============================================================================
global_connect
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco edit: $touched nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_edit.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_edit_drc.rpt -verbose 1

set fillers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement

# ============================================================================
# Final state
# ============================================================================
write_db $results/6_final.odb
write_sdc -no_timestamp $results/6_final.sdc

set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def

extract_parasitics -ext_model_file $rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
report_stage_timing 6_eco_edit
report_clock_levels 6_eco_edit
puts "eco edit: done"
