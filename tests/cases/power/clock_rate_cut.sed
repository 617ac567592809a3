# A clock pin's rate without its duty, on the las_clk toggle flop, which no
# gate ever stops
s/^\(set "::so::activity(u_core\.u_laser_out\.las_clk_q\\\$_SDFF_PP0_\.CLK)" {[0-9.e+-]*\) [0-9.e+-]*}$/\1}/
