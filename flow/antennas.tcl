# Timing repair and antenna diodes on the global routes

# Timing repair on the global routes
# The flow's own repair at this step is left out (SKIP_INCREMENTAL_REPAIR)
# for its design repair, so its timing repair runs here with the flow's
# margins. Without it an SRAM read into mbist kept 0.076 ns of setup on the
# global routes, and the video inputs' capture flops -0.029 ns of hold at
# the slow corner after routing, whose paths from input ports the hold ECO
# leaves out.
estimate_parasitics -global_routing
repair_timing_helper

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
