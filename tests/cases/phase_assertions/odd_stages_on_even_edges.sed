# expect: a_odd_stages_phase
# The odd stages' gate also opens in cycle 2 of every sample. Each stage
# still loads only in its own cycle, so only the assertion sees it.
s/assign odd_enable = tap_strobe | in_flight\[3\]/assign odd_enable = tap_strobe | in_flight[2] | in_flight[3]/
