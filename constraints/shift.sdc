# Scan shift mode, every domain shifted from its own clock pin at 25 MHz

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name vid_clk -period 40.0 [get_ports vid_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Laser clock, forwarded
# Defined on its port as in functional mode, so that the port keeps its
# clock. While shifting, the toggle flop is a chain member and nothing is
# timed against las_clk.
create_generated_clock -name las_clk -source [get_ports clk_core] -divide_by 2 [get_ports las_clk]

# Clock-path slew
# The limit binds at the slow corner, where the tree is built, and keeps the
# registers' clock pins within 150 ps at the typical corner. The timer holds
# it on ideal clocks only, so the propagated tree is measured by
# scripts/check_clock_slew, and the flow sizes the tree against it.
set clock_path_slew 0.165
set_max_transition $clock_path_slew -clock_path [all_clocks]

set fastest_period 40.0
source [file join [file dirname [info script]] common.sdc]

# Mode pins
# test_mode high: scan outputs on las_data[11:0], rst_n straight to every flop
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every flop shifts, clock gates open
set_case_analysis 1 [get_ports scan_en]

# Scan inputs, chain i on vid_data[i]
# Chain 0 is the vid_clk domain, chain 1 the ring_clk domain and chains 2 to
# 11 the clk_core domain.
set_input_delay -clock vid_clk -max 10.0 [get_ports {vid_data[0]}]
set_input_delay -clock vid_clk -min 2.0 [get_ports {vid_data[0]}]
set_input_delay -clock ring_clk -max 10.0 [get_ports {vid_data[1]}]
set_input_delay -clock ring_clk -min 2.0 [get_ports {vid_data[1]}]
set core_scan_inputs [get_ports {vid_data[2] vid_data[3] vid_data[4] vid_data[5] vid_data[6] vid_data[7] vid_data[8] vid_data[9] vid_data[10] vid_data[11]}]
set_input_delay -clock clk_core -max 10.0 $core_scan_inputs
set_input_delay -clock clk_core -min 2.0 $core_scan_inputs

# Scan outputs, chain i on las_data[i]
set_output_delay -clock vid_clk -max 10.0 [get_ports {las_data[0]}]
set_output_delay -clock vid_clk -min 0.0 [get_ports {las_data[0]}]
set_output_delay -clock ring_clk -max 10.0 [get_ports {las_data[1]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {las_data[1]}]
set core_scan_outputs [get_ports {las_data[2] las_data[3] las_data[4] las_data[5] las_data[6] las_data[7] las_data[8] las_data[9] las_data[10] las_data[11]}]
set_output_delay -clock clk_core -max 10.0 $core_scan_outputs
set_output_delay -clock clk_core -min 0.0 $core_scan_outputs

# Other inputs, held by the tester against their own clocks
set_input_delay -clock vid_clk -max 10.0 [get_ports {vid_de vid_hsync vid_vsync}]
set_input_delay -clock vid_clk -min 2.0 [get_ports {vid_de vid_hsync vid_vsync}]
set_input_delay -clock ring_clk -max 10.0 [get_ports {ring_in ring_load}]
set_input_delay -clock ring_clk -min 2.0 [get_ports {ring_in ring_load}]

# Other outputs, strobed by the tester on clk_core or ring_clk
set core_outputs [get_ports {las_data[12] las_data[13] las_data[14] las_data[15] las_data[16] las_data[17] las_data[18] las_data[19] las_data[20] las_data[21] las_data[22] las_data[23] las_valid}]
set_output_delay -clock clk_core -max 10.0 $core_outputs
set_output_delay -clock clk_core -min 0.0 $core_outputs
set_output_delay -clock ring_clk -max 10.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
