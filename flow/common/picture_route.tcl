# ----------------------------------------------------------------------------
# picture_route.tcl  Picture of a routed level from its DEF
# ----------------------------------------------------------------------------

# Display controls exist only inside the GUI, so the batch session loads the
# layout and runs this file again in an offscreen GUI.
if {![gui::enabled]} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEF_FILES) {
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
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
# Microns per pixel; the run records take a coarser picture
set resolution 0.06
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
