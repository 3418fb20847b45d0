# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace plain flops by scan flops
# ----------------------------------------------------------------------------

# Each DFFHQNxN becomes the SDFHxN of the same Vt under the same instance
# name, so that registers still pair with the RTL by name. SE goes to the
# scan enable port; SI stays open until the chains are stitched.

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# SCAN_SKIP lists instance name patterns that stay unscanned (the TAP).
set skip_patterns {}
if {[info exists ::env(SCAN_SKIP)]} {
  set skip_patterns $::env(SCAN_SKIP)
}

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set plain_name [string map {\\ ""} [$inst getName]]
  set keep_plain 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $plain_name]} {
      set keep_plain 1
    }
  }
  if {$keep_plain} {
    incr skipped
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH, $skipped left unscanned"
