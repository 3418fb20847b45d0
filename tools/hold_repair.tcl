# ----------------------------------------------------------------------------
# hold_repair.tcl  Delay cells and options of hold repair
# ----------------------------------------------------------------------------

# Delay cells
# The platform's dont-use list bars every *xp* cell, the HB delay cells
# among them, so hold was padded with chains of plain buffers. The LVT and
# RVT delay cells are freed for hold repair alone, and the router's own
# reservation keeps setup repair and sizing from using them.
set hold_delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_delay_cells
set_hold_only $hold_delay_cells

# Padding
# By default the router's hold repair goes on padding ends that already
# meet the margin, against crosstalk that no limit of the specification
# asks for. On the global routes of the top that added about 2,000
# buffers after every end met the margin. Ends are padded to the margin
# only.
set ::hold_repair_options {-hold_missed_only}
