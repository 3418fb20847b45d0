# ----------------------------------------------------------------------------
# post_detail_place.tcl  Timing repair after detailed placement
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
report_stage_timing 3_5_place_dp

# The stock placement only repairs slew and load. Nets such as the capture
# tag, which runs from the scheduler to all eight tiles, need sizing and
# buffering for delay before the clock tree is built.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing 3_5_place_repaired
