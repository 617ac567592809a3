# Antenna diodes on the global routes

# A margin of 30% on the ratio leaves room for the detours of detailed
# routing, which the repair after it would otherwise have to mend.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source $::env(DESIGN_DIR)/corner_slack.tcl
report_corner_slack "global route"
source $::env(DESIGN_DIR)/reset_nets.tcl
report_reset_networks "global route" $::env(CORNERS)
