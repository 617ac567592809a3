# Read after the constraints: the OCV derates set back to 1, as a model
# written from the corner's plain delays would have them
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
