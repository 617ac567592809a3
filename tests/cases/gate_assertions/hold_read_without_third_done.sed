# run: +test=workload
# assertion: a_hold_data_current
# The hold read register misses word 0, which the scan addresses while hold_addr is still 0
s/assign hold_read = third_done_q | (hold_addr != 5'd0);/assign hold_read = hold_addr != 5'd0;/
