# ----------------------------------------------------------------------------
# dem_top.sdc  Layout constraints of the top
# ----------------------------------------------------------------------------

# Functional clocks, with test_mode and scan_en left free so that shift
# paths get hold repair
set sdc_mode flow
source [file join [file dirname [info script]] dem_top_common.sdc]

# Scan outputs of the top's own chains
# Flat timing of both levels takes these ports' outside register among the
# tiles' registers, which the tree clocks about 50 ps after the ends of the
# top's own chains at FF (run 12 missed hold there by 7.1 ps). Layout keeps
# 30 ps more hold on them than the sign-off modes ask.
set top_scan_outputs {}
for {set bit 152} {$bit < 178} {incr bit} {
    lappend top_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_output_delay {*}$dac_outside -min -30 $top_scan_outputs
