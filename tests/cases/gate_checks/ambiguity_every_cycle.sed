# AMBIGUITY reaches the loop filter at every edge instead of at sweep starts,
# so a write between thirds acts on the same pair
# fails: FAIL in loop_filter_tb --bench tests/bench/loop_filter_tb.sv
s/^        ratio_code <= ambiguity;$//
s/^      if (sweep_start) begin$/      ratio_code <= ambiguity;\n      if (sweep_start) begin/
