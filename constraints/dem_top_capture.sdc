# ----------------------------------------------------------------------------
# dem_top_capture.sdc  At-speed scan capture mode of the top
# ----------------------------------------------------------------------------

set sdc_mode capture
source [file join [file dirname [info script]] dem_top_common.sdc]
