// Reset synchronizer that asserts and releases on clock edges, with the test-mode bypass

module reset_sync_clocked (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // No asynchronous clear here: the output feeds a synchronous reset, so it
  // must change only on clk edges, and the first stage takes rst_n_in as data.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  reset_mux u_bypass (
    .sync_rst_n(stage2),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

endmodule
