# ----------------------------------------------------------------------------
# post_global_place.tcl  Scan chains, spares and timing after placement
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

# The top's scan ports had no loads when the pins were placed: place them
# again beside the chain ends. The database keeps the pin constraints of the
# floorplan.
place_pins -hor_layers $::env(TOP_PIN_LAYER_H) -ver_layers $::env(TOP_PIN_LAYER_V)

# The pins of the integration's committed order, which the placer would move
source $::env(PROJECT_DIR)/flow/common/pin_order.tcl
place_committed_pins $::env(TOP_PIN_ORDER)

# Spare groups after the chains, so that no chain takes a spare flop
source $::env(TOP_FLOW_DIR)/spares.tcl

# The scan hops between hclk and dac_clk get their bounds once the lockup
# latches exist.
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
report_stage_timing 3_3_place_gp
