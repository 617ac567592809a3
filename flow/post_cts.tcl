# Timing repair behind the clock tree

# The constraints are read again with the tree in place, so that clocks are
# propagated and the laser clock takes its latency through the toggle flop
# and its pad instead of the estimate used before the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement
estimate_parasitics -placement

source $::env(DESIGN_DIR)/corner_slack.tcl
report_corner_slack "clock tree, after repair"
