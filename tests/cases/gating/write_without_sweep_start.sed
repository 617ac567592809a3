# gates: u_core.u_line_store.u_gate_write.*
# differs from reset: frame 1700
# differs from a common state: frame 1
# The writer's gate stays shut at a sweep start, where the reader hands over a slot
s/\.en(slot_event)/.en(fifo_valid)/
