# ----------------------------------------------------------------------------
# dem_top_views.sdc  Constraints for the top's timing views
# ----------------------------------------------------------------------------

# As for layout, but without port drivers
set sdc_mode     flow
set port_drivers 0
source [file join [file dirname [info script]] dem_top_common.sdc]
