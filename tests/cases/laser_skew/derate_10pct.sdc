# Twice the on-chip variation of the constraints. The same-edge comparison
# cancels a derate on both paths, so only a window taken early against late
# grows with it.
set_timing_derate -early 0.90 -cell_delay
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -early 0.90 -net_delay
set_timing_derate -late 1.10 -net_delay
