# ----------------------------------------------------------------------------
# dem_tile_capture.sdc  At-speed scan capture mode of the tile
# ----------------------------------------------------------------------------

set sdc_mode capture
source [file join [file dirname [info script]] dem_tile_common.sdc]
