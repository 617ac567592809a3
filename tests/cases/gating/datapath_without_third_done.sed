# The loop filter's gate stays closed in the cycle that third_done leaves IDLE
s/assign datapath_enable = state != IDLE || third_done;/assign datapath_enable = state != IDLE;/
