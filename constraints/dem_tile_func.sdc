# ----------------------------------------------------------------------------
# dem_tile_func.sdc  Functional mode of the tile
# ----------------------------------------------------------------------------

set sdc_mode func
source [file join [file dirname [info script]] dem_tile_common.sdc]
