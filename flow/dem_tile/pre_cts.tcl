# ----------------------------------------------------------------------------
# pre_cts.tcl  Spare flops off the tree build
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/spare_clocks.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
spare_clock_detach [expr {$::env(SPARE_CLOCK_REACH) * $dbu}]
