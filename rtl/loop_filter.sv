// Peak pick, interpolation and PI filters of the pairing loop
//
// At each third's end we read its LAGS sums from the correlator's holding bank,
// find the first maximum with its neighbours and test it for acceptance, then
// interpolate the lag with a seven-step divider. After third 0, the last of a
// pair, the residuals update the phase and nonlinearity PI filters in turn
// through one shared shifter, adder and saturator. The sequence never depends
// on the data, so the lag sums of a pair that is not measured steer nothing.
// The sequencer and datapath run on a clock gated off while the state is IDLE
// and no third is done, and the pair conditions stay on the free clock.

`ifndef FORTEPIANO_LAGS
`define FORTEPIANO_LAGS 8  // lags of the correlator, set by each level's design description
`endif

module loop_filter #(
  parameter int LAGS = `FORTEPIANO_LAGS  // even, 8 to 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        third_done,
  input  logic [1:0]  third_index,
  input  logic        pair_valid,
  input  logic [31:0] hold_data,
  output logic [4:0]  hold_addr,

  input  logic [15:0] grid_lag,
  input  logic        grid_valid,
  input  logic        pair_start,
  input  logic        sweep_start,
  input  logic        locked,

  input  logic        loop_en,
  input  logic [7:0]  min_peak,
  input  logic [15:0] loop_gains,

  output logic [27:0] corr_phase,
  output logic [15:0] corr_nl,
  output logic [2:0]  accepted,
  output logic [15:0] residual
);

  localparam int DIVIDE_STEPS = 7;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    DIVIDE,
    FILTER
  } state_t;

  state_t     state;
  logic [4:0] step;
  logic [1:0] third;

  // Pair conditions
  // Loop gains follow the ring at sweep starts, the lock must hold for the whole pair.
  // These load at pair and sweep starts outside any update, so they stay on the free clock.
  logic        lock_held;
  logic [2:0]  lock_history;
  logic        lock_at_last;
  logic        grid_seen;
  logic [15:0] grid_value;
  logic [15:0] gains;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_held <= 1'b0;
      lock_history <= '0;
      lock_at_last <= 1'b0;
      grid_seen <= 1'b0;
      grid_value <= '0;
      gains <= '0;
    end else begin
      if (pair_start) begin
        lock_held <= locked;
      end else if (!locked) begin
        lock_held <= 1'b0;
      end
      // grid_valid comes three cycles after the reverse window's last strobe,
      // and only the lock up to that strobe counts
      lock_history <= {lock_history[1:0], lock_held};
      if (pair_start) begin
        lock_at_last <= 1'b0;
      end else if (grid_valid) begin
        lock_at_last <= lock_history[2];
      end
      if (pair_start) begin
        grid_seen <= 1'b0;
      end else if (grid_valid) begin
        grid_seen <= 1'b1;
      end
      if (grid_valid) begin
        grid_value <= grid_lag;
      end
      if (sweep_start) begin
        gains <= loop_gains;
      end
    end
  end

  // Sequencer
  logic scan_done;
  logic divide_done;
  logic filter_done;

  assign scan_done = state == SCAN && step == 5'(LAGS);
  assign divide_done = state == DIVIDE && step == 5'(DIVIDE_STEPS + 1);
  assign filter_done = state == FILTER && step == 5'd19;

  // Datapath clock
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = state != IDLE || third_done;

  clock_gate u_gate_datapath (
    .clk(clk),
    .en(datapath_enable),
    .scan_en(scan_en),
    .gclk(datapath_clk)
  );

  // step and hold_addr are zeroed on the way into IDLE, so that IDLE loads
  // nothing until a third is done and the gate can stay closed.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      third <= '0;
      hold_addr <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (third_done) begin
            state <= SCAN;
            third <= third_index;
          end
        end
        SCAN: begin
          if (scan_done) begin
            state <= DIVIDE;
            step <= '0;
          end else begin
            step <= step + 5'd1;
          end
          hold_addr <= hold_addr + 5'd1;
        end
        DIVIDE: begin
          if (divide_done) begin
            state <= (third == 2'd0) ? FILTER : IDLE;
            step <= '0;
            hold_addr <= '0;
          end else begin
            step <= step + 5'd1;
          end
        end
        default: begin
          if (filter_done) begin
            state <= IDLE;
            step <= '0;
          end else begin
            step <= step + 5'd1;
          end
        end
      endcase
    end
  end

  // Peak search
  // hold_data carries S[step - 1]. A new maximum takes the previous sum as its
  // left neighbour and waits for the next sum as its right neighbour.
  logic signed [31:0] sample;
  logic signed [31:0] previous;
  logic signed [31:0] peak;
  logic signed [31:0] left;
  logic signed [31:0] right;
  logic [4:0]         peak_lag;
  logic               right_pending;

  assign sample = $signed(hold_data);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      peak <= '0;
      left <= '0;
      right <= '0;
      peak_lag <= '0;
      right_pending <= 1'b0;
    end else if (state == SCAN && step != 5'd0) begin
      previous <= sample;
      if (step == 5'd1 || sample > peak) begin
        peak <= sample;
        peak_lag <= step - 5'd1;
        left <= previous;
        right_pending <= 1'b1;
      end else if (right_pending) begin
        right <= sample;
        right_pending <= 1'b0;
      end
    end
  end

  // Acceptance and divider
  // The fraction is trunc(128 * (c - a) / (2b - a - c)) with |c - a| < 2b - a - c
  // for an accepted peak, so seven quotient bits cover it.
  logic signed [32:0] spread;
  logic signed [32:0] spread_back;
  logic signed [34:0] curvature;
  logic signed [33:0] min_level;
  logic               accept_now;
  logic               accept;
  logic               negative;
  logic [34:0]        remainder;
  logic [34:0]        divisor;
  logic [6:0]         quotient;
  logic [35:0]        trial;

  assign spread = 33'(right) - 33'(left);
  assign spread_back = 33'(left) - 33'(right);
  assign curvature = 35'(peak) + 35'(peak) - 35'(left) - 35'(right);
  assign min_level = $signed({6'd0, min_peak, 20'd0});
  assign accept_now = peak_lag >= 5'd1 && peak_lag <= 5'(LAGS - 2) && peak > right
                      && 34'(peak) >= min_level;
  assign trial = {remainder, 1'b0} - {1'b0, divisor};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      negative <= 1'b0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
    end else if (state == DIVIDE) begin
      if (step == 5'd0) begin
        accept <= accept_now;
        negative <= spread < 0;
        remainder <= 35'(spread < 0 ? spread_back : spread);
        divisor <= curvature;
        quotient <= '0;
      end else if (step <= 5'(DIVIDE_STEPS)) begin
        if (!trial[35]) begin
          remainder <= trial[34:0];
        end else begin
          remainder <= {remainder[33:0], 1'b0};
        end
        quotient <= {quotient[5:0], ~trial[35]};
      end
    end
  end

  // Third results
  logic signed [15:0] lag_value;
  logic signed [7:0]  fraction;
  logic signed [15:0] third_lag [3];
  logic [2:0]         third_accept;

  assign fraction = negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
  assign lag_value = $signed({3'b000, peak_lag, 8'd0}) - 16'sd256 * 16'(LAGS / 2) + 16'(fraction);

  // third_accept clears at every pair start, also in IDLE, so it stays on the
  // free clock. A pair start also keeps third_lag from loading.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third_accept <= '0;
    end else if (pair_start) begin
      third_accept <= '0;
    end else if (divide_done && third != 2'd3) begin
      third_accept[third] <= accept;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      third_lag[0] <= '0;
      third_lag[1] <= '0;
      third_lag[2] <= '0;
    end else if (divide_done && third != 2'd3 && !pair_start) begin
      third_lag[third] <= lag_value;
    end
  end

  // Residuals
  logic               measured;
  logic               phase_valid;
  logic               nl_valid;
  logic signed [15:0] phase_residual;
  logic signed [15:0] nl_residual;
  logic signed [15:0] outer_mean;
  logic signed [15:0] phase_error;

  assign outer_mean = (third_lag[0] + third_lag[2]) >>> 1;
  assign phase_error = third_lag[1] - $signed(grid_value);
  assign measured = pair_valid & lock_at_last & grid_seen;

  // |L| < 3,200 and |grid_lag| <= 64 keep both residuals within 14 bits, so
  // RESIDUAL needs no saturation of its own.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      nl_valid <= 1'b0;
      phase_residual <= '0;
      nl_residual <= '0;
      accepted <= '0;
      residual <= '0;
    end else if (state == FILTER && step == 5'd0) begin
      phase_valid <= measured & loop_en & third_accept[1];
      nl_valid <= measured & loop_en & (&third_accept);
      phase_residual <= phase_error;
      nl_residual <= outer_mean - third_lag[1];
      if (measured) begin
        accepted <= third_accept;
      end
      if (measured && loop_en && third_accept[1]) begin
        residual <= phase_error;
      end
    end
  end

  // PI filters
  // From step 4 on, each group of four steps makes one update: the shifted
  // residual, then integ + (r <<< K), then the saturated result. The groups
  // update the phase integrator, the phase output, the nonlinearity integrator
  // and the nonlinearity output in turn, so each output uses the integrator
  // just updated.
  logic [1:0]         update;
  logic               phase_update;
  logic               update_write;
  logic signed [27:0] phase_integ;
  logic signed [15:0] nl_integ;
  logic [3:0]         pi_shift;
  logic signed [31:0] pi_term;
  logic signed [27:0] pi_base;
  logic signed [32:0] pi_total;
  logic signed [27:0] pi_limit;
  logic signed [27:0] pi_result;

  assign update = 2'(step[4:2] - 3'd1);
  assign phase_update = ~update[1];
  assign update_write = state == FILTER && step >= 5'd4 && step[1:0] == 2'd2;
  assign pi_base = phase_update ? phase_integ : 28'(nl_integ);
  assign pi_limit = phase_update ? 28'sh7ffffff : 28'sh0007fff;

  always_comb begin
    case (update)
      2'd0: pi_shift = gains[7:4];
      2'd1: pi_shift = gains[3:0];
      2'd2: pi_shift = gains[15:12];
      default: pi_shift = gains[11:8];
    endcase
  end

  always_comb begin
    if (pi_total > 33'(pi_limit)) begin
      pi_result = pi_limit;
    end else if (pi_total < -33'(pi_limit) - 33'sd1) begin
      pi_result = -pi_limit - 28'sd1;
    end else begin
      pi_result = 28'(pi_total);
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_term <= '0;
      pi_total <= '0;
    end else if (state == FILTER) begin
      if (step[1:0] == 2'd0) begin
        pi_term <= 32'(phase_update ? phase_residual : nl_residual) <<< pi_shift;
      end
      if (step[1:0] == 2'd1) begin
        pi_total <= 33'(pi_base) + 33'(pi_term);
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_integ <= '0;
      nl_integ <= '0;
      corr_phase <= '0;
      corr_nl <= '0;
    end else if (update_write) begin
      if (update == 2'd0 && phase_valid) begin
        phase_integ <= pi_result;
      end
      if (update == 2'd1 && phase_valid) begin
        corr_phase <= pi_result;
      end
      if (update == 2'd2 && nl_valid) begin
        nl_integ <= 16'(pi_result);
      end
      if (update == 2'd3 && nl_valid) begin
        corr_nl <= 16'(pi_result);
      end
    end
  end

  // Checks
  logic in_reset;

  assign in_reset = ~rst_n;

  a_idle_cleared: assert property (@(posedge clk) disable iff (in_reset) state == IDLE |-> (step == 5'd0 && hold_addr == 5'd0));
  a_datapath_clock: assert property (@(posedge datapath_clk) disable iff (in_reset) datapath_enable || scan_en);

endmodule
