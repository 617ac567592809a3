# expect: a_slot_phase
# The slot gate is held open. Its registers still load only on sample slots,
# so only the assertion sees it.
s/assign slot_enable = coming_slot;/assign slot_enable = 1'b1;/
