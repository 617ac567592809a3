# gates: u_core.u_resampler.u_gate_even_stages.*
# differs from reset: frame 16
# differs from a common state: frame 1
# The even stages' gate loses in_flight[4], so the cycle-5 weights and the
# first product stage (p*_high, p*_low) never load
s/assign even_enable = in_flight\[2\] | in_flight\[4\] | in_flight\[6\];/assign even_enable = in_flight[2] | in_flight[6];/
