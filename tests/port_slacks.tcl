# ----------------------------------------------------------------------------
# port_slacks.tcl  Worst setup and hold slack of every port
# ----------------------------------------------------------------------------
# One SDC at one corner on a routed level. Clock ports are left out. The
# table is written under a temporary name and renamed at the end, so that a
# session that stops leaves none.

source [file join [file dirname [info script]] .. flow common asap7_libs.tcl]

set out $::env(SLACK_OUT)

# ============================================================================
# Libraries, netlist and constraints
# ============================================================================
read_asap7_libraries $::env(SLACK_CORNER)
foreach library $::env(SLACK_MACRO_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_DESIGN)

# A project SDC propagates the clocks and takes its reference pins only
# behind a built tree. A stand-alone SDC does not read the variable.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)

# ============================================================================
# Slack of each port
# ============================================================================
proc port_slack {option port side} {
  set worst ""
  foreach path_end [find_timing_paths $option $port -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set rows {}
foreach direction {input output} ports [list [all_inputs] [all_outputs]] option {-from -to} {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    lappend rows [format "%-6s %-24s %12s %12s" $direction $name \
      [port_slack $option $port max] [port_slack $option $port min]]
  }
}
lappend rows [format "%-6s %-24s %12.4f %12.4f" design all [worst_slack -max] [worst_slack -min]]

# ============================================================================
# Table
# ============================================================================
set channel [open $out.part w]
puts $channel "# [file tail $::env(SLACK_SDC)] at $::env(SLACK_CORNER), slack in ps"
puts $channel [format "# %-4s %-24s %12s %12s" kind port setup hold]
puts $channel [join [lsort -dictionary -index 1 $rows] "\n"]
puts $channel "end [llength $rows] rows"
close $channel
file rename -force $out.part $out
puts "port slacks: [llength $rows] rows written to $out"
