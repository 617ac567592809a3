# Timing of the placed design at the slow corner, on placement parasitics
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set failing [sta::endpoint_violation_count max]
puts $report [format "worst setup slack   %8.3f ns" $worst]
puts $report [format "total negative      %8.3f ns" $total]
puts $report [format "violating endpoints %8d" $failing]
puts $report ""
close $report

# Five worst ends of each group, then the worst path into clk_core in full
report_checks -path_delay max -group_path_count 5 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -to [get_clocks clk_core] -fields {slew cap fanout} -digits 3 \
  >> $::env(TIMING_REPORT)
