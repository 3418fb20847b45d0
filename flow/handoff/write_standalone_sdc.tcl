# ----------------------------------------------------------------------------
# write_standalone_sdc.tcl  Mode constraints with port budgets as figures
# ----------------------------------------------------------------------------
# One mode at one corner. The mode SDC of the project is read on the routed
# level, and the timer writes back what it holds with write_sdc. Only the
# port delays that name a reference pin are then rewritten, as figures
# against the clock edge. write_sdc is used rather than a copy of the
# project's SDC text with figures put in, because the mode SDCs choose
# clocks, case analysis and exceptions in Tcl (by mode, by the polarity of
# a register, by loops over ports). What write_sdc gives is what the timer
# applied when the figures were measured, and none of that logic has to be
# repeated. It loses the project's comments and lists objects one by one,
# but the commented mode SDCs go into the hand-off beside it.
#
# The timer applies a reference pin as found on the routed tile:
#
#   delay            arrival at the reference pin      pessimism credit
#   input  -max      late (derated 1.05)               none
#   input  -min      early (derated 0.95)              none
#   output -max      early                             added to required
#   output -min      late                              taken off required
#
# The credit of an output is the common-path pessimism between the
# reference pin's clock path and that of the launching register, and it
# differs from port to port. Each figure therefore takes the credit of its
# port's worst path, so every port delay is written on a line of its own.

source [file join [file dirname [info script]] .. common asap7_libs.tcl]

set design $::env(STANDALONE_DESIGN)
set mode   $::env(STANDALONE_MODE)
set corner $::env(STANDALONE_CORNER)
set out    $::env(STANDALONE_OUT)

# ============================================================================
# Libraries, netlist and project constraints
# ============================================================================
read_asap7_libraries $corner
foreach library $::env(STANDALONE_MACRO_LIBS) {
  read_liberty $library
}
read_verilog $::env(STANDALONE_NETLIST)
link_design $design

set ::clock_tree_built 1
read_sdc $::env(STANDALONE_SDC)
read_spef $::env(STANDALONE_SPEF)

# ============================================================================
# Constraints as the timer holds them
# ============================================================================
set held_channel [file tempfile held_file standalone_sdc]
close $held_channel
write_sdc -digits 6 $held_file
set channel [open $held_file]
set held_lines [split [read $channel] "\n"]
close $channel
file delete $held_file

# ============================================================================
# Reference arrivals and pessimism credits
# ============================================================================
proc reference_arrival {pin clock} {
  set head "($clock ^) r "
  with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "standalone: no rising $clock arrival at $pin"
  }
  return [list $early $late]
}

# Credit of the worst path through a port for a clock, in ps, signed as it
# is added to the required time; 0 where no path is timed
proc port_credit {direction port clock side} {
  set found 0.0
  set worst ""
  set end_side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach path_end [find_timing_paths $end_side [get_ports $port] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
    set path_clock [expr {$direction eq "input" ? [$path_end startpoint_clock] : [$path_end target_clk]}]
    if {$path_clock eq "NULL" || $path_clock eq "" || [get_name $path_clock] ne $clock} {
      continue
    }
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set found [sta::time_sta_ui [$path_end check_crpr]]
    }
  }
  return $found
}

# ============================================================================
# Stand-alone text
# ============================================================================
set reference_pattern {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports \{([^\}]*)\}\])$}
set arrivals {}
set credits {}
set body {}
set rewritten 0

foreach line $held_lines {
  if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  if {![string match *-reference_pin* $line]} {
    lappend body $line
    continue
  }
  if {![regexp $reference_pattern $line -> direction budget options pin ports port]} {
    error "standalone: unread reference pin line: $line"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]} {
    error "standalone: no clock in: $line"
  }
  if {[string match *-clock_fall* $options]} {
    error "standalone: a falling reference edge is not written: $line"
  }
  set sides {}
  foreach side {max min} {
    if {[regexp "(^| )-${side}( |\$)" $options]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set kept [string trim [regsub -all {(^| )-(max|min)(?= |$)} $options ""]]
  if {![dict exists $arrivals $clock]} {
    dict set arrivals $clock [list $pin {*}[reference_arrival $pin $clock]]
  }
  lassign [dict get $arrivals $clock] chosen early late
  if {$chosen ne $pin} {
    error "standalone: $clock has two reference pins, $chosen and $pin"
  }

  foreach side $sides {
    set credit [port_credit $direction $port $clock $side]
    dict lappend credits $direction $credit
    if {$direction eq "input"} {
      set arrival [expr {$side eq "max" ? $late : $early}]
      set figure [expr {$budget + $arrival - $credit}]
    } else {
      set arrival [expr {$side eq "max" ? $early : $late}]
      set figure [expr {$budget - $arrival - $credit}]
    }
    lappend body [format "set_%s_delay %.4f %s -%s %s" $direction $figure $kept $side $ports]
    incr rewritten
  }
}

if {!$rewritten} {
  error "standalone: $::env(STANDALONE_SDC) gave no port delay with a reference pin"
}

# ============================================================================
# File
# ============================================================================
set title "[file tail $out]  Stand-alone constraints, $mode mode at $corner"
set rule "# [string repeat - 76]"
set header [list $rule "# $title" $rule \
  "# Written by flow/handoff/write_standalone_sdc.tcl for run $::env(STANDALONE_RUN) from" \
  "# [file tail $::env(STANDALONE_SDC)] on [file tail $::env(STANDALONE_NETLIST)] and [file tail $::env(STANDALONE_SPEF)]." \
  "# Port delays count from the clock edge and hold the clock arrival at the" \
  "# reference register below (ps). Inputs add the late arrival to -max and the" \
  "# early one to -min. Outputs take off the early arrival plus the port's" \
  "# common-path pessimism credit from -max, and the late arrival less that" \
  "# credit from -min." \
  "#" \
  [format "#   %-8s %9s %9s  %s" clock early late "reference register clock pin"]]
dict for {clock values} $arrivals {
  lassign $values pin early late
  lappend header [format "#   %-8s %9.3f %9.3f  %s" $clock $early $late $pin]
  puts [format "standalone: %s reference %s, early %.3f ps, late %.3f ps" $clock $pin $early $late]
}

set channel [open $out w]
puts $channel [join $header "\n"]
puts -nonewline $channel [join $body "\n"]
close $channel

dict for {direction values} $credits {
  set values [lsort -real $values]
  puts [format "standalone: %d %s delays, credit %.3f to %.3f ps" [llength $values] $direction \
    [lindex $values 0] [lindex $values end]]
}
puts "standalone: $rewritten port delays written as figures to $out"
