# hold_addr is left at its last SCAN address on the way from DIVIDE into IDLE
# fails: a_idle_cleared in fortepiano_tb +test=thirds
/^            hold_addr <= '0;$/d
