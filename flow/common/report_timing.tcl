# ----------------------------------------------------------------------------
# report_timing.tcl  Setup summary and worst paths of a stage
# ----------------------------------------------------------------------------

# Writes $::env(REPORTS_DIR)/<stage>_timing.rpt: setup WNS and TNS, hold
# WNS at each corner, the clock's spread of arrival, a table of the worst
# endpoints with their logic depth (cells between the launching register or
# port and the endpoint), then the full worst paths.
proc report_stage_timing {stage} {
  set file_name $::env(REPORTS_DIR)/${stage}_timing.rpt
  set file [open $file_name w]

  puts $file "Setup after $stage"
  puts $file [format "  WNS        %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "  TNS        %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  puts $file [format "  failing    %8d endpoints" $failing]
  puts $file ""

  puts $file "Hold after $stage"
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts $file [format "  WNS %-6s %8.1f ps" $corner [worst_slack -min -corner $corner]]
  }
  set failing 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  puts $file [format "  failing    %8d endpoints" $failing]
  puts $file ""

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    # A session that read a written SDC has not loaded the measuring procs.
    if {[info commands mean_clock_arrival] eq ""} {
      source /opt/signoff/sdc.tcl
    }
    puts $file "Mean clock arrival at the registers"
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} {
        continue
      }
      foreach corner [lmap scene [sta::scenes] {$scene name}] {
        puts $file [format "  %-8s %-6s %8.1f ps" [get_name $clock] $corner \
          [mean_clock_arrival [get_name $clock] $corner]]
      }
    }
    puts $file ""
  }

  puts $file [format "%8s %6s  %-44s %s" "slack ps" depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
    set start [$path_end startpoint]
    set depth 0
    foreach pin [[$path_end path] pins] {
      if {$pin ne $start && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    puts $file [format "%8.1f %6d  %-44s %s" \
      [sta::time_sta_ui [$path_end slack]] $depth \
      [get_full_name $start] [get_full_name [$path_end endpoint]]]
  }
  close $file

  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    report_clock_latency -corner $corner -digits 1 >> $file_name
    report_clock_skew -corner $corner -digits 1 >> $file_name
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file_name
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file_name
  puts "Timing report: $file_name"
}

