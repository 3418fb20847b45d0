# ----------------------------------------------------------------------------
# write_views.tcl  Abstract, timing view and parasitics of a block
# ----------------------------------------------------------------------------

# One corner a session: with several corners loaded, the fast view would get
# the slow clock-to-output. The views SDC has no port drivers, since a driver
# on the clock port would be counted into every arc.

set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
source [file dirname [info script]]/asap7_libs.tcl
read_asap7_libraries $corner
if {[info exists ::env(VIEWS_MACRO_LIBS)]} {
  foreach library $::env(VIEWS_MACRO_LIBS) {
    read_liberty $library
  }
}
read_db $::env(VIEWS_DB)

set block  [ord::get_db_block]
set design [$block getName]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# A routed block is timed on its propagated tree and extracted wires, and its
# SPEF goes with the views. ASAP7 has one set of extraction rules for every
# corner.
if {$routed} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  source [file dirname [info script]]/asap7_rc.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  read_sdc $::env(VIEWS_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every routing layer is blocked over the whole block. A tile keeps the band
# that its floorplan left out on VIEWS_BAND_LAYER open, since the top routes
# across the tile there.
set band_layer ""
if {[info exists ::env(VIEWS_BAND_LAYER)]} {
  set band_layer $::env(VIEWS_BAND_LAYER)
}

if {$corner eq "slow"} {
  set full_lef $views/${design}_full_obs.lef
  write_abstract_lef -bloat_occupied_layers $full_lef

  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {$band_layer ne "" && [[$box getTechLayer] getName] eq $band_layer} {
      set band [list [$box yMin] [$box yMax]]
    }
  }
  if {$band_layer ne "" && $band eq ""} {
    error "views: no $band_layer obstruction in [$block getName]"
  }

  set file [open $full_lef]
  set text [read $file]
  close $file
  if {$band ne ""} {
    set width  [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set low    [expr {[lindex $band 0] / double($dbu)}]
    set high   [expr {[lindex $band 1] / double($dbu)}]
    set split [format "    LAYER %s ;\n     RECT  0 0 %.3f %.3f ;\n     RECT  0 %.3f %.3f %.3f ;\n" \
                 $band_layer $width $low $high $width $height]
    if {![regsub "    LAYER $band_layer ;\n     RECT  \[^;\]*;\n" $text $split text]} {
      error "views: no $band_layer obstruction found in $full_lef"
    }
    puts [format "views: %s left open over y %.3f .. %.3f um" $band_layer $low $high]
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file $text
  close $file
  file delete $full_lef
}

puts "views: $corner view of $design written to $views"
