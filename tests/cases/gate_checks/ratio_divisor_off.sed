# The ratio division divides by half the peak
# fails: a_ratio_remainder in loop_filter_tb --bench tests/bench/loop_filter_tb.sv
s/^        divisor <= {3'd0, peak};$/        divisor <= {4'd0, peak[31:1]};/
