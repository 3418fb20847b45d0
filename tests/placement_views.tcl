# ----------------------------------------------------------------------------
# placement_views.tcl  Netlist and estimated parasitics of a placed level
# ----------------------------------------------------------------------------
# Stands in for the routed netlist and SPEF until the level is routed. The
# wire estimate is the flow's own, so it is the same at every corner.

source [file join [file dirname [info script]] .. flow common asap7_libs.tcl]

read_asap7_libraries slow
foreach library $::env(VIEWS_MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
source [file join [file dirname [info script]] .. flow common asap7_rc.tcl]

write_verilog $::env(VIEWS_NETLIST)
estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF)
