# ----------------------------------------------------------------------------
# post_cts.tcl  Port budgets on the built tree and timing repair
# ----------------------------------------------------------------------------

# Spare flops onto the leaves of their neighbours
spare_clock_attach

# ----------------------------------------------------------------------------
# Constraints on the propagated tree
# ----------------------------------------------------------------------------
# The SDC measures the mean clock arrival only once the tree is marked as
# built, and then takes its port delays from a register near that mean.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
report_stage_timing 4_cts
