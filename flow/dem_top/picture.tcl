# ----------------------------------------------------------------------------
# picture.tcl  Picture of a placed top from its DEF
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
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 0.2 $::env(IMAGE_FILE)
