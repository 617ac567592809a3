// Test-mode bypass of a reset synchronizer, kept as one cell

module reset_mux (
  input  logic sync_rst_n,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0(sync_rst_n),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
