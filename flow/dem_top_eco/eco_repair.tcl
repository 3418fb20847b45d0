# ----------------------------------------------------------------------------
# eco_repair.tcl  Timing repair round of the functional ECO
# ----------------------------------------------------------------------------

# ECO_ROUND names the constraints: func rounds take the flow's, which
# leave scan_en and test_mode free, and shift rounds the shift mode's. Only the ECO's own
# cells may change. Every cell of release 1.1 is held in size and place,
# so that repair works by sizing new cells and adding buffers.
set results $::env(RESULTS_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set sram    $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
set round   $::env(ECO_ROUND)

# ============================================================================
# Edited state
# ============================================================================
source $::env(PROJECT_DIR)/flow/common/asap7_libs.tcl
define_corners slow fast
read_asap7_libraries slow 1
read_asap7_libraries fast 1
read_liberty -corner slow $sram
read_liberty -corner fast $sram
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)
read_db $results/6_final.odb

set ::clock_tree_built 1
switch -glob -- $round {
  func*   { read_sdc $::env(TOP_SDC_FILE) }
  shift*  { read_sdc $::env(PROJECT_DIR)/constraints/dem_top_shift.sdc }
  default { error "eco repair: unknown round $round" }
}
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/asap7_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Sample and feedback inputs keep the 4 ps of extra hold of the release's
# own ECO, since sign-off takes a later reference register for them.
source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
source $::env(PROJECT_DIR)/flow/dem_top/clock_levels.tcl
set input_reference [at_mean_arrival dac_clk]
set_input_delay {*}$input_reference -min -4 [get_ports {sample_* fb_*}]

set ::hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
}
set ::eco_repair_options {}
set ::eco_sizing_options {}
if {[info exists ::env(ECO_TOOLS_TCL)] && $::env(ECO_TOOLS_TCL) ne ""} {
  source $::env(ECO_TOOLS_TCL)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing 6_eco_${round}_before

# ============================================================================
# Release cells held
# ============================================================================
# Release cells keep their places. Cells of the clock tree are also kept
# from repair, and any other release cell that repair gives another width
# gets its own cell back below, so that none overlaps its neighbours.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_names [dict create]
set file [open $results/eco_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set eco_names $name 1
}
close $file

proc eco_plain {name} {
  return [string map {\\ ""} $name]
}

proc eco_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set held {}
set start_insts [dict create]
foreach inst [$block getInsts] {
  set name [eco_plain [$inst getName]]
  dict set start_insts $name 1
  if {[dict exists $eco_names $name] || [string match FILLER_* $name]} {
    continue
  }
  lappend held [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus] [$inst getMaster]]
  $inst setPlacementStatus LOCKED
  if {[eco_clock_cell $inst]} {
    $inst setDoNotTouch 1
  }
}
puts "eco repair: [llength $held] release cells held, [dict size $eco_names] ECO cells free"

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
# Repair
# ============================================================================
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
remove_fillers
global_route -start_incremental

# Slew and load
# Nets over 80% of the slew limit or over a load limit get a buffer at the
# centre of their pins, since sign-off read slews up to 12% higher.
proc eco_limit_nets {} {
  set_max_transition 200 [current_design]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
  }
  return [lsort -unique $nets]
}

# Strongest cell of the same function and Vt, up to drive 4
proc eco_drive {name} {
  if {[regexp {x(\d+)p(\d+)_ASAP7} $name -> whole part]} {
    return [expr {$whole + double("0.$part")}]
  }
  if {[regexp {x(\d+)_ASAP7} $name -> whole]} {
    return $whole
  }
  return 0
}

proc eco_strongest {master} {
  if {![regexp {^(.*)x[0-9p]+(_ASAP7_75t_[A-Z]+)$} [$master getName] -> function vt]} {
    return $master
  }
  set best $master
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[regexp {^(.*)x[0-9p]+(_ASAP7_75t_[A-Z]+)$} $name -> other_function other_vt] &&
          $other_function eq $function && $other_vt eq $vt &&
          [eco_drive $name] > [eco_drive [$best getName]] && [eco_drive $name] <= 4} {
        set best $other
      }
    }
  }
  return $best
}

# An ECO gate that breaks a limit is made stronger. A release driver keeps
# its cell, and its net gets a buffer.
set buffered 0
set strengthened 0
foreach name [eco_limit_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    puts "eco repair: $name breaks a limit and is left"
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [dict exists $eco_names [eco_plain [$driver getName]]] &&
      ![regexp {^(SDF|ICG)} [[$driver getMaster] getName]]} {
    set stronger [eco_strongest [$driver getMaster]]
    if {$stronger ne [$driver getMaster]} {
      $driver swapMaster $stronger
      incr strengthened
      continue
    }
  }
  set x 0
  set y 0
  set count 0
  set loads {}
  set held_driver 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
    if {[$iterm isOutputSignal]} {
      set held_driver [[$iterm getInst] isDoNotTouch]
    }
  }
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  set location [list [expr {$x / double($count) / $dbu}] [expr {$y / double($count) / $dbu}]]

  # A held driver keeps its net, so the buffer goes before all its loads.
  if {$held_driver} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $loads \
      -location $location -buffer_name eco_limit -net_name eco_limit
  } else {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $name] \
      -location $location -buffer_name eco_limit -net_name eco_limit
  }
  incr buffered
}
puts "eco repair: $strengthened ECO gates made stronger, $buffered nets buffered for slew or load"

