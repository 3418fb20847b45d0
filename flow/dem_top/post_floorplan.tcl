# ----------------------------------------------------------------------------
# post_floorplan.tcl  Scan flop swap of the top
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

# The swap makes every flop anew, which drops the crossing exceptions that
# name them. Reading the constraints again restores them.
read_sdc $::env(TOP_SDC_FILE)

# West selection nets
source $::env(TOP_FLOW_DIR)/band_nets.tcl

# Repair settings that the later steps read from the database
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
