# Picture of the chip from a DEF: pads, SRAMs and cells, and the signal
# wires when PICTURE_WIRES is 1
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

if {!$::env(PICTURE_WIRES)} {
  gui::set_display_controls "Nets/Signal" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# An offscreen window has no size of its own, so the area is given
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
exit
