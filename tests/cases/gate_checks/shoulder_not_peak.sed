# A sum equal to its left neighbour no longer counts as rising, so the second
# sum of a plateau beside the peak is missed as a secondary peak
# fails: FAIL in loop_filter_tb --bench tests/bench/loop_filter_tb.sv
s/rising <= step == 5'd1 || sample >= previous;/rising <= step == 5'd1 || sample > previous;/
