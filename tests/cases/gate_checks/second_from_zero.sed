# The secondary peak starts from zero, so a third of negative sums reads one
# above its peak
# fails: a_second_below_peak in loop_filter_tb --bench tests/bench/loop_filter_tb.sv
s/^        remainder <= {3'd0, LOWEST};$/        remainder <= '0;/
