// Placeholder driver of a scan chain's output, replaced by the chain's last flop at stitching

module scan_tie (
  output logic out
);

  (* keep *)
  sg13g2_tielo u_cell (
    .L_LO(out)
  );

endmodule
