// Four-tap Catmull-Rom resampler for the three colours of a sample.
// The weights are built from the fraction in cycles 2 to 4 while the two tap pairs arrive
// from the line store in cycles 3 and 4. Each of the twelve products takes the high nibble
// of its pixel in cycle 5 and the low nibble in cycle 6, then the products are summed in
// cycle 7 and rounded and clipped into the output register in cycle 8. Stages that load at
// the end of odd cycles and those that load at the end of even cycles have a clock gate each.

module resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Tap stream from the line store
  input  logic        tap_strobe,
  input  logic [7:0]  tap_frac,
  input  logic        tap_dir,
  input  logic        tap_first,
  input  logic        tap_last,
  input  logic        tap_lock,
  input  logic        tap_blank,
  input  logic [23:0] tap_lo,
  input  logic [23:0] tap_hi,

  // Output sample, cycle 8
  output logic        smp_valid,
  output logic [23:0] smp_rgb,
  output logic        smp_dir,
  output logic        smp_first,
  output logic        smp_last,
  output logic        smp_lock,
  output logic        smp_blank
);

  // Sample in flight, cycles 2 to 8, on the free-running clock
  logic [7:2] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 6'd0;
      smp_valid <= 1'b0;
    end else begin
      in_flight <= {in_flight[6:2], tap_strobe};
      smp_valid <= in_flight[7];
    end
  end

  // Stage clocks
  // Samples come every second cycle, so the stages that load at the end of cycles 1, 3, 5
  // and 7 of a sample never share an edge with those that load at the end of cycles 2, 4
  // and 6. Each stage loads only at the end of its own cycle, and each gate's enable is the
  // OR of its stages' cycles.
  logic odd_enable;
  logic even_enable;
  logic odd_stage_clk;
  logic even_stage_clk;

  assign odd_enable = tap_strobe | in_flight[3] | in_flight[5] | in_flight[7];
  assign even_enable = in_flight[2] | in_flight[4] | in_flight[6];

  clock_gate u_gate_odd_stages (
    .clk(clk),
    .en(odd_enable),
    .scan_en(scan_en),
    .gclk(odd_stage_clk)
  );

  clock_gate u_gate_even_stages (
    .clk(clk),
    .en(even_enable),
    .scan_en(scan_en),
    .gclk(even_stage_clk)
  );

  // Sample flags
  logic [4:0] flags_cycle2;
  logic [4:0] flags_cycle3;
  logic [4:0] flags_cycle4;
  logic [4:0] flags_cycle5;
  logic [4:0] flags_cycle6;
  logic [4:0] flags_cycle7;

  always_ff @(posedge odd_stage_clk) begin
    if (tap_strobe)
      flags_cycle2 <= {tap_dir, tap_first, tap_last, tap_lock, tap_blank};
    if (in_flight[3])
      flags_cycle4 <= flags_cycle3;
    if (in_flight[5])
      flags_cycle6 <= flags_cycle5;
    if (in_flight[7])
      {smp_dir, smp_first, smp_last, smp_lock, smp_blank} <= flags_cycle7;
  end

  always_ff @(posedge even_stage_clk) begin
    if (in_flight[2])
      flags_cycle3 <= flags_cycle2;
    if (in_flight[4])
      flags_cycle5 <= flags_cycle4;
    if (in_flight[6])
      flags_cycle7 <= flags_cycle6;
  end

  // Weights, Q12
  // W0 and W3 are never positive and W1 and W2 never negative for an 8-bit fraction, so
  // the products take W1, W2 and the magnitudes of W0 and W3, each at its own width.
  logic [7:0]  t_cycle2;
  logic [15:0] t_squared_cycle2;
  logic [7:0]  t_cycle3;
  logic [15:0] t_squared_cycle3;
  logic [15:0] t_cubed_cycle3;

  always_ff @(posedge odd_stage_clk) begin
    if (tap_strobe) begin
      t_cycle2 <= tap_frac;
      t_squared_cycle2 <= 16'(tap_frac * tap_frac);
    end
  end

  always_ff @(posedge even_stage_clk) begin
    if (in_flight[2]) begin
      t_cycle3 <= t_cycle2;
      t_squared_cycle3 <= t_squared_cycle2;
      t_cubed_cycle3 <= 16'((24'(t_squared_cycle2) * 24'(t_cycle2)) >> 8);
    end
  end

  logic signed [19:0] t1_term;
  logic signed [19:0] t2_term;
  logic signed [19:0] t3_term;
  logic signed [19:0] w0_full;
  logic signed [19:0] w1_full;
  logic signed [19:0] w2_full;
  logic signed [19:0] w3_full;

  assign t1_term = 20'(t_cycle3) <<< 8;
  assign t2_term = 20'(t_squared_cycle3);
  assign t3_term = 20'(t_cubed_cycle3);
  assign w0_full = (-t3_term + 20'sd2 * t2_term - t1_term) >>> 5;
  assign w1_full = (20'sd3 * t3_term - 20'sd5 * t2_term + 20'sd131072) >>> 5;
  assign w2_full = (-20'sd3 * t3_term + 20'sd4 * t2_term + t1_term) >>> 5;
  assign w3_full = (t3_term - t2_term) >>> 5;

  logic [8:0]  w0_magnitude;
  logic [12:0] w1;
  logic [11:0] w2;
  logic [8:0]  w3_magnitude;

  always_ff @(posedge odd_stage_clk) begin
    if (in_flight[3]) begin
      w0_magnitude <= 9'(-w0_full);
      w1 <= 13'(w1_full);
      w2 <= 12'(w2_full);
      w3_magnitude <= 9'(-w3_full);
    end
  end

  // Weights for the second product stage
  logic [8:0]  w0_magnitude_cycle5;
  logic [12:0] w1_cycle5;
  logic [11:0] w2_cycle5;
  logic [8:0]  w3_magnitude_cycle5;

  always_ff @(posedge even_stage_clk) begin
    if (in_flight[4]) begin
      w0_magnitude_cycle5 <= w0_magnitude;
      w1_cycle5 <= w1;
      w2_cycle5 <= w2;
      w3_magnitude_cycle5 <= w3_magnitude;
    end
  end

  // First tap pair, held while the second is at the input
  logic [23:0] pair_lo;
  logic [23:0] pair_hi;

  always_ff @(posedge odd_stage_clk) begin
    if (in_flight[3]) begin
      pair_lo <= tap_lo;
      pair_hi <= tap_hi;
    end
  end

  // Colour c of every tap takes bits 8c+7 to 8c
  for (genvar c = 0; c < 3; c++) begin : g_colour
    logic [7:0] p0;
    logic [7:0] p1;
    logic [7:0] p2;
    logic [7:0] p3;

    assign p0 = pair_lo[8 * c +: 8];
    assign p1 = pair_hi[8 * c +: 8];
    assign p2 = tap_lo[8 * c +: 8];
    assign p3 = tap_hi[8 * c +: 8];

    // Products, first stage: the high nibble of each pixel
    logic [12:0] p0_high;
    logic [16:0] p1_high;
    logic [15:0] p2_high;
    logic [12:0] p3_high;
    logic [3:0]  p0_low;
    logic [3:0]  p1_low;
    logic [3:0]  p2_low;
    logic [3:0]  p3_low;

    always_ff @(posedge even_stage_clk) begin
      if (in_flight[4]) begin
        p0_high <= 13'(w0_magnitude * p0[7:4]);
        p1_high <= 17'(w1 * p1[7:4]);
        p2_high <= 16'(w2 * p2[7:4]);
        p3_high <= 13'(w3_magnitude * p3[7:4]);
        p0_low <= p0[3:0];
        p1_low <= p1[3:0];
        p2_low <= p2[3:0];
        p3_low <= p3[3:0];
      end
    end

    // Products, second stage: the low nibble added in
    logic [16:0] product0;
    logic [20:0] product1;
    logic [19:0] product2;
    logic [16:0] product3;

    always_ff @(posedge odd_stage_clk) begin
      if (in_flight[5]) begin
        product0 <= (17'(p0_high) << 4) + 17'(w0_magnitude_cycle5 * p0_low);
        product1 <= (21'(p1_high) << 4) + 21'(w1_cycle5 * p1_low);
        product2 <= (20'(p2_high) << 4) + 20'(w2_cycle5 * p2_low);
        product3 <= (17'(p3_high) << 4) + 17'(w3_magnitude_cycle5 * p3_low);
      end
    end

    // Four-product sum, from -130,560 to 1,175,040
    logic signed [21:0] sum;

    always_ff @(posedge even_stage_clk) begin
      if (in_flight[6])
        sum <= $signed(22'(product1)) + $signed(22'(product2)) - $signed(22'(product0)) - $signed(22'(product3));
    end

    // Round and clip
    logic signed [21:0] rounded;
    logic [7:0]         clipped;

    assign rounded = (sum + 22'sd2048) >>> 12;

    always_ff @(posedge odd_stage_clk) begin
      if (in_flight[7]) begin
        if (rounded < 0)
          clipped <= 8'd0;
        else if (rounded > 255)
          clipped <= 8'd255;
        else
          clipped <= rounded[7:0];
      end
    end

    assign smp_rgb[8 * c +: 8] = clipped;
  end

  // Checks
  logic in_reset;

  assign in_reset = ~rst_n;

  // Strobes keep to one parity, so the odd stages' clock pulses an even number of cycles
  // after a strobe and the even stages' clock an odd number of cycles after one.
  a_odd_stages_phase: assert property (@(posedge clk) disable iff (in_reset) odd_enable |-> !($past(tap_strobe, 1) || $past(tap_strobe, 3) || $past(tap_strobe, 5)));
  a_even_stages_phase: assert property (@(posedge clk) disable iff (in_reset) even_enable |-> !(tap_strobe || $past(tap_strobe, 2) || $past(tap_strobe, 4) || $past(tap_strobe, 6)));

  a_weight_range: assert property (@(posedge clk) disable iff (in_reset) in_flight[3] |-> (w0_full > -20'sd512 && w0_full <= 0 && w1_full >= 0 && w1_full < 20'sd8192 && w2_full >= 0 && w2_full < 20'sd4096 && w3_full > -20'sd512 && w3_full <= 0));

endmodule
