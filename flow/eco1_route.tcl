# ECO 1, second stage: the same pin moves on 1.0's routed database, once
# the edited netlist is proved equal to the patched RTL, and only the
# touched nets routed again on Metal2 to Metal5
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DESIGN_DIR)/eco1_common.tcl

set routed $::env(ROUTED_RESULTS)
set results $::env(RESULTS_DIR)
set corners {slow typ fast}
eco1_read_design $routed $corners
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Moves inside an incremental global route, so that only the nets whose
# pins changed get new guides. Their old wires are taken out.
set block [ord::get_db_block]
global_route -start_incremental
set touched [eco1_apply_moves $block]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/8_eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/8_eco1_antennas.log

# Extraction of the changed layout, and the enable's timing at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
eco1_read_parasitics $results/6_final.spef $corners
set over [eco1_report "after ECO 1" $block $corners 8]
report_checks -through [get_nets _02703_] -to [get_pins {u_core.u_position_gen.offset_copy*/D}] \
  -corner slow -path_delay max -format full_clock_expanded -digits 3
if {$over > 0} { exit 1 }

# Database, DEF without routing obstructions, and the netlist
write_db $results/6_final.odb
file copy -force $routed/6_final.sdc $results/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v
