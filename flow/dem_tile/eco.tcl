# ----------------------------------------------------------------------------
# eco.tcl  Timing and slew repair on the routed tile
# ----------------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Routed state
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/asap7_libs.tcl
define_corners slow fast
read_asap7_libraries slow 1
read_asap7_libraries fast 1
read_db $results/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/asap7_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $rules

source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
report_stage_timing 6_eco_before

# ----------------------------------------------------------------------------
# Pins and places before the repair
# ----------------------------------------------------------------------------
# Nets whose pins change or whose cells move lose their wires below, so
# that the router takes them up again. Others keep their routing.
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
  if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
    dict set before [$net getName] [net_signature $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final state
# ----------------------------------------------------------------------------
write_db $results/6_final.odb
write_sdc -no_timestamp $results/6_final.sdc

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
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
puts "eco: done"
