# An ambiguous third is accepted as well
# fails: a_ambiguous_not_accepted in loop_filter_tb --bench tests/bench/loop_filter_tb.sv
s/^      third_accept\[third\] <= accept \&\& !ambiguous_flag \&\& !expect_outside;$/      third_accept[third] <= accept \&\& !expect_outside;/
