// Loop filter's peak pick and expected residual at 8, 16 and 24 lags against the rules of
// doc/spec.rst, on random thirds and random applied phases

module loop_filter_tb;

  localparam int PAIRS = 800;
  localparam int STILL_PAIRS = 400;

  // In the moving part, the first 39 pairs of every 44 follow a script for third 1: clean
  // peaks at the block's lag (3 is ambiguous, with a confirmed anchor not yet trusted), a
  // carried pair at 24, a carried pair at 25 whose expected residual the phase brings near 0,
  // an accept three lags off at 26, which starts a track, and an ambiguous third 1 at 27.
  // From 28 to 38 the applied phase stands still: a new track starts at 28, the ambiguous third
  // 1 at 29 peaks where the anchor expects it, a featureless third 1 at 31
  // and 33 leaves two gaps around a blank middle third at 32, which says nothing, and the
  // agreeing accept at 34 bridges them, so the accepts at 28, 30 and 34 to 38 trust the anchor.
  // Before 39 the phase brings the 8-lag lane's expected residual near 0, and its ambiguous
  // third 1 is carried where RESIDUAL still reads beyond +-64
  localparam int SCRIPT_PAIRS = 45;
  localparam int SCRIPTED_STEPS = 40;
  localparam int STILL_STEP = 28;
  localparam int MAX_LAGS = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic third_done = 1'b0;
  logic [1:0] third_index = '0;
  logic pair_start = 1'b0;
  logic sweep_start = 1'b0;
  logic grid_valid = 1'b0;
  logic [7:0] min_peak = '0;
  logic [2:0] ambiguity = '0;
  logic [27:0] applied_corr = '0;
  logic [15:0] applied_offset = '0;
  logic [15:0] loop_gains = '0;
  logic [19:0] inc = 20'h9D495;
  logic middle_detail = 1'b1;

  always #4.1665 clk = ~clk;

  // Sums of the third being read, as the holding bank gives them one cycle after the address
  longint sums [MAX_LAGS];

  int passed = 0;
  int failed = 0;
  int accepted_thirds = 0;
  int alternating_thirds = 0;
  int ambiguous_thirds = 0;

  // Ratio floors of the AMBIGUITY codes, as doc/interface.rst gives them
  function automatic int ratio_floor(int code);
    case (code)
      1: return 32;
      2: return 48;
      3: return 64;
      4: return 80;
      5: return 96;
      6: return 112;
      7: return 127;
      default: return 0;
    endcase
  endfunction

  // The rule over the whole array: 2.0's acceptance, then the largest secondary peak
  function automatic void expected(int lags, int floor_code, int level, output bit accept, output bit ambiguous,
                                   output int lag);
    int     lstar;
    bit     found;
    longint s2;
    lstar = 0;
    for (int l = 1; l < lags; l++)
      if (sums[l] > sums[lstar]) lstar = l;
    accept = lstar >= 1 && lstar <= lags - 2 && sums[lstar] > sums[lstar + 1] &&
             sums[lstar] >= longint'(level) * (64'sd1 <<< 20);
    found = 0;
    s2 = 0;
    for (int l = 0; l < lags; l++) begin
      if (l - lstar < 2 && lstar - l < 2) continue;
      if (l > 0 && sums[l] < sums[l - 1]) continue;
      if (l < lags - 1 && sums[l] < sums[l + 1]) continue;
      if (!found || sums[l] > s2) s2 = sums[l];
      found = 1;
    end
    ambiguous = accept && floor_code != 0 && found && 128 * s2 >= longint'(ratio_floor(floor_code)) * sums[lstar];
    if (accept && floor_code != 0 && !ambiguous &&
        128 * sums[lstar] < 37 * (2 * sums[lstar] - sums[lstar - 1] - sums[lstar + 1])) begin
      ambiguous = 1;
      alternating_thirds++;
    end
    // An ambiguous third has its lag as well, which the anchor's track reads
    lag = 0;
    if (accept)
      lag = (lstar - lags / 2) * 256 + int'((128 * (sums[lstar + 1] - sums[lstar - 1])) /
                                            (2 * sums[lstar] - sums[lstar - 1] - sums[lstar + 1]));
    if (ambiguous) accept = 0;
  endfunction

  // Expected residual of each lane, kept as doc/spec.rst (Expected residual) gives it
  typedef struct {
    bit     known;
    bit     confirmed;
    bit     carrying;
    bit     trusted;
    int     run;
    bit     gap;
    longint phase;
    int     residual;
    int     misses;
    int     expected;
  } anchor_t;

  anchor_t anchors [3];

  // Nonlinearity filter of each lane, with quarter terms saturated to 16 bits
  int nl_integ [3];
  int nl_out [3];
  int residual_held [3];

  function automatic int saturate16(longint x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return int'(x);
  endfunction

  function automatic int carried_residual(anchor_t a, longint phase_now, int inc_value);
    longint moved;
    longint size;
    longint dividend;
    longint quotient;
    moved = phase_now - a.phase;
    size = (moved < 0) ? -moved - 1 : moved;
    dividend = (size >= (64'sd1 <<< 21)) ? (64'sd1 <<< 21) - 1 : size;
    quotient = (dividend <<< 13) / inc_value;
    if (quotient > 8191)
      quotient = 8191;
    return a.residual - int'((moved < 0) ? -quotient : quotient);
  endfunction

  function automatic bit outside(anchor_t a, int lags);
    return a.known && a.trusted && (a.expected < -(lags * 128 - 64) || a.expected > lags * 128 - 320);
  endfunction

  // Applied phase of the next pair: mostly small moves, at times a PHASE_OFFSET step or a
  // phase anywhere, and small moves alone while calm
  function automatic void next_phase(bit calm);
    int kind;
    kind = calm ? $urandom_range(0, 11) : $urandom_range(0, 19);
    inc = 20'($urandom_range(32'h92000, 32'hA8000));
    if (kind < 12) begin
      applied_corr = applied_corr + 28'($signed($urandom_range(0, 2000000)) - 1000000);
    end else if (kind < 16) begin
      applied_offset = applied_offset + 16'($signed($urandom_range(0, 3000)) - 1500);
    end else if (kind < 19) begin
      applied_corr = '0;
      applied_offset = '0;
    end else begin
      applied_corr = 28'($urandom());
      applied_offset = 16'($urandom());
    end
  endfunction

  // Random sums of one lag: a few levels give ties and plateaus, wide ones both signs
  function automatic longint random_sum(int style);
    case (style)
      0: return longint'($urandom_range(0, 6)) * 1000;
      1: return longint'($urandom_range(0, 2000)) * 1000000 - 200000000;
      2: return longint'($urandom_range(0, 1900)) * 1000000 - longint'($urandom_range(0, 1900)) * 1000000;
      default: return longint'($urandom_range(0, 3)) * 500000000 - 400000000 + longint'($urandom_range(0, 3));
    endcase
  endfunction

  // One loop filter a LAGS, with the holding bank modelled
  genvar g;
  for (g = 0; g < 3; g++) begin : lanes
    localparam int LAGS = 8 * (g + 1);

    logic [4:0]  hold_addr;
    logic [31:0] hold_data;
    logic [27:0] corr_phase;
    logic [15:0] corr_nl;
    logic [2:0]  accepted;
    logic [2:0]  ambiguous;
    logic [15:0] residual;

    always_ff @(posedge clk) begin
      hold_data <= 32'(sums[hold_addr < 5'(LAGS) ? hold_addr : 5'd0]);
    end

    loop_filter #(
      .LAGS(LAGS)
    ) dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .third_done(third_done),
      .third_index(third_index),
      .pair_valid(1'b1),
      .middle_detail(middle_detail),
      .hold_data(hold_data),
      .hold_addr(hold_addr),
      .grid_lag(16'd0),
      .grid_valid(grid_valid),
      .pair_start(pair_start),
      .sweep_start(sweep_start),
      .locked(1'b1),
      .applied_corr(applied_corr),
      .applied_offset(applied_offset),
      .inc(inc),
      .loop_en(1'b1),
      .min_peak(min_peak),
      .ambiguity(ambiguity),
      .loop_gains(loop_gains),
      .corr_phase(corr_phase),
      .corr_nl(corr_nl),
      .accepted(accepted),
      .ambiguous(ambiguous),
      .residual(residual)
    );
  end

  // Every lane reads the same sums; a lane uses only its first LAGS of them
  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  initial begin
    bit want_accept [3][3];
    bit want_ambiguous [3][3];
    int want_lag [3][3];
    int lane_lags [3];
    longint phase_now;
    int outside_pairs;
    int carried_pairs;
    int unconfirmed_pairs;
    int dropped_anchors;
    int nl_updates;
    int nl_saturated;
    logic [15:0] pair_gains;
    int trusted_pairs;
    int edge_pairs;
    int settling_carries;
    int bridged_gaps;
    int restarted_tracks;
    int blank_pairs;
    bit near_end;
    int code;
    int level;

    lane_lags = '{8, 16, 24};
    outside_pairs = 0;
    carried_pairs = 0;
    unconfirmed_pairs = 0;
    dropped_anchors = 0;
    nl_updates = 0;
    nl_saturated = 0;
    nl_integ = '{0, 0, 0};
    residual_held = '{0, 0, 0};
    nl_out = '{0, 0, 0};
    trusted_pairs = 0;
    edge_pairs = 0;
    settling_carries = 0;
    bridged_gaps = 0;
    restarted_tracks = 0;
    blank_pairs = 0;
    foreach (anchors[lane])
      anchors[lane] = '{known: 0, confirmed: 0, carrying: 0, trusted: 0, run: 0, gap: 0, phase: 0,
                        residual: 0, misses: 0, expected: 0};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int pair = 0; pair < PAIRS; pair++) begin
      int  step;
      bit  scripted;
      int  centre;
      step = pair % SCRIPT_PAIRS;
      scripted = pair >= STILL_PAIRS && step < SCRIPTED_STEPS;
      centre = 2 + (pair / SCRIPT_PAIRS) % 4;
      code = (pair % 8 == 0 && !scripted) ? 0 : $urandom_range(1, 7);
      level = (pair % 5 == 0) ? 0 : $urandom_range(0, 2);
      min_peak = 8'(level);
      ambiguity = 3'(code);
      // The applied phase stands still for the first pairs, so that the peak pick is judged
      // in full before the expected residual starts to move
      if (pair >= STILL_PAIRS && !(scripted && step >= STILL_STEP && step < SCRIPTED_STEPS - 1))
        next_phase(scripted);
      if (scripted && (step == 25 || step == SCRIPTED_STEPS - 1)) begin
        // The phase that brings the 8-lag lane's expected residual to about 0, as a loop would
        longint size;
        size = (longint'(anchors[0].residual) * longint'(inc)) >>> 13;
        applied_corr = applied_corr + 28'(size <<< 7);
      end
      phase_now = (longint'($signed(applied_corr)) >>> 7) + longint'($signed(applied_offset)) * 32;
      foreach (anchors[lane])
        anchors[lane].expected = carried_residual(anchors[lane], phase_now, int'(inc));
      pulse(pair_start);
      repeat (4) @(negedge clk);
      case ($urandom_range(0, 3))
        0: loop_gains = 16'h01BB;
        1: loop_gains = 16'hFFFF;
        2: loop_gains = 16'h0000;
        default: loop_gains = 16'($urandom());
      endcase
      pulse(sweep_start);
      pair_gains = loop_gains;
      loop_gains = 16'($urandom());

      // The expected residual takes 15 cycles after the pair start, long before a chip's
      // first third is done
      repeat (20) @(negedge clk);

      // A value written after the sweep start must wait for the next pair
      min_peak = 8'($urandom_range(0, 255));
      ambiguity = 3'($urandom_range(0, 7));

      // A blank middle third (a black line in either sweep) has sums of 0 and no detail; the
      // flag alone is dropped on other pairs too, which a line with detail only beside the
      // middle third can give
      middle_detail = !((scripted && step == 32) || (!scripted && (pair % 13 == 6 || pair % 17 == 9)));
      for (int third = 2; third >= 0; third--) begin
        int style;
        style = $urandom_range(0, 3);
        for (int l = 0; l < MAX_LAGS; l++)
          sums[l] = random_sum(style);
        if (pair % 3 == 2) begin
          // One peak with a shoulder, a plateau of two equal sums beside it
          int     lstar;
          longint peak;
          longint level_sum;
          lstar = $urandom_range(2, 5);
          peak = longint'($urandom_range(200, 1800)) * 1000000;
          level_sum = peak * $urandom_range(50, 99) / 100;
          for (int l = 0; l < MAX_LAGS; l++)
            sums[l] = (l < lstar) ? peak - longint'(lstar - l) * 3000000 : level_sum - longint'(l - lstar) * 5000000;
          sums[lstar] = peak;
          if (third == 1) begin
            sums[lstar - 2] = sums[lstar - 1] - 1000000;
            sums[lstar - 1] = sums[lstar - 2];
          end else begin
            sums[lstar + 1] = level_sum;
            sums[lstar + 2] = level_sum;
          end
        end else if (pair % 3 == 1) begin
          // A periodic pattern with peaks a period apart
          int period;
          period = $urandom_range(2, 12);
          for (int l = 0; l < MAX_LAGS; l++)
            sums[l] = ((l % period) == 0 ? 1000000000 : 100000000) - longint'($urandom_range(0, 300)) * 1000000;
        end
        if (pair % 7 == 3 && !(scripted && third == 1)) begin
          // Sums that alternate in sign, with the neighbours of the peak from 0.3 to 1.2 of it
          // and the other peaks low, so that only the alternation rule can make them ambiguous,
          // on either side of its bound
          int     centre;
          longint top;
          longint depth;
          centre = 2 * $urandom_range(1, 3);
          top = longint'($urandom_range(200, 1500)) * 1000000;
          depth = top * longint'($urandom_range(30, 120)) / 100;
          for (int l = 0; l < MAX_LAGS; l++)
            sums[l] = (l % 2 == 1) ? -depth - longint'($urandom_range(0, 9)) * 1000000 :
                      top * longint'($urandom_range(5, 24)) / 100;
          sums[centre] = top;
          sums[centre - 1] = -depth;
          sums[centre + 1] = -top * longint'($urandom_range(30, 120)) / 100;
        end
        if (pair % 11 == 5 && !(scripted && third == 1)) begin
          // Every sum negative, so that a secondary peak taken from zero would pass the peak
          for (int l = 0; l < MAX_LAGS; l++)
            sums[l] = -longint'($urandom_range(1, 1000)) * 1000000;
        end
        if (third == 1 && (pair / 4) % 10 == 9 && !scripted) begin
          // A featureless third 1 in four pairs running, which drops the anchor
          for (int l = 0; l < MAX_LAGS; l++)
            sums[l] = 5000000;
        end
        if (third == 1 && !scripted && pair % 13 == 6) begin
          for (int l = 0; l < MAX_LAGS; l++)
            sums[l] = 0;
        end
        if (third == 1 && scripted) begin
          // Third 1 of the script: a clean single peak at the block's lag, two equal peaks three
          // lags apart (ambiguous at every code) or a clean peak three lags off
          int shape_lag;
          shape_lag = centre;
          if (step == 26)
            shape_lag = (centre <= 3) ? centre + 3 : centre - 3;
          if (step == 31 || step == 32 || step == 33) begin
            for (int l = 0; l < MAX_LAGS; l++)
              sums[l] = (step == 32) ? 0 : 5000000;
          end else if (step == 3 || step == 24 || step == 25 || step == 27 || step == 29 ||
                       step == SCRIPTED_STEPS - 1) begin
            for (int l = 0; l < MAX_LAGS; l++)
              sums[l] = 100000000 + longint'($urandom_range(0, 50)) * 1000000;
            sums[shape_lag] = 900000000;
            sums[shape_lag + 3] = 900000000;
          end else begin
            for (int l = 0; l < MAX_LAGS; l++)
              sums[l] = 1000000000 - longint'((l > shape_lag) ? l - shape_lag : shape_lag - l) * 100000000;
          end
        end
        for (int lane = 0; lane < 3; lane++) begin
          expected(lane_lags[lane], code, level, want_accept[lane][third], want_ambiguous[lane][third],
                   want_lag[lane][third]);
          if (outside(anchors[lane], lane_lags[lane])) begin
            want_accept[lane][third] = 0;
            want_ambiguous[lane][third] = 0;
          end
        end
        if (third == 0)
          pulse(grid_valid);
        third_index = 2'(third);
        pulse(third_done);
        repeat (80) @(negedge clk);
      end

      // Status of the pair, after the filter step of third 0
      repeat (30) @(negedge clk);
      for (int lane = 0; lane < 3; lane++) begin
        logic [2:0]  got_accept;
        logic [2:0]  got_ambiguous;
        logic [15:0] got_residual;
        logic [15:0] got_nl;
        int          rn;
        logic [2:0]  want_a;
        logic [2:0]  want_b;
        bit          carried;
        bit          out;
        case (lane)
          0: begin got_accept = lanes[0].accepted; got_ambiguous = lanes[0].ambiguous; got_residual = lanes[0].residual; got_nl = lanes[0].corr_nl; end
          1: begin got_accept = lanes[1].accepted; got_ambiguous = lanes[1].ambiguous; got_residual = lanes[1].residual; got_nl = lanes[1].corr_nl; end
          default: begin got_accept = lanes[2].accepted; got_ambiguous = lanes[2].ambiguous; got_residual = lanes[2].residual; got_nl = lanes[2].corr_nl; end
        endcase

        // Nonlinearity filter, on pairs with all three thirds accepted
        if (want_accept[lane][0] && want_accept[lane][1] && want_accept[lane][2]) begin
          rn = ((want_lag[lane][0] + want_lag[lane][2]) >>> 1) - want_lag[lane][1];
          nl_integ[lane] = saturate16(longint'(nl_integ[lane]) + ((longint'(rn) <<< pair_gains[15:12]) >>> 2));
          nl_out[lane] = saturate16(longint'(nl_integ[lane]) + ((longint'(rn) <<< pair_gains[11:8]) >>> 2));
          nl_updates++;
          nl_saturated += int'(nl_out[lane] == 32767 || nl_out[lane] == -32768);
        end
        if (got_nl !== 16'(nl_out[lane])) begin
          failed++;
          $display("FAIL  pair %0d, %0d lags, LOOP_GAINS %04h: CORR_NL %0d, expected %0d", pair, lane_lags[lane],
                   pair_gains, $signed(got_nl), nl_out[lane]);
          nl_out[lane] = int'($signed(got_nl));
        end

        // Residual of the pair, measured or carried, and the anchor after it
        out = outside(anchors[lane], lane_lags[lane]);
        trusted_pairs += int'(anchors[lane].trusted);
        outside_pairs += int'(out);
        carried = anchors[lane].trusted && !out && want_ambiguous[lane][1] &&
                  (anchors[lane].carrying || anchors[lane].expected > 64 || anchors[lane].expected < -64 ||
                   residual_held[lane] > 64 || residual_held[lane] < -64);
        carried_pairs += int'(carried);
        settling_carries += int'(carried && !anchors[lane].carrying && anchors[lane].expected <= 64 &&
                                 anchors[lane].expected >= -64);
        anchors[lane].carrying = carried;
        if (want_accept[lane][1] && got_residual !== 16'(want_lag[lane][1])) begin
          failed++;
          $display("FAIL  pair %0d, %0d lags: RESIDUAL %0d, expected the measured %0d", pair, lane_lags[lane],
                   $signed(got_residual), want_lag[lane][1]);
        end
        if (carried && got_residual !== 16'(anchors[lane].expected)) begin
          failed++;
          $display("FAIL  pair %0d, %0d lags: RESIDUAL %0d, expected the carried %0d", pair, lane_lags[lane],
                   $signed(got_residual), anchors[lane].expected);
        end
        if (want_accept[lane][1])
          residual_held[lane] = want_lag[lane][1];
        else if (carried)
          residual_held[lane] = anchors[lane].expected;
        else if (got_residual !== 16'(residual_held[lane])) begin
          failed++;
          $display("FAIL  pair %0d, %0d lags: RESIDUAL %0d, expected it held at %0d", pair, lane_lags[lane],
                   $signed(got_residual), residual_held[lane]);
        end
        residual_held[lane] = int'($signed(got_residual));
        if (want_accept[lane][1]) begin
          anchors[lane].confirmed = anchors[lane].known && want_lag[lane][1] - anchors[lane].expected <= 128 &&
                                    want_lag[lane][1] - anchors[lane].expected >= -128;
          unconfirmed_pairs += int'(!anchors[lane].confirmed);
          anchors[lane].phase = phase_now;
          anchors[lane].residual = want_lag[lane][1];
          anchors[lane].known = 1;

          // an agreeing accept goes on with the track whatever came before, any other starts one
          bridged_gaps += int'(anchors[lane].run != 0 && anchors[lane].gap && anchors[lane].confirmed);
          restarted_tracks += int'(anchors[lane].run != 0 && !anchors[lane].confirmed);
          if (!anchors[lane].confirmed) begin
            anchors[lane].trusted = 0;
            anchors[lane].run = 1;
          end else begin
            if (anchors[lane].run >= 6)
              anchors[lane].trusted = 1;
            if (anchors[lane].run != 7)
              anchors[lane].run++;
          end
          anchors[lane].gap = 0;
          anchors[lane].misses = 0;
        end else if (!middle_detail) begin
          blank_pairs++;
        end else begin
          // third 1 failing the peak rules where the anchor expects its peak inside the window,
          // away from its ends, counts a miss, and three running drop the anchor
          anchors[lane].gap = 1;
          near_end = anchors[lane].known && (anchors[lane].expected < -(lane_lags[lane] * 128 - 256) ||
                                         anchors[lane].expected > lane_lags[lane] * 128 - 512);
          edge_pairs += int'(near_end && !out && !want_ambiguous[lane][1]);
          if (want_ambiguous[lane][1] || !anchors[lane].known || out || near_end) begin
            anchors[lane].misses = 0;
          end else if (anchors[lane].misses == 2) begin
            anchors[lane].known = 0;
            anchors[lane].confirmed = 0;
            anchors[lane].trusted = 0;
            anchors[lane].run = 0;
            anchors[lane].misses = 0;
            dropped_anchors++;
          end else begin
            anchors[lane].misses++;
          end
        end
        for (int t = 0; t < 3; t++) begin
          want_a[t] = want_accept[lane][t];
          want_b[t] = want_ambiguous[lane][t];
          accepted_thirds += int'(want_a[t]);
          ambiguous_thirds += int'(want_b[t]);
        end
        if (got_accept === want_a && got_ambiguous === want_b) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL  pair %0d, %0d lags, AMBIGUITY %0d, MIN_PEAK %0d: accepted %03b ambiguous %03b, expected %03b %03b",
                   pair, lane_lags[lane], code, level, got_accept, got_ambiguous, want_a, want_b);
        end
      end
    end

    $display("%0d thirds expected accepted and %0d ambiguous", accepted_thirds, ambiguous_thirds);
    $display("%0d lane pairs outside the window, %0d with a carried residual, %0d accepts unconfirmed, %0d anchors dropped, %0d with a trusted anchor",
             outside_pairs, carried_pairs, unconfirmed_pairs, dropped_anchors, trusted_pairs);
    $display("%0d lane pairs failing third 1 near the window's ends, which count no miss", edge_pairs);
    $display("%0d carries started by RESIDUAL beyond +-64 alone", settling_carries);
    $display("%0d gaps bridged by an agreeing accept, %0d tracks restarted by one that disagreed",
             bridged_gaps, restarted_tracks);
    $display("%0d lane pairs without an accept whose middle third had no detail", blank_pairs);
    $display("%0d thirds ambiguous by the alternation rule alone", alternating_thirds);
    $display("%0d nonlinearity updates, %0d of them saturated", nl_updates, nl_saturated);
    if (nl_updates < 100 || nl_saturated < 10) begin
      failed++;
      $display("FAIL  too few nonlinearity updates, or saturated ones, to judge the filter");
    end
    if (outside_pairs < PAIRS / 10 || carried_pairs < 10 || unconfirmed_pairs < 10 || dropped_anchors < 10 ||
        trusted_pairs < PAIRS / 4 || alternating_thirds < 20 || edge_pairs < 10 ||
        settling_carries < 2 || bridged_gaps < 10 || restarted_tracks < 20 ||
        blank_pairs < 40) begin
      failed++;
      $display("FAIL  too few pairs outside the window, carried, near the window's ends, dropped, bridged, restarted or blank to judge the expected residual");
    end
    if (accepted_thirds < STILL_PAIRS || ambiguous_thirds < STILL_PAIRS) begin
      failed++;
      $display("FAIL  too few accepted or ambiguous thirds to judge the rule");
    end
    $display("loop_filter: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("loop_filter failed");
    end
    $finish;
  end

endmodule
