# The March gate opens only while a test runs, so no request is ever seen
# fails: a_refusal_kept in fortepiano_tb +test=mbist
# fails: FAIL in mbist_requests_tb --bench tests/bench/mbist_requests_tb.sv
s/assign march_enable = running | start_change;/assign march_enable = running;/
