# The March gate opens on a rising request only, so start_previous stays 1 after a refusal
# fails: a_start_followed in fortepiano_tb +test=mbist
# fails: FAIL in mbist_requests_tb --bench tests/bench/mbist_requests_tb.sv
s/assign start_change = mbist_start != start_previous;/assign start_change = mbist_start \& ~start_previous;/
