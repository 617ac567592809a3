// Peak pick, interpolation and PI filters of the pairing loop
//
// At each third's end we read its LAGS sums from the correlator's holding bank,
// find the first maximum with its neighbours and test it for acceptance, and in
// the same pass keep the largest other local maximum for the ambiguity rule. The
// seven-step divider then runs three times: for the ratio of the second local
// maximum to the peak, for the peak against its curvature, which tells sums
// that alternate about the peak, and to interpolate the lag. After third 0, the
// last of a pair, the residuals update the phase and nonlinearity PI filters in
// turn through one shared shifter, adder and saturator. The sequence never depends
// on the data, so the lag sums of a pair that is not measured steer nothing.
// At each pair start the same divider first carries the residual of the last
// accepted third 1 to the new pair by the phase applied since, which tells us
// whether the pair's true peak can lie in the window at all.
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
  input  logic        middle_detail,
  input  logic [31:0] hold_data,
  output logic [4:0]  hold_addr,

  input  logic [15:0] grid_lag,
  input  logic        grid_valid,
  input  logic        pair_start,
  input  logic        sweep_start,
  input  logic        locked,
  input  logic [27:0] applied_corr,
  input  logic [15:0] applied_offset,
  input  logic [19:0] inc,

  input  logic        loop_en,
  input  logic [7:0]  min_peak,
  input  logic [2:0]  ambiguity,
  input  logic [15:0] loop_gains,

  output logic [27:0] corr_phase,
  output logic [15:0] corr_nl,
  output logic [2:0]  accepted,
  output logic [2:0]  ambiguous,
  output logic [15:0] residual
);

  localparam int DIVIDE_STEPS = 7;

  // DIVIDE runs the ratio division from step 1, the alternation division from
  // step 9 and the lag fraction from step 17
  localparam int RATIO_STEP = 1;
  localparam int ALTERNATION_STEP = RATIO_STEP + DIVIDE_STEPS + 1;
  localparam int FRACTION_STEP = ALTERNATION_STEP + DIVIDE_STEPS + 1;
  localparam logic [4:0] RATIO_LOAD = 5'(RATIO_STEP);
  localparam logic [4:0] ALTERNATION_LOAD = 5'(ALTERNATION_STEP);
  localparam logic [4:0] FRACTION_LOAD = 5'(FRACTION_STEP);
  localparam logic [4:0] DIVIDE_END = 5'(FRACTION_STEP + DIVIDE_STEPS + 1);

  // PREDICT divides for 13 quotient bits in steps 1 to 13
  localparam int PREDICT_STEPS = 13;
  localparam logic [4:0] PREDICT_END = 5'(PREDICT_STEPS + 1);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    DIVIDE,
    FILTER,
    PREDICT
  } state_t;

  state_t     state;
  logic [4:0] step;
  logic [1:0] third;

  // Pair conditions
  // Loop gains, MIN_PEAK and AMBIGUITY follow the ring at sweep starts, so that
  // every third of a pair is decided with the values of its reverse sweep start.
  // The lock must hold for the whole pair. These load at pair and sweep starts
  // outside any update, so they stay on the free clock.
  logic        lock_held;
  logic [2:0]  lock_history;
  logic        lock_at_last;
  logic        grid_seen;
  logic [15:0] grid_value;
  logic [15:0] gains;
  logic [7:0]  peak_floor;
  logic [2:0]  ratio_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_held <= 1'b0;
      lock_history <= '0;
      lock_at_last <= 1'b0;
      grid_seen <= 1'b0;
      grid_value <= '0;
      gains <= '0;
      peak_floor <= '0;
      ratio_code <= '0;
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
        peak_floor <= min_peak;
        ratio_code <= ambiguity;
      end
    end
  end

  // Sequencer
  logic scan_done;
  logic divide_done;
  logic filter_done;

  assign scan_done = state == SCAN && step == 5'(LAGS);
  assign divide_done = state == DIVIDE && step == DIVIDE_END;
  assign filter_done = state == FILTER && step == 5'd19;

  logic predict_done;

  assign predict_done = state == PREDICT && step == PREDICT_END;

  // Datapath clock
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = state != IDLE || third_done || pair_start;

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
          if (pair_start) begin
            state <= PREDICT;
            step <= 5'd1;
          end else if (third_done) begin
            state <= SCAN;
            third <= third_index;
          end
        end
        PREDICT: begin
          if (predict_done) begin
            state <= IDLE;
            step <= '0;
          end else begin
            step <= step + 5'd1;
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
        FILTER: begin
          if (filter_done) begin
            state <= IDLE;
            step <= '0;
          end else begin
            step <= step + 5'd1;
          end
        end
        default: begin
          state <= IDLE;
          step <= '0;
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

  // Secondary peak
  // A sum not below either neighbour is a local maximum, and an end lag has one
  // neighbour. Lag step - 2 is judged when S[step - 1] arrives, and the last lag
  // at DIVIDE's first step. The largest local maximum other than the running
  // peak is kept in the divider's remainder, which the ratio division then
  // starts from. A peak that is overtaken from two or more lags away was itself
  // a local maximum, so it moves into the remainder then. On an accepted third
  // neither neighbour of l* is a local maximum, so the remainder ends as the
  // largest sum at least two lags from l* that is one.
  localparam logic signed [31:0] LOWEST = 32'sh8000_0000;

  logic signed [31:0] second;
  logic signed [31:0] demoted;
  logic [4:0]         local_lag;
  logic               rising;
  logic               local_peak;
  logic               overtaken;
  logic               promote;

  assign local_peak = (state == SCAN && step >= 5'd2) ? rising && previous >= sample
                    : state == DIVIDE && step == 5'd0 && rising;
  assign local_lag = (state == SCAN) ? step - 5'd2 : 5'(LAGS - 1);
  assign overtaken = state == SCAN && step >= 5'd2 && sample > peak && peak_lag + 5'd3 <= step;
  assign demoted = overtaken ? peak : previous;
  assign promote = overtaken ? peak > second : local_peak && local_lag != peak_lag && previous > second;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      rising <= 1'b0;
    end else if (state == SCAN) begin
      rising <= step == 5'd1 || sample >= previous;
    end
  end

  // Expected residual
  // The residual of the last accepted third 1 is kept with the phase applied to
  // its pair, corrections and PHASE_OFFSET alike, in units of 2^7. A phase p
  // moves the lag by -64 * p / inc in Q8, so at each pair start the divider finds
  //   n = min(|d|', 2^21 - 1),  d = phase / 2^7 - anchor_phase,  |d|' = d or -d - 1
  //   q = min(floor(2^13 * n / inc), 8191)
  // and the pair's expected residual is anchor_residual - q, or + q for a
  // negative d. The restoring division gives all ones when n reaches inc, and
  // the 21-bit dividend keeps the remainder within 35 bits for 13 steps.
  logic signed [21:0] phase_now;
  logic signed [21:0] anchor_phase;
  logic signed [15:0] anchor_residual;
  logic               anchor_known;
  logic               anchor_trusted;
  logic [2:0]         accept_run;
  logic [1:0]         miss_count;
  logic signed [22:0] phase_moved;
  logic [22:0]        moved_size;
  logic [20:0]        predict_size;
  logic signed [15:0] expected;

  assign phase_now = 22'($signed(applied_corr[27:7])) + 22'($signed({applied_offset, 5'd0}));
  assign phase_moved = 23'(phase_now) - 23'(anchor_phase);
  assign moved_size = phase_moved[22] ? ~phase_moved : phase_moved;
  assign predict_size = (moved_size[22:21] != 2'd0) ? 21'h1fffff : moved_size[20:0];

  // A pair whose expected lag lies more than a quarter point beyond the window
  // has its true peak outside it, so no third of it is accepted or ambiguous.
  // Only a trusted anchor decides this, so that a side lobe taken once during
  // a loss cannot shut the window.
  localparam logic signed [15:0] EXPECT_LOW = -16'(LAGS * 128 - 64);
  localparam logic signed [15:0] EXPECT_HIGH = 16'(LAGS * 128 - 320);

  logic expect_outside;

  assign expect_outside = anchor_known && anchor_trusted && (expected < EXPECT_LOW || expected > EXPECT_HIGH);

  // Acceptance, ambiguity and divider
  // The ratio division gives floor(128 * second / peak), saturated at 127, for
  // 0 <= second <= peak, so a third is ambiguous exactly when
  // 128 * second >= floor * peak. A negative second never is. The alternation
  // division gives floor(128 * b / (2b - a - c)), and a quotient of 36 or less,
  // that is 128 * b < 37 * (2b - a - c), marks sums that alternate about the
  // peak, as those of a 2-point grating do, whose peaks far from the pairing
  // can all read below the ratio floor. Where b reaches 2b - a - c the first
  // quotient bit is already set, so a remainder that overflows later never
  // matters. The fraction is trunc(128 * (c - a) / (2b - a - c)) with
  // |c - a| < 2b - a - c for an accepted peak, so seven quotient bits cover it.
  localparam logic [6:0] ALTERNATING_LIMIT = 7'd36;

  logic signed [32:0] spread;
  logic signed [34:0] curvature;
  logic signed [33:0] min_level;
  logic [6:0]         ratio_floor;
  logic               accept_now;
  logic               accept;
  logic               second_negative;
  logic               ratio_ambiguous;
  logic               ambiguous_flag;
  logic               negative;
  logic               dividing;
  logic [34:0]        remainder;
  logic [34:0]        divisor;
  logic [12:0]        quotient;
  logic [35:0]        trial;

  always_comb begin
    case (ratio_code)
      3'd1: ratio_floor = 7'd32;
      3'd2: ratio_floor = 7'd48;
      3'd3: ratio_floor = 7'd64;
      3'd4: ratio_floor = 7'd80;
      3'd5: ratio_floor = 7'd96;
      3'd6: ratio_floor = 7'd112;
      3'd7: ratio_floor = 7'd127;
      default: ratio_floor = 7'd0;
    endcase
  end

  assign second = $signed(remainder[31:0]);
  assign spread = 33'(right) - 33'(left);
  assign curvature = 35'(peak) + 35'(peak) - 35'(left) - 35'(right);
  assign min_level = $signed({6'd0, peak_floor, 20'd0});
  assign accept_now = peak_lag >= 5'd1 && peak_lag <= 5'(LAGS - 2) && peak > right
                      && 34'(peak) >= min_level;
  assign dividing = state == DIVIDE ? (step > RATIO_LOAD && step < ALTERNATION_LOAD) || (step > ALTERNATION_LOAD && step < FRACTION_LOAD)
                                      || (step > FRACTION_LOAD && step < DIVIDE_END)
                  : state == PREDICT && step < PREDICT_END;
  assign trial = {remainder, 1'b0} - {1'b0, divisor};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      second_negative <= 1'b0;
      ratio_ambiguous <= 1'b0;
      ambiguous_flag <= 1'b0;
      negative <= 1'b0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
    end else if (state == IDLE && pair_start) begin
      remainder <= {14'd0, predict_size};
      divisor <= {15'd0, inc};
      quotient <= '0;
    end else if (state == PREDICT && dividing) begin
      if (!trial[35]) begin
        remainder <= trial[34:0];
      end else begin
        remainder <= {remainder[33:0], 1'b0};
      end
      quotient <= {quotient[11:0], ~trial[35]};
    end else if (state == SCAN) begin
      if (step == 5'd0) begin
        remainder <= {3'd0, LOWEST};
      end else if (promote) begin
        remainder <= {3'd0, demoted};
      end
    end else if (state == DIVIDE) begin
      if (step == 5'd0) begin
        accept <= accept_now;
        if (promote) begin
          remainder <= {3'd0, demoted};
        end
      end else if (step == RATIO_LOAD) begin
        second_negative <= second[31];
        divisor <= {3'd0, peak};
        quotient <= '0;
      end else if (step == ALTERNATION_LOAD) begin
        ratio_ambiguous <= ratio_code != 3'd0 && !second_negative && quotient[6:0] >= ratio_floor;
        remainder <= 35'(peak);
        divisor <= curvature;
        quotient <= '0;
      end else if (step == FRACTION_LOAD) begin
        ambiguous_flag <= ratio_ambiguous || (ratio_code != 3'd0 && quotient[6:0] <= ALTERNATING_LIMIT);
        negative <= spread < 0;
        remainder <= 35'(spread < 0 ? -spread : spread);
        divisor <= curvature;
        quotient <= '0;
      end else if (dividing) begin
        if (!trial[35]) begin
          remainder <= trial[34:0];
        end else begin
          remainder <= {remainder[33:0], 1'b0};
        end
        quotient <= {quotient[11:0], ~trial[35]};
      end
    end
  end

  // Third results
  logic signed [15:0] lag_value;
  logic signed [7:0]  fraction;
  logic signed [15:0] third_lag [3];
  logic [2:0]         third_accept;
  logic [2:0]         third_ambiguous;

  assign fraction = negative ? -$signed({1'b0, quotient[6:0]}) : $signed({1'b0, quotient[6:0]});
  assign lag_value = $signed({3'b000, peak_lag, 8'd0}) - 16'sd256 * 16'(LAGS / 2) + 16'(fraction);

  // third_accept clears at every pair start, also in IDLE, so it stays on the
  // free clock. A pair start also keeps third_lag from loading.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third_accept <= '0;
      third_ambiguous <= '0;
    end else if (pair_start) begin
      third_accept <= '0;
      third_ambiguous <= '0;
    end else if (divide_done && third != 2'd3) begin
      third_accept[third] <= accept && !ambiguous_flag && !expect_outside;
      third_ambiguous[third] <= accept && ambiguous_flag && !expect_outside;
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
  logic               carried;
  logic               phase_taken;

  assign outer_mean = (third_lag[0] + third_lag[2]) >>> 1;
  assign phase_error = third_lag[1] - $signed(grid_value);
  assign measured = pair_valid & lock_at_last & grid_seen;

  // An ambiguous third 1 on content that does not change reads ambiguous in every
  // later pair, so with a trusted anchor and the expected residual
  // or RESIDUAL beyond +-64 the phase filter takes the expected residual in place
  // of the held one, and goes on taking it while third 1 stays ambiguous. A step
  // is then carried to its end, and a hold at the pairing of a settled loop still
  // holds.
  localparam logic signed [15:0] CARRY_HIGH = 16'sd64;
  localparam logic signed [15:0] CARRY_LOW = -16'sd64;

  logic carry_run;

  assign carried = measured && anchor_trusted && !expect_outside && third_ambiguous[1]
                   && (carry_run || expected > CARRY_HIGH || expected < CARRY_LOW
                       || $signed(residual) > CARRY_HIGH || $signed(residual) < CARRY_LOW);
  assign phase_taken = measured && loop_en && (third_accept[1] || carried);

  // The expected residual waits in phase_residual from PREDICT to FILTER, which
  // then takes the measured one in its place when third 1 is accepted. |L| <
  // 3,200 and |grid_lag| <= 64 keep both residuals within 14 bits, and a carried
  // residual inside the window stays within 3,072, so RESIDUAL needs no
  // saturation of its own.
  assign expected = phase_residual;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      nl_valid <= 1'b0;
      phase_residual <= '0;
      nl_residual <= '0;
      accepted <= '0;
      ambiguous <= '0;
      residual <= '0;
    end else if (predict_done) begin
      phase_residual <= phase_moved[22] ? anchor_residual + 16'(quotient) : anchor_residual - 16'(quotient);
    end else if (state == FILTER && step == 5'd0) begin
      phase_valid <= phase_taken;
      nl_valid <= measured & loop_en & (&third_accept);
      if (third_accept[1]) begin
        phase_residual <= phase_error;
      end
      nl_residual <= outer_mean - third_lag[1];
      if (measured) begin
        accepted <= third_accept;
        ambiguous <= third_ambiguous;
      end
      if (phase_taken) begin
        residual <= third_accept[1] ? phase_error : expected;
      end
    end
  end

  // Anchor of the expected residual
  // Every measured pair with third 1 accepted moves the anchor. An accept that
  // agrees with the expected residual goes on with the anchor's track, whatever
  // came between, and any other accept starts a new track, so a side lobe or an
  // alias never moves a trusted anchor. A track is trusted from its seventh
  // accept on. Three measured pairs running in which third 1 fails the peak
  // rules where its peak was expected drop the anchor, so that after a jump the
  // chip did not make (in the mirror's drive delay, say) the whole window is
  // searched. Where the expected lag lies within a lag of the window's ends, or
  // the middle third of either line is black or flat, a failing third 1 is what
  // the anchor predicts or says nothing, so it counts no miss.
  localparam logic [1:0] MISS_LIMIT = 2'd3;
  localparam logic [2:0] TRUST_RUN = 3'd7;
  localparam logic signed [16:0] CONFIRM_LIMIT = 17'sd128;
  localparam logic signed [15:0] EDGE_LOW = -16'(LAGS * 128 - 256);
  localparam logic signed [15:0] EDGE_HIGH = 16'(LAGS * 128 - 512);

  logic signed [16:0] expect_miss;
  logic               anchor_agrees;
  logic               expect_edge;

  assign expect_miss = 17'(phase_error) - 17'(expected);
  assign anchor_agrees = anchor_known && expect_miss <= CONFIRM_LIMIT && expect_miss >= -CONFIRM_LIMIT;
  assign expect_edge = expected < EDGE_LOW || expected > EDGE_HIGH;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_phase <= '0;
      anchor_residual <= '0;
      anchor_known <= 1'b0;
      anchor_trusted <= 1'b0;
      accept_run <= '0;
      miss_count <= '0;
      carry_run <= 1'b0;
    end else if (state == FILTER && step == 5'd0 && measured) begin
      carry_run <= carried;
      if (third_accept[1]) begin
        anchor_phase <= phase_now;
        anchor_residual <= phase_error;
        anchor_known <= 1'b1;
        if (!anchor_agrees) begin
          anchor_trusted <= 1'b0;
          accept_run <= 3'd1;
        end else begin
          if (accept_run >= TRUST_RUN - 3'd1) begin
            anchor_trusted <= 1'b1;
          end
          if (accept_run != TRUST_RUN) begin
            accept_run <= accept_run + 3'd1;
          end
        end
        miss_count <= '0;
      end else if (middle_detail) begin
        if (third_ambiguous[1] || !anchor_known || expect_outside || expect_edge) begin
          miss_count <= '0;
        end else if (miss_count == MISS_LIMIT - 2'd1) begin
          anchor_known <= 1'b0;
          anchor_trusted <= 1'b0;
          accept_run <= '0;
          miss_count <= '0;
        end else begin
          miss_count <= miss_count + 2'd1;
        end
      end
    end
  end

  // PI filters
  // From step 4 on, each group of four steps makes one update: the shifted
  // residual, then the saturated integ + (r <<< K) two steps later. The groups
  // update the phase integrator, the phase output, the nonlinearity integrator
  // and the nonlinearity output in turn, so each output uses the integrator
  // just updated. The nonlinearity terms are a quarter of the shifted residual,
  // since a unit of CORR_NL moves the middle third by about 0.3 in Q8 two pairs
  // later, and at KP 1 a whole term would give that loop a gain near one.
  localparam int NL_SCALE = 2;
  logic [1:0]         update;
  logic               phase_update;
  logic               update_write;
  logic signed [27:0] phase_integ;
  logic signed [15:0] nl_integ;
  logic [3:0]         pi_shift;
  logic signed [31:0] pi_term;
  logic signed [27:0] pi_base;
  logic signed [31:0] pi_addend;
  logic signed [32:0] pi_total;
  logic signed [27:0] pi_limit;
  logic signed [27:0] pi_result;

  assign update = 2'(step[4:2] - 3'd1);
  assign phase_update = ~update[1];
  assign update_write = state == FILTER && step >= 5'd4 && step[1:0] == 2'd2;
  assign pi_base = phase_update ? phase_integ : 28'(nl_integ);
  assign pi_limit = phase_update ? 28'sh7ffffff : 28'sh0007fff;
  assign pi_addend = phase_update ? pi_term : pi_term >>> NL_SCALE;
  assign pi_total = 33'(pi_base) + 33'(pi_addend);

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
    end else if (state == FILTER && step[1:0] == 2'd0) begin
      pi_term <= 32'(phase_update ? phase_residual : nl_residual) <<< pi_shift;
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
  a_second_below_peak: assert property (@(posedge clk) disable iff (in_reset)
    state == DIVIDE && step == RATIO_LOAD |-> second <= peak);
  a_ratio_remainder: assert property (@(posedge clk) disable iff (in_reset)
    state == DIVIDE && step > RATIO_LOAD && step <= ALTERNATION_LOAD && !second_negative |-> remainder <= divisor);
  a_pair_start_idle: assert property (@(posedge clk) disable iff (in_reset) pair_start |-> state == IDLE);
  a_third_not_predicting: assert property (@(posedge clk) disable iff (in_reset) third_done |-> state != PREDICT);
  a_ambiguous_not_accepted: assert property (@(posedge clk) disable iff (in_reset) (third_accept & third_ambiguous) == 3'd0);

endmodule
