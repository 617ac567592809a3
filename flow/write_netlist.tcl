# Netlist of a saved stage, without the cells that carry no logic (fill, taps, bond pads)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
write_verilog -remove_cells [find_physical_only_masters] $::env(STAGE_NETLIST)
