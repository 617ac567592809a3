// Loop filter's peak pick at 8, 16 and 24 lags against the rule of doc/spec.rst, on random thirds

module loop_filter_tb;

  localparam int PAIRS = 400;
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

  always #4.1665 clk = ~clk;

  // Sums of the third being read, as the holding bank gives them one cycle after the address
  longint sums [MAX_LAGS];

  int passed = 0;
  int failed = 0;
  int accepted_thirds = 0;
  int ambiguous_thirds = 0;

  // Ratio floors of the AMBIGUITY codes, as doc/interface.rst gives them
  function automatic int ratio_floor(int code);
    case (code)
      1: return 64;
      2: return 80;
      3: return 96;
      4: return 104;
      5: return 112;
      6: return 120;
      7: return 124;
      default: return 0;
    endcase
  endfunction

  // The rule over the whole array: 2.0's acceptance, then the largest secondary peak
  function automatic void expected(int lags, int floor_code, int level, output bit accept, output bit ambiguous);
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
    if (ambiguous) accept = 0;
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
      .hold_data(hold_data),
      .hold_addr(hold_addr),
      .grid_lag(16'd0),
      .grid_valid(grid_valid),
      .pair_start(pair_start),
      .sweep_start(sweep_start),
      .locked(1'b1),
      .loop_en(1'b0),
      .min_peak(min_peak),
      .ambiguity(ambiguity),
      .loop_gains(16'h0000),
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
    int lane_lags [3];
    int code;
    int level;

    lane_lags = '{8, 16, 24};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int pair = 0; pair < PAIRS; pair++) begin
      code = (pair % 8 == 0) ? 0 : $urandom_range(1, 7);
      level = (pair % 5 == 0) ? 0 : $urandom_range(0, 2);
      min_peak = 8'(level);
      ambiguity = 3'(code);
      pulse(pair_start);
      repeat (4) @(negedge clk);
      pulse(sweep_start);

      // A value written after the sweep start must wait for the next pair
      min_peak = 8'($urandom_range(0, 255));
      ambiguity = 3'($urandom_range(0, 7));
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
        for (int lane = 0; lane < 3; lane++)
          expected(lane_lags[lane], code, level, want_accept[lane][third], want_ambiguous[lane][third]);
        if (third == 0)
          pulse(grid_valid);
        third_index = 2'(third);
        pulse(third_done);
        repeat (80) @(negedge clk);
      end

      // Status of the pair, after the filter step of third 0
      repeat (30) @(negedge clk);
      for (int lane = 0; lane < 3; lane++) begin
        logic [2:0] got_accept;
        logic [2:0] got_ambiguous;
        logic [2:0] want_a;
        logic [2:0] want_b;
        case (lane)
          0: begin got_accept = lanes[0].accepted; got_ambiguous = lanes[0].ambiguous; end
          1: begin got_accept = lanes[1].accepted; got_ambiguous = lanes[1].ambiguous; end
          default: begin got_accept = lanes[2].accepted; got_ambiguous = lanes[2].ambiguous; end
        endcase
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
    if (accepted_thirds < PAIRS || ambiguous_thirds < PAIRS) begin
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
