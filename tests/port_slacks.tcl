# ----------------------------------------------------------------------------
# port_slacks.tcl  Worst setup and hold slack of every port
# ----------------------------------------------------------------------------
# One SDC at one corner on a routed level. Clock ports are left out. The
# table is written under a temporary name and renamed at the end, so that a
# session that stops leaves none.

set started [clock milliseconds]
source [file join [file dirname [info script]] .. flow common asap7_libs.tcl]

set out $::env(SLACK_OUT)

# ============================================================================
# Libraries, netlist and constraints
# ============================================================================
foreach lef $::env(SLACK_LEFS) {
  read_lef $lef
}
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
proc keep_worst {slacks_name port path_end} {
  upvar $slacks_name slacks
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $slacks $port] || $slack < [dict get $slacks $port]} {
    dict set slacks $port $slack
  }
}

proc data_ports {ports} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  return $kept
}

set inputs  [data_ports [all_inputs]]
set outputs [data_ports [all_outputs]]

# Paths to an output end at its port, so one search gives the worst path
# of every output in each path group. Paths from an input end at
# registers, so each input is searched on its own.
foreach side {max min} {
  set slacks($side) {}
  foreach path_end [find_timing_paths -to $outputs -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    keep_worst slacks($side) [get_full_name [$path_end pin]] $path_end
  }
  foreach port $inputs {
    foreach path_end [find_timing_paths -from $port -path_delay $side \
                        -group_path_count 1 -endpoint_path_count 1] {
      keep_worst slacks($side) [get_full_name $port] $path_end
    }
  }
}

set rows {}
foreach direction {input output} ports [list $inputs $outputs] {
  foreach port $ports {
    set name [get_full_name $port]
    set figures {}
    foreach side {max min} {
      if {[dict exists $slacks($side) $name]} {
        lappend figures [format %.4f [dict get $slacks($side) $name]]
      } else {
        lappend figures none
      }
    }
    lappend rows [format "%-6s %-24s %12s %12s" $direction $name {*}$figures]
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
puts [format "port slacks: %d rows written to %s in %.1f s" [llength $rows] $out \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
