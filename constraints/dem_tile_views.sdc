# ----------------------------------------------------------------------------
# dem_tile_views.sdc  Constraints for the tile's timing views
# ----------------------------------------------------------------------------

# As for layout, but without port drivers
set sdc_mode     flow
set port_drivers 0
source [file join [file dirname [info script]] dem_tile_common.sdc]
