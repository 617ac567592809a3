# Functional mode

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]

# Laser clock, forwarded from the toggle flop among the laser pad flops
create_generated_clock -name las_clk -source [get_ports clk_core] -divide_by 2 [get_ports las_clk]

# Before the tree the clocks are ideal, and las_clk would leave its pin with
# no delay while the data cross a flop and a pad. Until then it takes 4.5 ns,
# a pad flop and a 30 mA pad into 8 pF at the slow corner, as its source
# latency. Once the tree is built, the latency is traced through the toggle
# flop and its pad.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency -source [get_clocks las_clk]
} else {
  set_clock_latency -source 4.5 [get_clocks las_clk]
}

# Video and ring clocks, asynchronous to clk_core and to each other
create_clock -name vid_clk -period 25.0 [get_ports vid_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Clock-path slew
# The limit binds at the slow corner, where the tree is built, and keeps the
# registers' clock pins within 150 ps at the typical corner. The timer holds
# it on ideal clocks only, so the propagated tree is measured by
# scripts/check_clock_slew, and the flow sizes the tree against it.
set clock_path_slew 0.165
set_max_transition $clock_path_slew -clock_path [all_clocks]

set fastest_period 8.333
source [file join [file dirname [info script]] common.sdc]

# Mode pins
# test_mode low: functional laser outputs and synchronized resets
set_case_analysis 0 [get_ports test_mode]
# scan_en low: functional capture, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Video input, double data rate at the pins
set video_inputs [get_ports {vid_data[*] vid_de vid_hsync vid_vsync}]
set_input_delay -clock vid_clk -max 6.0 $video_inputs
set_input_delay -clock vid_clk -min 1.0 $video_inputs
set_input_delay -clock vid_clk -clock_fall -max 6.0 -add_delay $video_inputs
set_input_delay -clock vid_clk -clock_fall -min 1.0 -add_delay $video_inputs

# Laser output, at the pins against las_clk
set laser_outputs [get_ports {las_data[*] las_valid}]
set_output_delay -clock las_clk -max 7.5 $laser_outputs
set_output_delay -clock las_clk -min -1.5 $laser_outputs
# The pad flops load only on the clk_core edges where las_clk falls, so data
# are launched half a laser period before the rising edge that samples them.
# Setup already takes that pair of edges. The default hold check pairs the
# sampling edge with a launch on the same clk_core edge, which never happens,
# so hold is moved to the next launch. The assertion a_data_on_falling_edge
# in laser_out holds the pad flops to those edges.
set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to $laser_outputs

# Register ring
set_input_delay -clock ring_clk -max 45.0 [get_ports {ring_in ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in ring_load}]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# Scan inputs
# scan_en is 0 in this mode, so no scan data input is captured, but the
# kit's scan flops put no condition on that arc and the timer takes the
# tester's scan-in from vid_data into the clk_core chains, through their
# delay cells added when the chains are stitched, as a crossing. These paths
# are timed in shift mode; here they keep a bound of two core periods in
# place of the crossing's one, which their delay cell would exceed. Before
# stitching the cells do not exist and nothing is set.
set scan_in_delays [get_pins -quiet scan_in_delay_*/X]
if {[llength $scan_in_delays] > 0} {
  set_max_delay 16.666 -ignore_clock_latency -from [get_ports {vid_data[*]}] -through $scan_in_delays
}
