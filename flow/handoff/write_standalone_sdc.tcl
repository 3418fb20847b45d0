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
# The script runs in OpenROAD, the timer of sign-off. It applies a
# reference pin with no common-path pessimism credit between the reference
# register and the register at the other end of the path:
#
#   delay            arrival at the reference pin
#   input  -max      late
#   input  -min      early
#   output -max      late
#   output -min      early
#
# Both arrivals carry the clock path derates of the mode SDC. OpenROAD links
# the netlist against the LEF of every cell, and the sign-off's sdc.tcl
# leaves the macros it finds there out of the choice of reference register.

set started [clock milliseconds]
source [file join [file dirname [info script]] .. common asap7_libs.tcl]

set design $::env(STANDALONE_DESIGN)
set mode   $::env(STANDALONE_MODE)
set corner $::env(STANDALONE_CORNER)
set out    $::env(STANDALONE_OUT)

# ============================================================================
# Libraries, netlist and project constraints
# ============================================================================
foreach lef $::env(STANDALONE_LEFS) {
  read_lef $lef
}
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
# Reference arrivals
# ============================================================================
# Early and late arrival of the rising clock edge at a register's clock
# pin, in ps. OpenROAD prints report_arrival through its logger, where
# with_output_to_variable cannot catch it, so the arrivals are read from
# the paths at the pin, whose tags name the clock and its edge. A worst
# slack query times the whole design first.
proc reference_arrival {pin clock} {
  worst_slack -max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock } [$path tag] -> name] && $name eq $clock} {
        dict lappend arrivals $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![dict exists $arrivals min] || ![dict exists $arrivals max]} {
    error "standalone: no rising $clock arrival at $pin"
  }
  return [list [tcl::mathfunc::min {*}[dict get $arrivals min]] [tcl::mathfunc::max {*}[dict get $arrivals max]]]
}

# ============================================================================
# Stand-alone text
# ============================================================================
set reference_pattern {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports \{([^\}]*)\}\])$}
set arrivals {}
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
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$direction eq "input"} {
      set figure [expr {$budget + $arrival}]
    } else {
      set figure [expr {$budget - $arrival}]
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
  "# Written by flow/handoff/write_standalone_sdc.tcl in OpenROAD for run $::env(STANDALONE_RUN)" \
  "# from [file tail $::env(STANDALONE_SDC)] on [file tail $::env(STANDALONE_NETLIST)] and [file tail $::env(STANDALONE_SPEF)]." \
  "# Port delays count from the clock edge and hold the clock arrival at the" \
  "# reference register below (ps), as OpenROAD applies a reference pin. Each" \
  "# -max delay holds the late arrival and each -min delay the early one," \
  "# added on inputs and taken off on outputs, with no pessimism credit." \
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

puts [format "standalone: %d port delays written as figures to %s in %.1f s" $rewritten $out \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
