# Setup slack of every register and port end at the slow corner on one
# stage's database, with the parasitics that the flow's repair used there
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -$::env(STAGE_PARASITICS)

set table [open $::env(STAGE_SLACK_TABLE) w]
puts $table "endpoint\tslack_ns\tstartpoint"
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $::env(STAGE_SLACK_MAX)] {
  puts $table [format "%s\t%.4f\t%s" [get_full_name [get_property $end endpoint]] \
    [get_property $end slack] [get_full_name [get_property $end startpoint]]]
}
close $table
