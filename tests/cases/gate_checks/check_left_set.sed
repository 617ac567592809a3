# The read check pipeline skips its last load, so check stays set in IDLE
# fails: a_idle_at_rest in fortepiano_tb +test=mbist
s/^    end else if (running) begin$/    end else if (running \&\& state != LEAVE_IDLE) begin/
