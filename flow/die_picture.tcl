# A picture's layout, read from PICTURE_DEF with the flow's LEFs, and the
# image of its whole die

proc read_picture_def {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
}

# An offscreen window has no size of its own, so the area is given
proc save_die_image {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
