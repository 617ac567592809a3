# run: +test=workload
# assertion: a_input_phase
# The correlator's input fields load on every edge of the free clock
s/always_ff @(posedge input_clk or negedge rst_n)/always_ff @(posedge clk or negedge rst_n)/
s/end else if (smp_valid) begin/end else begin/
