# ----------------------------------------------------------------------------
# dem_top_bist.sdc  Memory BIST mode of the top
# ----------------------------------------------------------------------------

set sdc_mode bist
source [file join [file dirname [info script]] dem_top_common.sdc]
