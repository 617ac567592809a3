# Sign-off mutant 92: coming_slot stuck at 1 as the load condition of
# negative_4, whose clock is already the slot gate's, enabled by coming_slot
/negative_4 <= 1'b0;/{n;s/end else if (coming_slot) begin/end else if (1'b1) begin/}
