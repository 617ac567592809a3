# Picture of a placed DEF with the lag array's registers in colour: window
# and products, lag sums, holding bank and its read register, point
# register, loop filter
source $::env(DESIGN_DIR)/die_picture.tcl
read_picture_def

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set groups {
  {u_core.u_correlator.window* u_core.u_correlator.product_*}
  {u_core.u_correlator.lag_sum*}
  {u_core.u_correlator.hold*}
  {u_core.u_correlator.point_value*}
  {u_core.u_loop_filter.*}
}
foreach patterns $groups group {0 1 2 3 4} {
  foreach pattern $patterns {
    puts "highlight $group $pattern [select -type Inst -name $pattern -highlight $group]"
  }
}
gui::clear_selections

save_die_image
exit
