// Laser output group: sample transport, pad flops and the las_clk toggle flop.
// A sample leaves the resampler in cycle 8, crosses to the east strip in cycle 9, waits
// beside the pad flops in cycle 10 and loads into them on edge 11, where las_clk falls.
// The group has a synchronous reset, so an edge in reset ends a high phase of las_clk
// one full clk_core period after it began and no runt pulse leaves the chip.

module laser_out (
  input  logic        clk,
  input  logic        rst_n,

  // Sample from the resampler, cycle 8
  input  logic        smp_valid,
  input  logic [23:0] smp_rgb,
  input  logic        smp_lock,
  input  logic        smp_blank,

  // Control and test
  input  logic        out_en,
  input  logic        test_mode,
  input  logic [11:0] scan_out,

  // Pins
  output logic        las_clk,
  output logic        las_valid,
  output logic [23:0] las_data,
  output logic        las_phase
);

  // Transport across the east column, cycle 9
  logic        shown;
  logic [23:0] transport_data_d;
  logic        transport_valid_q;
  logic [23:0] transport_data_q;

  assign shown = smp_valid & out_en & smp_lock & ~smp_blank;
  assign transport_data_d = shown ? smp_rgb : 24'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid_q <= 1'b0;
      transport_data_q <= 24'd0;
    end else begin
      transport_valid_q <= shown;
      transport_data_q <= transport_data_d;
    end
  end

  // Beside the pad flops, cycle 10
  logic        staged_valid_q;
  logic [23:0] staged_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid_q <= 1'b0;
      staged_data_q <= 24'd0;
    end else begin
      staged_valid_q <= transport_valid_q;
      staged_data_q <= transport_data_q;
    end
  end

  // Pad flops and the las_clk toggle flop, cycle 11
  // las_clk_q is 1 before every edge where las_clk falls, and only those edges load data.
  logic        las_clk_q;
  logic        las_valid_q;
  logic [23:0] las_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      las_clk_q <= 1'b0;
    end else begin
      las_clk_q <= ~las_clk_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      las_valid_q <= 1'b0;
      las_data_q <= 24'd0;
    end else if (las_clk_q) begin
      las_valid_q <= staged_valid_q;
      las_data_q <= staged_data_q;
    end
  end

  // Pins, with the scan outputs on las_data[11:0] in test mode
  assign las_clk = las_clk_q;
  assign las_phase = las_clk_q;
  assign las_valid = las_valid_q;
  assign las_data[23:12] = las_data_q[23:12];
  assign las_data[11:0] = test_mode ? scan_out : las_data_q[11:0];

  // Checks
  // The laser pins' hold exception relies on the pad flops changing only on edges where
  // las_clk falls, or on edges in reset.
  a_data_on_falling_edge: assert property (@(posedge clk) (!las_clk_q && rst_n) |=> $stable({las_data_q, las_valid_q}));

  // A sample in cycle 8 is loaded on edge 11, which is an edge where las_clk falls.
  a_sample_phase: assert property (@(posedge clk) ($past(smp_valid, 2) && $past(rst_n, 2) && $past(rst_n) && rst_n) |-> las_clk_q);
  a_sample_at_pad: assert property (@(posedge clk) ($past(smp_valid, 3) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n)) |-> (las_valid_q == $past(shown, 3) && las_data_q == $past(transport_data_d, 3)));

  // Every high phase of las_clk lasts one clk_core period.
  a_no_runt: assert property (@(posedge clk) las_clk_q |=> !las_clk_q);

endmodule
