# Two flops of chain 1 (ring_clk) trade places in the netlist, so the chain
# still shifts but no longer in the order of the stitch report
s/\\u_core\.u_reg_ring\.ring\[10\]\(\$_[A-Z0-9_]*\) /\\scan_case_placeholder\1 /
s/\\u_core\.u_reg_ring\.ring\[20\]\(\$_[A-Z0-9_]*\) /\\u_core.u_reg_ring.ring[10]\1 /
s/\\scan_case_placeholder\(\$_[A-Z0-9_]*\) /\\u_core.u_reg_ring.ring[20]\1 /
