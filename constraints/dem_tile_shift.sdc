# ----------------------------------------------------------------------------
# dem_tile_shift.sdc  Scan shift mode of the tile
# ----------------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] dem_tile_common.sdc]
