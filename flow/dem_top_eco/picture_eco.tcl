# ----------------------------------------------------------------------------
# picture_eco.tcl  Picture of the ECO top, its cells marked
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
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Names" visible true

# ECO cells in one highlight group, the cells of the sweep being gone
set block [ord::get_db_block]
set file [open $::env(ECO_CELLS_FILE)]
set count 0
foreach name [split [string trim [read $file]] "\n"] {
  set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$inst ne "NULL"} {
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
close $file
puts "picture: $count ECO cells marked"

set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
