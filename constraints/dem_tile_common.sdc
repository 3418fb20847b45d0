# ----------------------------------------------------------------------------
# dem_tile_common.sdc  Clock and port budgets of the tile
# ----------------------------------------------------------------------------
# sdc_mode comes from the including file: func, shift, capture or flow.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

if {$sdc_mode eq "shift"} {
    create_clock -name dac_clk -period 5000 [get_ports dac_clk]
} else {
    create_clock -name dac_clk -period 833 [get_ports dac_clk]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Test controls
# ============================================================================

if {$sdc_mode ne "flow"} {
    set test_mode_value [expr {$sdc_mode in {shift capture}}]
    set scan_en_value   [expr {$sdc_mode eq "shift"}]

    # Test configuration, fixed for the whole mode
    set_case_analysis $test_mode_value [get_ports test_mode]
    # Scan flops shift and clock gates open only in shift mode
    set_case_analysis $scan_en_value [get_ports scan_en]
} else {
    # In layout both controls switch, so that shift and capture paths are
    # repaired together. The tester changes them only between scan loads,
    # with the clocks at the 5 ns shift period, so their paths are bounded
    # by one shift period rather than timed against the 833 ps clock. The
    # sign-off modes hold them by case analysis instead.
    set test_controls [get_ports {test_mode scan_en}]
    set_input_delay -clock dac_clk 0 $test_controls
    set_max_delay -ignore_clock_latency -from $test_controls 5000
    set_false_path -hold -from $test_controls
}

# ============================================================================
# Drivers, loads and design rules
# ============================================================================

# The timing views are written without drivers, because a driver on the
# clock port would be counted into every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# A west tile's selection crosses the east tile on M6 to the east strip with
# no repeater: about 150 um at 0.176 fF/um and the register's pin. The edge
# at the port is held to 80 ps under that load, so that the far end stays
# well inside the limit.
set_load 27 [get_ports sel_data*]
set_max_transition 80 [get_ports sel_data*]

set_max_transition 250 [current_design]
set_max_fanout     40  [current_design]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Port budgets
# ============================================================================
# Every data port meets a top register across the die, and the top's part
# and the tile's part must share one 833 ps period less 25 ps of setup
# uncertainty. The top's part is taken at the slow corner as
#
#   top register clock to output   60 ps
#   top register setup             30 ps
#   repeated wire on M6 and M7      1 ps per um
#   skew, top register to tile    100 ps
#
# and rounded up, so that the top keeps room for its repair. The tile is
# left 258 to 358 ps for one buffer and its input or output register.
#
#   ports                     top end            route   top part  budget
#   sample, cap, res,         west strip         150 um    310 ps  500 in
#     dem_enable, phase_id
#   rst_n                     stage 3, west      270 um    430 ps  550 in
#   psum_req, psum_index      engine, west       270 um    430 ps  550 in
#   sel_data                  east strip         150 um    280 ps  450 out
#   psum_data                 engine, west       270 um    400 ps  550 out
#
# Routes are the longest of the two columns: the east tile's west pins lie
# past the west tile's band, the west tile's east pins past the east tile's
# band, and the north and south pins of the east tile are reached through
# the channels from the west strip.

set dac_outside [at_mean_arrival dac_clk]

# Sample, capture and residual inputs
set west_inputs [get_ports {sample_* cap_* res_* dem_enable phase_id*}]
set_input_delay {*}$dac_outside -max 500 $west_inputs
set_input_delay {*}$dac_outside -min 0   $west_inputs

# Reset and drain request
set channel_inputs [get_ports {rst_n psum_req psum_index*}]
set_input_delay {*}$dac_outside -max 550 $channel_inputs
set_input_delay {*}$dac_outside -min 0   $channel_inputs

# Selection
set_output_delay {*}$dac_outside -max 450 [get_ports sel_data*]
set_output_delay {*}$dac_outside -min 0   [get_ports sel_data*]

# Partial sums
set_output_delay {*}$dac_outside -max 550 [get_ports psum_data*]
set_output_delay {*}$dac_outside -min 0   [get_ports psum_data*]

# Scan
# The top passes on its own scan budgets (1000 ps in shift, 20 ps in the
# other modes) with 230 ps for its scan wiring. The chain ends on a lockup
# latch that launches half a period late, which leaves about 70 ps at the
# slow corner outside shift.
if {$sdc_mode eq "shift"} {
    set scan_in_delay  1250
    set scan_out_delay 1250
} else {
    set scan_in_delay  250
    set scan_out_delay 250
}
set_input_delay  {*}$dac_outside -max $scan_in_delay  [get_ports scan_in*]
set_input_delay  {*}$dac_outside -min 0               [get_ports scan_in*]
set_output_delay {*}$dac_outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$dac_outside -min 0               [get_ports scan_out*]
