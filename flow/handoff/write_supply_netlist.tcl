# ----------------------------------------------------------------------------
# write_supply_netlist.tcl  Final netlist with supply pins
# ----------------------------------------------------------------------------

read_db $::env(NETLIST_DB)
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
