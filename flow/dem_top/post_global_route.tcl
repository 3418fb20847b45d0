# ----------------------------------------------------------------------------
# post_global_route.tcl  Timing and clocks on global routes
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
source $::env(TOP_FLOW_DIR)/clock_levels.tcl
report_stage_timing 5_1_grt
report_clock_levels 5_1_grt
