# Board, pads and variation, shared by the func and shift modes

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Board loads
set_load 8.0 [get_ports las_*]
set_load 10.0 [get_ports ring_out]

# Output pad limits
# The board loads lie above the output pads' Liberty limits (2.6 pF, 1.2 ns)
# but inside their delay tables, so the ports are held to the tables' range:
# 30 pF and 6.0 ns for the 30 mA pad, 15 pF and 5.5 ns for the 16 mA pad.
set_max_capacitance 30.0 [get_ports las_*]
set_max_transition 6.0 [get_ports las_*]
set_max_capacitance 15.0 [get_ports ring_out]
set_max_transition 5.5 [get_ports ring_out]

# Asynchronous inputs
# mir_zc, mir_lock and rst_n have no clock. Each reaches only a two-flop
# synchronizer, and in test mode rst_n also reaches every flop's reset
# through the bypass. The wire is kept within one period of the fastest
# clock of the mode; a hold check has no launching edge to count from.
set_max_delay -ignore_clock_latency $fastest_period -from [get_ports {mir_zc mir_lock rst_n}]
# Hold from the asynchronous inputs: no launching edge, as above
set_false_path -hold -from [get_ports {mir_zc mir_lock rst_n}]

# Crossings from vid_clk into clk_core
# The FIFO's Gray write pointer enters a two-flop synchronizer, and the FIFO
# words are read only once that pointer shows them written. Bounding the
# path to one core period keeps the pointer's bits within one read cycle of
# each other. The video-side reset clears the read side asynchronously.
set_max_delay -ignore_clock_latency $fastest_period -from [get_clocks vid_clk] -to [get_clocks clk_core]
# Hold between unrelated clocks: the synchronizer, not the edge, decides
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks clk_core]

# Crossings from clk_core into vid_clk
# The FIFO's Gray read pointer enters a two-flop synchronizer on the write
# side, bounded as the write pointer is. The core-side reset and the video
# soft reset, a control register of the core, clear video flops through the
# FIFO's shared reset and the video reset synchronizer.
set_max_delay -ignore_clock_latency $fastest_period -from [get_clocks clk_core] -to [get_clocks vid_clk]
# Hold between unrelated clocks: the synchronizer, not the edge, decides
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks vid_clk]

# Crossings from ring_clk into clk_core
# The ring's update toggle enters a two-flop synchronizer, and the control
# shadow is copied only after the synchronized toggle flips, when it has been
# stable for several ring cycles.
set_max_delay -ignore_clock_latency $fastest_period -from [get_clocks ring_clk] -to [get_clocks clk_core]
# Hold between unrelated clocks: the synchronizer, not the edge, decides
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# Crossings from clk_core into ring_clk
# The status toggle enters a two-flop synchronizer in the ring, and the
# status hold register is copied only after that toggle flips.
set_max_delay -ignore_clock_latency $fastest_period -from [get_clocks clk_core] -to [get_clocks ring_clk]
# Hold between unrelated clocks: the synchronizer, not the edge, decides
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
