# ----------------------------------------------------------------------------
# post_global_place.tcl  Scan chains and spares after global placement
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

# The scan ports had no loads when the pins were placed: place them again,
# now that each chain has its ends near the south edge.
source $::env(PROJECT_DIR)/flow/dem_tile/pins.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# Spare groups after the chains, so that no chain takes a spare flop
source $::env(PROJECT_DIR)/flow/dem_tile/spares.tcl

estimate_parasitics -placement
