# ----------------------------------------------------------------------------
# post_global_route.tcl  Timing repair and reports on global routes
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
source $::env(TOP_FLOW_DIR)/clock_levels.tcl

# ============================================================================
# Timing repair
# ============================================================================
# The stock step's slew and load repair is skipped (SKIP_INCREMENTAL_REPAIR).
# On global routes the top broke no slew, load or fanout limit, yet that
# repair put about 3,000 buffers on nets into and over the tiles against
# crosstalk, which no limit asks for. Setup and hold are repaired here.
estimate_parasitics -global_routing
set limit_misses [sta::max_slew_violation_count]
incr limit_misses [sta::max_capacitance_violation_count]
incr limit_misses [sta::max_fanout_violation_count]
puts "post_global_route: $limit_misses slew, load and fanout misses before repair"

set ::hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
}
repair_timing_helper {*}$::hold_repair_options

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# ============================================================================
# Reports
# ============================================================================
report_stage_timing 5_1_grt
report_clock_levels 5_1_grt
