# ----------------------------------------------------------------------------
# flat_timing.tcl  Timing and clock skew across both levels
# ----------------------------------------------------------------------------
# One mode at one corner, as sign-off times them. The top's netlist is linked
# with the tile's netlist under all eight instances, and each level's
# parasitics are read, the tiles' under their instance path.

source [file join [file dirname [info script]] .. flow common asap7_libs.tcl]

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out_dir  $::env(FLAT_OUT)
set sdc_dir  $::env(FLAT_SDC_DIR)
set estimate [expr {$::env(FLAT_ESTIMATE) eq "1"}]
set tag      ${mode}_$corner
file mkdir $out_dir

# ============================================================================
# Libraries and netlists
# ============================================================================
read_asap7_libraries $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier dem_top

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set instance [get_cells -quiet u_tile_$index]
  if {$instance eq "" || [get_property $instance ref_name] ne "dem_tile"} {
    puts "FLAT TIMING FAIL $tag: u_tile_$index is not a linked dem_tile"
    exit 2
  }
  lappend tiles u_tile_$index
}

# ============================================================================
# Constraints and parasitics
# ============================================================================
# A placed design has no clock tree yet, so its clocks stay ideal and the
# SDC takes its port budgets against the ideal edge.
if {!$estimate} {
  set ::clock_tree_built 1
}
read_sdc $sdc_dir/dem_top_$mode.sdc
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $tiles {
  read_spef -path $instance $::env(FLAT_TILE_SPEF)
}

# ============================================================================
# Slack
# ============================================================================
proc failing_endpoints {kind} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_failing [failing_endpoints max]
set hold_failing  [failing_endpoints min]

set report $out_dir/timing_$tag.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_parasitic_annotation -report_unannotated >> $report

set summary [open $out_dir/slack_$tag.txt w]
puts $summary [format "%-8s %-5s %-5s %10.1f %10.1f %8d" $mode $corner setup $setup_wns $setup_tns $setup_failing]
puts $summary [format "%-8s %-5s %-5s %10.1f %10s %8d" $mode $corner hold $hold_wns - $hold_failing]
close $summary

puts [format "flat %-8s %-5s setup WNS %8.1f ps  TNS %10.1f ps  %6d failing" \
  $mode $corner $setup_wns $setup_tns $setup_failing]
puts [format "flat %-8s %-5s hold  WNS %8.1f ps  %25d failing" \
  $mode $corner $hold_wns $hold_failing]

# ============================================================================
# Clock latency at the registers
# ============================================================================
# Skew is judged in the functional mode only. Derates are taken off first,
# because they would count as skew between registers that share the whole
# tree. Each register's latency is that of its active edge, midway between
# early and late. Macros and clock gates are not registers of the tree.
if {$mode eq "func"} {
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0

  set latency_file [open $out_dir/latency_$tag.txt w]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    set waveform [$clock waveform]
    foreach edge {rise fall} mark {^ v} edge_time $waveform {
      set head "($name $mark) "
      foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
        set instance [$pin instance]
        if {[get_property $instance is_macro]} {
          continue
        }
        set clock_outputs [lmap output [get_pins -of_objects $instance -filter "direction == output"] {
          sta::is_clock $output
        }]
        if {1 in $clock_outputs} {
          continue
        }
        with_output_to_variable text { report_arrival -digits 2 $pin }
        set at [string first $head $text]
        if {$at < 0} {
          continue
        }
        set line [lindex [split [string range $text $at end] "\n"] 0]
        foreach {pin_edge times} [lrange $line 2 end] {
          if {[scan $times %f:%f early late] == 2} {
            set latency [expr {($early + $late) / 2.0 - [sta::time_sta_ui $edge_time]}]
            puts $latency_file [format "%s %s %.2f %s" $name $edge $latency [get_full_name $pin]]
            break
          }
        }
      }
    }
  }
  close $latency_file
}

puts "FLAT TIMING DONE $tag"
