# ----------------------------------------------------------------------------
# dem_top.sdc  Layout constraints of the top
# ----------------------------------------------------------------------------

# Functional clocks, with test_mode and scan_en left free so that shift
# paths get hold repair
set sdc_mode flow
source [file join [file dirname [info script]] dem_top_common.sdc]
