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
# Microns per pixel; the run records take a coarser picture
set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
