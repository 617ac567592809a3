# ring_out renamed, so the model misses a bonded signal
s/pin("ring_out")/pin("ring_output")/
