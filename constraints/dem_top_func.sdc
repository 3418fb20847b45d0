# ----------------------------------------------------------------------------
# dem_top_func.sdc  Functional mode of the top
# ----------------------------------------------------------------------------

set sdc_mode func
source [file join [file dirname [info script]] dem_top_common.sdc]
