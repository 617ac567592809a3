// Scan law pipeline
//
// The phase of every sample slot enters with the window flags of its sample,
// and leaves six cycles later, in time for the third sample slot after it, as
// the clamped Q8 position with the flags beside it. Samples come every second cycle, so
// the square and the gain product share one multiplier, square first. GAIN
// and CORR_NL are delayed on their way to the stage that multiplies them, so
// that every operand belongs to the slot the phase was taken at.
module scan_law (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] phase,
  input  logic [27:0] corr_phase,
  input  logic [15:0] phase_offset,
  input  logic [15:0] gain,
  input  logic [15:0] corr_nl,
  input  logic        slot_clk,
  input  logic        between_slots_clk,
  input  logic        coming_slot,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_forward,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_forward,
  output logic [17:0] position
);

  localparam int STAGES = 6;
  localparam logic signed [19:0] CENTRE = 20'sd108416;
  localparam logic signed [19:0] RIGHT_EDGE = 20'sd216832;

  // Flags and late operands
  logic [3:0]  flags [STAGES];
  logic [15:0] gain_delay [4];
  logic [15:0] nl_delay [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        flags[stage] <= 4'd0;
      end
      for (int stage = 0; stage < 4; stage++) begin
        gain_delay[stage] <= 16'd0;
      end
      for (int stage = 0; stage < 5; stage++) begin
        nl_delay[stage] <= 16'd0;
      end
    end else begin
      flags[0] <= {in_valid, in_first, in_last, in_forward};
      for (int stage = 1; stage < STAGES; stage++) begin
        flags[stage] <= flags[stage - 1];
      end
      gain_delay[0] <= gain;
      for (int stage = 1; stage < 4; stage++) begin
        gain_delay[stage] <= gain_delay[stage - 1];
      end
      nl_delay[0] <= corr_nl;
      for (int stage = 1; stage < 5; stage++) begin
        nl_delay[stage] <= nl_delay[stage - 1];
      end
    end
  end

  assign out_valid = flags[STAGES - 1][3];
  assign out_first = flags[STAGES - 1][2];
  assign out_last = flags[STAGES - 1][1];
  assign out_forward = flags[STAGES - 1][0];

  // Stage 1: displayed phase
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] theta;
  // verilator lint_on UNUSEDSIGNAL
  logic [17:0] theta_top;

  always_comb begin
    theta = phase + {{4{corr_phase[27]}}, corr_phase} + {{4{phase_offset[15]}}, phase_offset, 12'd0};
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_top <= 18'd0;
    end else if (coming_slot) begin
      theta_top <= theta[31:14];
    end
  end

  // Stage 2: quarter-wave fold and table
  logic [16:0] folded;
  logic [14:0] table_sine;
  logic [7:0]  table_slope;
  logic [14:0] sine;
  logic [7:0]  slope;
  logic [7:0]  fine;
  logic        negative_2;

  always_comb begin
    if (theta_top[16]) begin
      folded = 17'h10000 - {1'b0, theta_top[15:0]};
    end else begin
      folded = {1'b0, theta_top[15:0]};
    end
  end

  sine_table u_sine_table (
    .index(folded[16:8]),
    .sine (table_sine),
    .slope(table_slope)
  );

  // The gate between slots is closed in reset, where coming_slot is set, so a
  // simulation whose reset is low from time 0 leaves this stage and stage 6
  // unknown until the second edge after reset. No sample is valid by then.
  always_ff @(posedge between_slots_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= 15'd0;
      slope <= 8'd0;
      fine <= 8'd0;
      negative_2 <= 1'b0;
    end else if (!coming_slot) begin
      sine <= table_sine;
      slope <= table_slope;
      fine <= folded[7:0];
      negative_2 <= theta_top[17];
    end
  end

  // Stage 3: interpolated magnitude, held for two cycles
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] step_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [14:0] magnitude;
  logic        negative_3;

  assign step_product = slope * fine;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= 15'd0;
      negative_3 <= 1'b0;
    end else if (coming_slot) begin
      magnitude <= sine + {7'd0, step_product[15:8]};
      negative_3 <= negative_2;
    end
  end

  // Stages 4 and 5: square, then gain product, on one multiplier
  //
  // We keep bits 30:14 of each product and whether bits 13:0 were nonzero,
  // which is all that the square's top and the gain term's floor need. These
  // registers load on both phases, so they stay on the free clock.
  logic [15:0] multiplier_operand;
  logic [30:0] shared_product;
  logic [16:0] product_top;
  logic        product_sticky;
  logic        negative_4;

  always_comb begin
    if (coming_slot) begin
      multiplier_operand = gain_delay[3];
    end else begin
      multiplier_operand = {1'b0, magnitude};
    end
    shared_product = magnitude * multiplier_operand;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_top <= 17'd0;
      product_sticky <= 1'b0;
    end else begin
      product_top <= shared_product[30:14];
      product_sticky <= shared_product[13:0] != 14'd0;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      negative_4 <= 1'b0;
    end else if (coming_slot) begin
      negative_4 <= negative_3;
    end
  end

  // Stage 5: quadratic term t from the square
  logic signed [15:0] quadratic;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      quadratic <= 16'sd0;
    end else if (coming_slot) begin
      quadratic <= {~product_top[15], ~product_top[15], product_top[14:1]};
    end
  end

  // Stage 6: gain term and nonlinearity product
  logic [17:0] gain_rounded;
  logic signed [17:0] gain_term;
  logic signed [15:0] nl_factor;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] nl_full;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [16:0] nl_term;

  always_comb begin
    gain_rounded = {1'b0, product_top} + {17'd0, product_sticky};
    nl_factor = nl_delay[4];
    nl_full = quadratic * nl_factor;
  end

  always_ff @(posedge between_slots_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_term <= 18'sd0;
      nl_term <= 17'sd0;
    end else if (!coming_slot) begin
      if (negative_4) begin
        gain_term <= -gain_rounded;
      end else begin
        gain_term <= {1'b0, product_top};
      end
      nl_term <= nl_full[31:15];
    end
  end

  // Position sum and clamp, registered by the strobe
  logic signed [19:0] gain_wide;
  logic signed [19:0] nl_wide;
  logic signed [19:0] sum;

  always_comb begin
    gain_wide = {{2{gain_term[17]}}, gain_term};
    nl_wide = {{3{nl_term[16]}}, nl_term};
    if (out_forward) begin
      sum = CENTRE + gain_wide + nl_wide;
    end else begin
      sum = CENTRE + gain_wide - nl_wide;
    end
    if (sum < 20'sd0) begin
      position = 18'd0;
    end else if (sum > RIGHT_EDGE) begin
      position = RIGHT_EDGE[17:0];
    end else begin
      position = sum[17:0];
    end
  end

endmodule
