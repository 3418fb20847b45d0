# ----------------------------------------------------------------------------
# report_timing.tcl  Setup summary and worst paths of a stage
# ----------------------------------------------------------------------------

# Writes $::env(REPORTS_DIR)/<stage>_timing.rpt: setup WNS and TNS, a table
# of the worst endpoints with their logic depth (cells between the launching
# register or port and the endpoint), then the full worst paths.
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

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file_name
  puts "Timing report: $file_name"
}
