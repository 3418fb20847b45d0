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
