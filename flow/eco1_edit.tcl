# ECO 1, first stage: the pin moves on 1.0's routed database, and the
# edited netlist for the equivalence proof that must pass before routing
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DESIGN_DIR)/eco1_common.tcl

set routed $::env(ROUTED_RESULTS)
set corners {slow typ fast}
eco1_read_design $routed $corners
file mkdir $::env(RESULTS_DIR)
file copy -force $routed/6_final.spef $::env(RESULTS_DIR)/6_0_before.spef
eco1_read_parasitics $::env(RESULTS_DIR)/6_0_before.spef $corners

set block [ord::get_db_block]
eco1_report "1.0 as routed" $block $corners 8
report_checks -through [get_nets _02700_] -to [get_pins {u_core.u_position_gen.offset_copy*/D}] \
  -corner slow -path_delay max -format full_clock_expanded -digits 3

# The moves, the edited netlist, and the fanout of both trees after them
set touched [eco1_apply_moves $block]
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_0_edit.v
set over 0
foreach name [concat [eco1_tree_nets $block _02700_] [eco1_tree_nets $block _02832_]] {
  set loads [eco1_loads [$block findNet $name]]
  if {$loads > 8} {
    puts "ECO 1: $name has $loads loads after the moves"
    incr over
  }
}
if {$over > 0} { exit 1 }
puts "ECO 1: every net of both trees has 8 loads or fewer"