# Fanout
# The specification allows 40 loads on a pin. A net of the ECO with more
# than 32 gives its eastern half to a new buffer.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] <= 33} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_name [eco_plain [$driver getName]]
  if {[dict exists $start_insts $driver_name] && ![dict exists $eco_names $driver_name]} {
    continue
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lappend loads [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $pin]
  }
  set east [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set x 0.0
  set y 0.0
  foreach load $east {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  set location [list [expr {$x / [llength $east] / $dbu}] [expr {$y / [llength $east] / $dbu}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [lmap load $east {lindex $load 2}] \
    -location $location -buffer_name eco_fanout -net_name eco_fanout
  incr split
}
puts "eco repair: $split nets of over 32 loads split"

# Hold guard
# Sign-off reads hold about 2.5 ps thinner than these extracted wires, and
# the release's worst was +1.8 ps there. A register to register end under
# 5 ps that the ECO made 0.2 ps worse than in the release, or that is new,
# gets a delay cell before its pin, where setup has 50 ps to spare.
set release_hold [dict create]
set file [open $results/eco_release_hold.txt]
foreach line [split [string trim [read $file]] "\n"] {
  dict set release_hold [lindex $line 0] [lindex $line 1]
}
close $file

proc eco_hold_guard {} {
  set padded 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 5] {
    if {[get_cells -quiet -of_objects [get_property $path startpoint]] eq ""} {
      continue
    }
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {[dict exists $::release_hold $name] && $slack >= [dict get $::release_hold $name] - 0.2} {
      continue
    }
    if {[get_property $pin slack_max] < 50} {
      puts "eco repair: $name has $slack ps of hold and too little setup for a delay cell"
      continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr padded
  }
  puts "eco repair: $padded register ends under 5 ps of hold, new or worse than in the release, padded"
}

# A release cell that changes width is given back its cell and held from
# then on, and repair runs again, at most three times.
for {set pass 1} {$pass <= 3} {incr pass} {
  # Setup by sizing, a few cells at a time, while that gains. The repair
  # with buffers adds hundreds of them in one step for a miss of a few ps,
  # so it runs only for what sizing leaves.
  # Sizing aims 20 ps past the margin, since the routes of the resized
  # cells cost up to 23 ps in the first trial.
  set slack [worst_slack -max]
  for {set step 1} {$step <= 6 && $slack < 20} {incr step} {
    repair_timing -setup -setup_margin 20 {*}$::eco_repair_options {*}$::eco_sizing_options
    set gained [expr {[worst_slack -max] - $slack}]
    set slack [worst_slack -max]
    puts [format "eco repair: sizing step %d, worst setup slack %.1f ps" $step $slack]
    if {$gained < 0.5} {
      break
    }
  }
  if {$slack < 0} {
    repair_timing -setup -setup_margin 0 {*}$::eco_repair_options
  }
  repair_timing -hold -hold_margin 3 {*}$::hold_repair_options {*}$::eco_repair_options
  if {[string match func* $round]} {
    eco_hold_guard
  }
  set reverted 0
  set swapped 0
  foreach item $held {
    lassign $item inst dont_touch status master
    if {[$inst getMaster] eq $master} {
      continue
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      $inst swapMaster $master
      $inst setDoNotTouch 1
      incr reverted
    } else {
      incr swapped
    }
  }
  puts "eco repair: pass $pass, $swapped release cells of another Vt, $reverted given back their width"
  if {$reverted == 0} {
    break
  }
}

detailed_placement
foreach item $held {
  lassign $item inst dont_touch status
  $inst setPlacementStatus $status
  $inst setDoNotTouch $dont_touch
}
check_placement

# New cells join the ECO's list
set added 0
foreach inst [$block getInsts] {
  set name [eco_plain [$inst getName]]
  if {![dict exists $start_insts $name]} {
    dict set eco_names $name 1
    incr added
  }
}
set file [open $results/eco_cells.txt w]
foreach name [dict keys $eco_names] {
  puts $file $name
}
close $file
puts "eco repair: $added cells added in round $round"

# ============================================================================
# Routing and fill
# ============================================================================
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
puts "eco repair: $touched nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_${round}_drc.rpt -verbose 1

set fillers {}
foreach lib [[ord::get_db] getLibs] {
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
foreach lib [[ord::get_db] getLibs] {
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
report_stage_timing 6_eco_$round
report_clock_levels 6_eco_$round
puts "eco repair: done"
