# expect: a_half_current
# The half-width gate opens only in reset, so half keeps its reset value
# after the first edge event changes inc
s/inc_loaded <= edge_event;/inc_loaded <= 1'b0;/
