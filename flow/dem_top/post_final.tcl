# ----------------------------------------------------------------------------
# post_final.tcl  Timing, clocks and area of the routed top
# ----------------------------------------------------------------------------

# The final report reads one SPEF for both corners. ASAP7 has one set of
# extraction rules, so the same file serves each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
source $::env(TOP_FLOW_DIR)/clock_levels.tcl
report_stage_timing 6_final
report_clock_levels 6_final

report_design_area
