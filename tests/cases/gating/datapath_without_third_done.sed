# gates: u_core.u_loop_filter.u_gate_datapath.*
# differs from reset: frame 6
# differs from a common state: frame 1
# The loop filter's gate stays closed in the cycle that third_done leaves IDLE
s/assign datapath_enable = state != IDLE || third_done || pair_start;/assign datapath_enable = state != IDLE || pair_start;/
