# ----------------------------------------------------------------------------
# picture_route.tcl  Picture of the placed or routed top
# ----------------------------------------------------------------------------

# The display controls exist only inside the GUI, so a batch session loads
# the layout and then runs this file again within an offscreen GUI.
if {![gui::enabled]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  gui::show "source [info script]" false
  exit
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

if {$::env(PICTURE_STAGE) eq "place"} {
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
} else {
  # Signal wires up to M7, since the M8 and M9 straps would cover the die
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M8 M9 V7 V8 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
# Spare cells of the list, when one is given, in one highlight group
if {[info exists ::env(SPARES_FILE)] && $::env(SPARES_FILE) ne ""} {
  set file [open $::env(SPARES_FILE)]
  set marked 0
  foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
    set name [lindex [split $line ,] 0]
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "picture: no spare cell $name"
    }
    gui::highlight_inst $name 0
    lassign [lrange [split $line ,] 2 4] group x y
    lappend group_places($group) [list $x $y]
    incr marked
  }
  close $file

  # A group is a few um wide, so its place is also labelled
  gui::set_display_controls "Misc/Labels" visible true
  foreach group [array names group_places] {
    set xs [lmap place $group_places($group) {lindex $place 0}]
    set ys [lmap place $group_places($group) {lindex $place 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    gui::add_label $x $y "+" center white 16
  }
  puts "picture: $marked spare cells in [array size group_places] groups marked"
}

# Microns per pixel; the run records take a coarser picture
set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
