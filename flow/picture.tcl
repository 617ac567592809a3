# Picture of the chip from a DEF: pads, SRAMs and cells, and the signal
# wires when PICTURE_WIRES is 1
source $::env(DESIGN_DIR)/die_picture.tcl
read_picture_def

if {!$::env(PICTURE_WIRES)} {
  gui::set_display_controls "Nets/Signal" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

save_die_image
exit
