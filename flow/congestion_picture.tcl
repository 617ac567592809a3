# Congestion map of a placed DEF: the global router's use of each gcell's
# tracks on Metal2 to Metal5, as the heat map of routing congestion
source $::env(DESIGN_DIR)/die_picture.tcl
read_picture_def
source $::env(DESIGN_DIR)/fastroute.tcl
global_route -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

save_die_image
exit
