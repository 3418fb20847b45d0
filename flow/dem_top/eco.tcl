# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed top
# ----------------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set sram    $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ============================================================================
# Routed state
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

# ECO_SDC names the constraints of one sign-off mode, such as shift, whose
# misses the flow's own constraints do not show.
set ::clock_tree_built 1
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc [file join $::env(PROJECT_DIR) $::env(ECO_SDC)]
} else {
  read_sdc $::env(TOP_SDC_FILE)
}
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/asap7_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Sample and feedback inputs
# Sign-off's timer takes another register near the mean as the budgets'
# reference, which arrives about 4 ps later at FF than the one taken here,
# so it reads hold on these inputs that much thinner (a trial build with
# 3.3 ps here missed by 0.4 ps on sample_data[95] at sign-off). The ECO
# asks 4 ps more hold on them.
set input_reference [at_mean_arrival dac_clk]
set_input_delay {*}$input_reference -min -4 [get_ports {sample_* fb_*}]
set ::hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
}

# make eco-top ECO_PARASITICS=build/signoff/NAME/parasitics repairs on the
# parasitics of a sign-off run on this same database, so that the repair
# sees the slack that sign-off reported.
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  set parasitics [file join $::env(PROJECT_DIR) $::env(ECO_PARASITICS)]
  read_spef -corner slow $parasitics/SS.spef
  read_spef -corner fast $parasitics/FF.spef
} else {
  extract_parasitics -for_timing -ext_model_file $rules
}

source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
source $::env(PROJECT_DIR)/flow/dem_top/clock_levels.tcl
report_stage_timing 6_eco_before

# ============================================================================
# Nets before the repair
# ============================================================================
# Nets whose pins change or whose cells move lose their wires below, so
# that the router takes them up again. The others keep their routing.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_signature $net]
  }
}

# ============================================================================
# Repair
# ============================================================================
# Hold is repaired to 3 ps on the extracted wires, which sign-off has read
# about a picosecond thinner. repair_design is left out because it buffers
# the selection wires across the east tiles against crosstalk, which cost
# 60 ps on them, and sign-off finds no slew or load to repair.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
remove_fillers
global_route -start_incremental

# ============================================================================
# Slew and load on the extracted wires
# ============================================================================
# The stock repair on global routes is skipped (config.mk), and a few long
# nets, such as scan steps driven by a flop's QN, break a slew or load
# limit only once routed. Each such net gets one buffer at the centre of its
# pins, behind its driver. A net kept from repair, such as a leaf of the
# planned scan enable tree, gets the strongest buffer as its driver instead.
# Slew is held to 200 ps here against the constraints' 250 ps, because
# sign-off read some slews up to 12% higher than this stage.
proc eco_limit_pins {} {
  set_max_transition 200 [current_design]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set limit_nets {}
foreach pin [eco_limit_pins] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne ""} {
    lappend limit_nets [get_full_name $net]
  }
}
set limit_nets [lsort -unique $limit_nets]
set buffered 0
set resized 0
foreach name $limit_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net isDoNotTouch]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      replace_cell [get_cells [$driver getName]] BUFx12f_ASAP7_75t_R
      incr resized
    } else {
      puts "eco: $name breaks a limit and is kept from repair"
    }
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set location [list [expr {$x / double($count) / $dbu}] [expr {$y / double($count) / $dbu}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $name] \
    -location $location -buffer_name eco_limit -net_name eco_limit
  incr buffered
}
puts "eco: [llength $limit_nets] nets near a slew or over a load limit, $buffered buffered, $resized drivers resized"

repair_timing -setup_margin 5 -hold_margin 3 {*}$::hold_repair_options
detailed_placement
check_placement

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
puts "eco: $touched nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ============================================================================
# Routing and fill
# ============================================================================
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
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

# The DEF for the GDS and sign-off leaves out the routing obstructions, as
# the flow's own final DEF does.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def

extract_parasitics -ext_model_file $rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
report_stage_timing 6_eco
report_clock_levels 6_eco
puts "eco: done"
