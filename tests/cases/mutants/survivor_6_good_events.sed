# Sign-off mutant 6 of the derivative's run int21: the lock condition
# 'edge_event && good_events == 2'd3' stuck at 0 in the logic of good_events
# alone, so good_events counts on past 3 while locked is set as before. Once
# locked is set only a lock fall clears it, and that clears good_events too.
/else if (edge_event \&\& good_events == 2'd3) begin/{n;s/^\( *\)locked <= 1'b1;$/&\n\1good_events <= good_events + 2'd1;/}
