// Correlator and loop filter per pair: points, lag sums, peaks, residuals, PI filters

class fortepiano_correlator_model;

  // Profiles by forward position
  int forward_points[POINTS];
  int reverse_points[POINTS];
  bit forward_valid;
  bit reverse_complete;

  // Window being taken
  bit window_forward;
  bit window_ok;
  int window_taken;
  int window_luma[WINDOW_SAMPLES];

  // Filters and status
  pi_t phase_filter;
  pi_t nl_filter;
  logic [27:0] corr_phase;
  logic [15:0] corr_nl;
  bit [2:0] accepted_status;
  bit [2:0] ambiguous_status;
  logic [15:0] residual_status;

  // Expected residual of the pair, carried from the last accepted third 1, with
  // phases in units of 2^7
  bit          anchor_known;
  bit          carry_run;
  bit          anchor_trusted;
  int          accept_run;
  longint      anchor_phase;
  int          anchor_residual;
  int          miss_count;
  longint      phase_now;
  int          expected;

  function new();
    reset();
  endfunction

  function void reset();
    foreach (forward_points[k]) forward_points[k] = 0;
    foreach (reverse_points[k]) reverse_points[k] = 0;
    forward_valid = 0;
    reverse_complete = 0;
    window_forward = 0;
    window_ok = 0;
    window_taken = 0;
    foreach (window_luma[i]) window_luma[i] = 0;
    phase_filter = '{integ: 0, out: 0};
    nl_filter = '{integ: 0, out: 0};
    corr_phase = 0;
    corr_nl = 0;
    accepted_status = 0;
    ambiguous_status = 0;
    residual_status = 0;
    anchor_known = 0;
    carry_run = 0;
    anchor_trusted = 0;
    accept_run = 0;
    anchor_phase = 0;
    anchor_residual = 0;
    miss_count = 0;
    phase_now = 0;
    expected = 0;
  endfunction

  // At each pair start, with the phase applied to the pair and inc as they stand
  // in the pair start's cycle
  function void start_pair(logic [27:0] corr_applied, logic [15:0] offset, logic [31:0] inc);
    longint moved;
    longint size;
    longint dividend;
    longint quotient;
    phase_now = (longint'($signed(corr_applied)) >>> 7) + longint'($signed(offset)) * 32;
    moved = phase_now - anchor_phase;
    size = (moved < 0) ? -moved - 1 : moved;
    dividend = (size >= (64'sd1 <<< 21)) ? (64'sd1 <<< 21) - 1 : size;
    quotient = (dividend <<< 13) / longint'(inc[19:0]);
    if (quotient > 8191)
      quotient = 8191;
    expected = anchor_residual - int'((moved < 0) ? -quotient : quotient);
  endfunction

  function bit expect_outside();
    return anchor_known && anchor_trusted && (expected < -(LAGS * 128 - 64) || expected > LAGS * 128 - 320);
  endfunction

  // Samples taken while not locked are lost, so their window cannot be used
  function void add_sample(logic [23:0] rgb, bit forward, bit first, bit last, bit lock);
    int n;
    int point;

    if (first) begin
      window_forward = forward;
      window_ok = 1;
      window_taken = 0;
      if (forward)
        forward_valid = 0;
      else
        reverse_complete = 0;
    end
    if (!lock) begin
      window_ok = 0;
    end else begin
      if (window_taken < WINDOW_SAMPLES)
        window_luma[window_taken] = luma(rgb);
      window_taken++;
      if (window_taken == WINDOW_SAMPLES && window_ok) begin
        for (n = 0; n < POINTS; n++) begin
          point = gradient_point(window_luma, n, window_forward);
          if (window_forward)
            forward_points[n] = point;
          else
            reverse_points[POINTS - 1 - n] = point;
        end
      end
    end

    if (last) begin
      if (window_forward)
        forward_valid = window_ok && window_taken == WINDOW_SAMPLES;
      else
        reverse_complete = window_ok && window_taken == WINDOW_SAMPLES;
    end
  endfunction

  function pair_result_t finish_pair(int grid, bit grid_valid, bit lock_fell, bit loop_en,
                                     int min_peak, int ambiguity, logic [15:0] loop_gains);
    pair_result_t r;
    sums_t sums;
    longint third[LAGS];
    peak_t peak;
    bit carried;
    bit agrees;
    bit forward_detail;
    bit reverse_detail;

    r.measured = forward_valid && reverse_complete && grid_valid && !lock_fell;
    r.passed = 0;
    r.accepted = 0;
    r.ambiguous = 0;
    r.outside = 0;
    r.second_found = 0;
    r.rp = 0;
    r.rn = 0;
    foreach (r.lstar[t]) begin
      r.lstar[t] = 0;
      r.lag[t] = 0;
      r.second[t] = 0;
    end
    foreach (r.s[t, l]) r.s[t][l] = 0;

    if (r.measured) begin
      sums = lag_sums(reverse_points, forward_points);
      r.s = sums.s;
      for (int t = 0; t < 3; t++) begin
        for (int l = 0; l < LAGS; l++) third[l] = sums.s[t][l];
        peak = peak_pick(third, min_peak, ambiguity);
        r.passed[t] = peak.passed;
        r.accepted[t] = peak.accepted;
        r.ambiguous[t] = peak.ambiguous;
        r.second_found[t] = peak.second_found;
        r.second[t] = peak.second;
        r.lstar[t] = peak.lstar;
        r.lag[t] = peak.lag;
      end
      r.outside = expect_outside();
      if (r.outside) begin
        r.accepted = 0;
        r.ambiguous = 0;
      end
      r.rp = r.lag[1] - grid;
      r.rn = ((r.lag[0] + r.lag[2]) >>> 1) - r.lag[1];
      accepted_status = r.accepted;
      ambiguous_status = r.ambiguous;
    end

    // Residuals and filters. An ambiguous third 1 lets the phase filter take the
    // expected residual of a trusted anchor from when it or RESIDUAL first lies
    // beyond +-64 while third 1 stays ambiguous.
    carried = r.measured && anchor_trusted && !expect_outside() && r.ambiguous[1] &&
              (carry_run || expected > 64 || expected < -64 ||
               $signed(residual_status) > 64 || $signed(residual_status) < -64);
    if (!r.accepted[1])
      r.rp = expected;
    r.rp_valid = r.measured && loop_en && (r.accepted[1] || carried);
    r.rn_valid = r.measured && loop_en && (&r.accepted);
    if (r.rp_valid) begin
      phase_filter = pi_update(phase_filter, r.rp, int'(loop_gains[3:0]), int'(loop_gains[7:4]), 28);
      residual_status = 16'(saturate(r.rp, 16));
    end

    // Anchor of the expected residual
    if (r.measured) begin
      carry_run = carried;
      agrees = anchor_known && r.lag[1] - grid - expected <= 128 && r.lag[1] - grid - expected >= -128;

      // a black or flat line in the middle third says nothing of the pairing
      forward_detail = 0;
      reverse_detail = 0;
      for (int k = THIRD_POINTS; k < 2 * THIRD_POINTS; k++) begin
        forward_detail |= forward_points[k] != 0;
        reverse_detail |= reverse_points[k] != 0;
      end
      if (r.accepted[1]) begin
        anchor_phase = phase_now;
        anchor_residual = r.lag[1] - grid;
        anchor_known = 1;

        // an accept that agrees goes on with the track, and any other starts a new one
        if (!agrees) begin
          anchor_trusted = 0;
          accept_run = 1;
        end else begin
          if (accept_run >= 6)
            anchor_trusted = 1;
          if (accept_run != 7)
            accept_run++;
        end
        miss_count = 0;
      end else if (forward_detail && reverse_detail) begin
        // third 1 failing the peak rules where its peak was expected, away from the
        // window's ends, three pairs running, drops the anchor
        if (r.ambiguous[1] || !anchor_known || expect_outside() ||
            expected < -(LAGS * 128 - 256) || expected > LAGS * 128 - 512) begin
          miss_count = 0;
        end else if (miss_count == 2) begin
          anchor_known = 0;
          anchor_trusted = 0;
          accept_run = 0;
          miss_count = 0;
        end else begin
          miss_count++;
        end
      end
    end
    if (r.rn_valid)
      nl_filter = nl_update(nl_filter, r.rn, int'(loop_gains[11:8]), int'(loop_gains[15:12]));
    corr_phase = 28'(phase_filter.out);
    corr_nl = 16'(nl_filter.out);
    r.corr_phase = corr_phase;
    r.corr_nl = corr_nl;

    forward_valid = 0;
    reverse_complete = 0;
    return r;
  endfunction

endclass
