# INC_MIN back at 16,708.4 Hz, inside the mirror band, so a mirror at 16,700.0 Hz never locks
# fails: FAIL in position_lock_tb --bench tests/bench/position_lock_tb.sv
s/^  localparam logic signed \[21:0\] INC_MIN = 22'sh091C00;$/  localparam logic signed [21:0] INC_MIN = 22'sh092000;/
