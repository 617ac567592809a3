// Reset synchronizer with the test-mode bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Both flops sit on a scan chain, so in test mode the reset goes around them.
  // The bypass is a kept cell, because synthesis would otherwise merge it into
  // an AND with rst_n_in and let the raw reset reach the domain's flops.
  reset_mux u_bypass (
    .sync_rst_n(stage2),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

endmodule
