# ----------------------------------------------------------------------------
# post_global_place.tcl  Timing after global placement
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
report_stage_timing 3_3_place_gp
