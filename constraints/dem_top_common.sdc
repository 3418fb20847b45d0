# ----------------------------------------------------------------------------
# dem_top_common.sdc  Clocks, ports and crossings of the top
# ----------------------------------------------------------------------------
# sdc_mode comes from the including file: func, shift, capture, bist or flow.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "shift"} {
    # Both shift clocks come from one tester clock and are timed together
    create_clock -name dac_clk -period 5000 [get_ports dac_clk]
    create_clock -name hclk    -period 5000 [get_ports hclk]
} else {
    create_clock -name dac_clk -period 833  [get_ports dac_clk]
    create_clock -name hclk    -period 2500 [get_ports hclk]
}

# The TAP is not scanned and holds the test configuration, so tck keeps its
# period in the scan modes too and the TAP stays timed there.
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Test controls
# ============================================================================

if {$sdc_mode ne "flow"} {
    set test_mode_value [expr {$sdc_mode in {shift capture}}]
    set scan_en_value   [expr {$sdc_mode eq "shift"}]

    # Reset bypass and test configuration, fixed for the whole mode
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

if {$sdc_mode eq "bist"} {
    # The BIST owns the SRAM ports for the whole mode, so the register that
    # drives the four wrappers' select is held at 1 (0 on an inverted output)
    set bist_select_pin [get_pins -of_objects [get_cells u_mbist.bist_sel*] -filter "direction == output"]
    set bist_select_value [expr {[string match *QN [get_full_name $bist_select_pin]] ? 0 : 1}]
    set_case_analysis $bist_select_value $bist_select_pin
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

set_max_transition 250 [current_design]
set_max_fanout     40  [current_design]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it takes 10% at every corner
set sram_cells [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ============================================================================
# dac_clk ports
# ============================================================================

set dac_outside [at_mean_arrival dac_clk]

# Samples
set_input_delay {*}$dac_outside -max 375 [get_ports sample_*]
set_input_delay {*}$dac_outside -min 0   [get_ports sample_*]

# Feedback
set_input_delay {*}$dac_outside -max 455 [get_ports fb_*]
set_input_delay {*}$dac_outside -min 0   [get_ports fb_*]

# Selection
set_output_delay {*}$dac_outside -max 330 [get_ports sel_*]
set_output_delay {*}$dac_outside -min 0   [get_ports sel_*]

# Scan
# The tester owns the scan ports in shift. In the other modes they carry no
# function and are kept small, because a tile chain ends on a lockup latch
# that launches half a period late.
if {$sdc_mode eq "shift"} {
    set scan_in_delay  1000
    set scan_out_delay 1000
} else {
    set scan_in_delay  20
    set scan_out_delay 20
}
set_input_delay  {*}$dac_outside -max $scan_in_delay  [get_ports scan_in*]
set_input_delay  {*}$dac_outside -min 0               [get_ports scan_in*]
set_output_delay {*}$dac_outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$dac_outside -min 0               [get_ports scan_out*]

# ============================================================================
# hclk ports
# ============================================================================

set hclk_outside [at_mean_arrival hclk]

# AHB-Lite slave
# hresetn is released by the bus on an hclk edge and clears the slave
# synchronously, so it is budgeted like the bus signals.
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# ============================================================================
# tck ports
# ============================================================================

set tck_outside [at_mean_arrival tck]

# JTAG
# TDO leaves on the falling edge of tck and the host samples it on the next
# rising edge, against which the output delay counts.
set_input_delay  {*}$tck_outside -max 8000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  {*}$tck_outside -min 0    [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_outside -max 8000 [get_ports jtag_tdo]
set_output_delay {*}$tck_outside -min 0    [get_ports jtag_tdo]

# ============================================================================
# Asynchronous resets
# ============================================================================

# dac_rst_n comes from outside with no relation to dac_clk and enters the
# two-flop reset synchronizer (or, in test mode, its bypass). The delay is
# bounded to one dac_clk period so that every stage sees the same edge.
set_max_delay -ignore_clock_latency 833 -from [get_ports dac_rst_n]
# Hold is not checked on an asynchronous reset
set_false_path -hold -from [get_ports dac_rst_n]

# trst_n clears the TAP flops asynchronously. Its release is safe at any
# time because 1149.1 keeps TMS high then, which holds the controller in
# Test-Logic-Reset. Half a tck period lets every TAP flop see it together.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
# Hold is not checked on an asynchronous reset
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Clock domain crossings
# ============================================================================
# In shift the two clocks are timed together and none of this applies.

if {$sdc_mode ne "shift"} {

    # AHB request, hclk to dac_clk
    set request_launch [get_cells u_ahb.xreq_q*]
    set request_sync   [get_cells u_xing.u_req_sync.sync_0*]
    # The request enters a two-flop synchronizer. The bound of one dac_clk
    # period keeps its skew against the access fields below within a cycle.
    set_max_delay -ignore_clock_latency 833 -from $request_launch -to $request_sync
    # Hold is not checked across asynchronous clocks
    set_false_path -hold -from $request_launch -to $request_sync

    # AHB access fields, hclk to dac_clk
    set access_launch  [get_cells {u_ahb.xaddr_q* u_ahb.xwrite_q* u_ahb.xwdata_q*}]
    set access_capture [get_cells {u_xing.addr_q* u_xing.write_q* u_xing.wdata_q*}]
    # The fields change only as the request rises and are taken two dac_clk
    # edges after it is seen, so one dac_clk period is enough.
    set_max_delay -ignore_clock_latency 833 -from $access_launch -to $access_capture
    # Hold is not checked across asynchronous clocks
    set_false_path -hold -from $access_launch -to $access_capture

    # AHB acknowledge, dac_clk to hclk
    set acknowledge_launch [get_cells u_xing.ack_q*]
    set acknowledge_sync   [get_cells u_ahb.u_ack_sync.sync_0*]
    # The acknowledge enters a two-flop synchronizer on hclk. The bound of
    # one dac_clk period keeps it behind the result below.
    set_max_delay -ignore_clock_latency 833 -from $acknowledge_launch -to $acknowledge_sync
    # Hold is not checked across asynchronous clocks
    set_false_path -hold -from $acknowledge_launch -to $acknowledge_sync

    # AHB result, dac_clk to hclk
    set result_launch [get_cells {u_xing.rdata_q* u_xing.err_q*}]
    # The result is held until the request falls and is read only after the
    # synchronized acknowledge, so one dac_clk period is enough.
    set_max_delay -ignore_clock_latency 833 -from $result_launch -to [get_clocks hclk]
    # Hold is not checked across asynchronous clocks
    set_false_path -hold -from $result_launch -to [get_clocks hclk]

    # Scan hops between hclk and dac_clk
    # A scan input is timed whatever scan_en holds, so the chain hops across
    # the lockup latches are real paths between asynchronous clocks here.
    # They are used only in shift and are bounded like a crossing.
    # Every path through a lockup latch output crosses between the two
    # clocks, so one bound serves both directions. Where a hop starts on a
    # crossing register, that register's own bound takes the path first.
    set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
    if {[llength $lockup_outputs]} {
        # Scan hops through the lockup latches, used only in shift
        set_max_delay -ignore_clock_latency 833 -through $lockup_outputs
        # Hold of the hops is checked in shift mode, where the clocks are related
        set_false_path -hold -through $lockup_outputs
    }
}

# BIST run bit, tck to dac_clk
set run_launch [get_cells u_tap.bist_run*]
set run_sync   [get_cells u_mbist.u_run_sync.sync_0*]
# The run bit is static while a BIST runs and enters a two-flop
# synchronizer, bounded to one dac_clk period.
set_max_delay -ignore_clock_latency 833 -from $run_launch -to $run_sync
# Hold is not checked across asynchronous clocks
set_false_path -hold -from $run_launch -to $run_sync

# BIST status, dac_clk to tck
set status_launch [get_cells {u_mbist.bist_done* u_mbist.bist_fail*}]
set status_sync   [get_cells {u_tap.u_done_sync.sync_0* u_tap.g_fail_sync*sync_0*}]
# Done and the sticky fail bits each enter a two-flop synchronizer on
# tck, bounded to one dac_clk period.
set_max_delay -ignore_clock_latency 833 -from $status_launch -to $status_sync
# Hold is not checked across asynchronous clocks
set_false_path -hold -from $status_launch -to $status_sync
