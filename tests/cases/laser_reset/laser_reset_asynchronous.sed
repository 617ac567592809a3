# The laser group's reset asserts with rst_n again, through a synchronizer with an asynchronous clear
s/^  reset_sync_clocked u_reset_laser (/  reset_sync u_reset_laser (/
