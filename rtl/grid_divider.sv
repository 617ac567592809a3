// Grid offset divider
//
// At start we add the two window start offsets, then form the magnitude of
// 2*inc - f_fwd - f_rev, limited to 2*inc, and divide 32 times it by inc in
// seven restoring steps, one quotient bit per cycle. The result is
// trunc(256 * (2*inc - f_fwd - f_rev) / (8*inc)) limited to -64 to 64, in Q8
// points, and is presented nine cycles after start.
module grid_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [19:0] inc,
  input  logic [21:0] forward_offset,
  input  logic [21:0] reverse_offset,
  output logic [15:0] lag,
  output logic        valid
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] MAGNITUDE = 4'd1;
  localparam logic [3:0] FIRST_STEP = 4'd2;
  localparam logic [3:0] LAST_STEP = 4'd8;
  localparam logic [3:0] RESULT = 4'd9;

  logic [3:0]  step;
  logic [19:0] divisor;
  logic        negative;
  logic [26:0] remainder;
  logic [6:0]  quotient;
  logic [7:0]  lag_short;

  // Magnitude, from the sum of the offsets held in remainder
  logic [22:0] total;
  logic [22:0] double_divisor;
  logic [22:0] quad_divisor;
  logic        difference_negative;
  logic [22:0] magnitude;

  always_comb begin
    total = remainder[22:0];
    double_divisor = {2'b00, divisor, 1'b0};
    quad_divisor = {1'b0, divisor, 2'b00};
    difference_negative = total > double_divisor;
    if (total > quad_divisor) begin
      magnitude = double_divisor;
    end else if (difference_negative) begin
      magnitude = total - double_divisor;
    end else begin
      magnitude = double_divisor - total;
    end
  end

  // Restoring step
  logic [26:0] scaled_divisor;
  logic        fits;
  logic [26:0] reduced;

  always_comb begin
    scaled_divisor = {1'b0, divisor, 6'd0};
    fits = remainder >= scaled_divisor;
    if (fits) begin
      reduced = remainder - scaled_divisor;
    end else begin
      reduced = remainder;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      divisor <= 20'd0;
      negative <= 1'b0;
      remainder <= 27'd0;
      quotient <= 7'd0;
    end else if (start) begin
      step <= MAGNITUDE;
      divisor <= inc;
      remainder <= {5'd0, forward_offset} + {5'd0, reverse_offset};
    end else if (step == MAGNITUDE) begin
      step <= FIRST_STEP;
      negative <= difference_negative;
      remainder <= 27'(magnitude) << 5;
      quotient <= 7'd0;
    end else if (step >= FIRST_STEP && step <= LAST_STEP) begin
      step <= step + 4'd1;
      remainder <= reduced << 1;
      quotient <= {quotient[5:0], fits};
    end else if (step == RESULT) begin
      step <= IDLE;
    end
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_short <= 8'd0;
      valid <= 1'b0;
    end else begin
      valid <= step == RESULT;
      if (step == RESULT && negative) begin
        lag_short <= -{1'b0, quotient};
      end else if (step == RESULT) begin
        lag_short <= {1'b0, quotient};
      end
    end
  end

  assign lag = {{8{lag_short[7]}}, lag_short};

endmodule
