# The scan input of one flop of chain 1 (ring_clk) is left unknown, which
# breaks the chain there
/\\u_core\.u_reg_ring\.ring\[20\]\$_[A-Z0-9_]* /,/;/s/\.SCD([^)]*)/.SCD(1'bx)/
