# Hold repair and antenna diodes on the global routes

# Hold on the global routes
# The flow's own repair at this step is left out (SKIP_INCREMENTAL_REPAIR),
# so hold alone is repaired here. The hold ECO after routing leaves out the
# paths from input ports, and without this the video inputs' capture flops
# kept -0.029 ns at the slow corner.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Shared ties at the SRAMs, after the last repair
source $::env(DESIGN_DIR)/macro_ties.tcl

global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antenna diodes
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
