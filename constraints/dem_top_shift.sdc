# ----------------------------------------------------------------------------
# dem_top_shift.sdc  Scan shift mode of the top
# ----------------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] dem_top_common.sdc]
