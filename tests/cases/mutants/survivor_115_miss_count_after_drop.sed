# Sign-off mutant 115 of release 2.3b: the drop of the anchor leaves miss_count
# at 2 instead of 0. With the anchor dropped, every later measured pair sets
# miss_count to 0 whatever it held (an accept, an ambiguous third 1 or
# !anchor_known), so the value is never used
/end else if (miss_count == MISS_LIMIT - 2'd1) begin/{n;n;n;n;s/miss_count <= '0;/miss_count <= 2'd2;/}
