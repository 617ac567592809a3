# Every clock gate passes no clock to the timer, though its branch is built
set_disable_timing -from CLK -to GCLK [get_cells -filter "ref_name==sg13g2_slgcp_1" *]
