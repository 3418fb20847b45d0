# ----------------------------------------------------------------------------
# post_detail_place.tcl  Timing report and netlist of the placed tile
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
report_stage_timing 3_place

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The placed netlist, with scan flops and chains, for the scan shift
# simulation and the equivalence check.
write_verilog $::env(RESULTS_DIR)/3_place.v
