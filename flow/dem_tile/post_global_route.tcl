# ----------------------------------------------------------------------------
# post_global_route.tcl  Timing of the tile on global routes
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
report_stage_timing 5_1_grt
