// Reference model of the Fortepiano-LBS datapath, from the specification
//
// API (compile this file with model/ on the include path; the classes are included below)
//
//   Functions, bit-exact:
//     sin_table(i)                             SIN[i], i = 0 to 257
//     scan_theta(phase, corr_phase, offset)    displayed phase theta
//     scan_law(theta, gain, corr_nl, forward)  scan_t: s, t, p, pc, idx, frac
//     tap_pixel(idx, k)                        pixel of tap k (0 to 3), clamped to the line
//     catmull_rom(frac)                        weights_t: w[0:3] in Q12
//     resample(taps, frac)                     RGB sample from four tap pixels
//     line_sample(line, idx, frac)             RGB sample with the taps taken from a line
//     luma(rgb), gradient_point(y, n, fwd)     luminance, and point n of a window's lumas
//     mul(a, b), mul_dropped(a, b)             truncated product (a*b - D)/64 and D
//     lag_sums(r, f)                           sums_t: S[3][LAGS], r and f by forward position
//     peak_pick(s, min_peak, ambiguity)        peak_t: passed, accepted, ambiguous, lstar, lag (Q8),
//                                              second_found and second (S2)
//     grid_lag(inc, f_fwd, f_rev)              grid offset in Q8 points
//     saturate(x, bits), pi_update(state, r, kp, ki, bits)
//     nl_update(state, r, kp, ki)               the nonlinearity filter, with quarter terms
//
//   fortepiano_position_model, cycle-exact per clk_core rising edge:
//     reset()                                  core reset state; the next edge is a sample slot
//     set_controls(gain, phase_offset, loop_gains, min_peak, ambiguity)
//       at the control load, after that edge's step. GAIN and PHASE_OFFSET are copied at the
//       next pair start, LOOP_GAINS, MIN_PEAK and AMBIGUITY at the edge that ends the first
//       cycle of the next sweep. Every copy takes the request from before its edge, so a
//       request made at the edge of a load point waits for the next one.
//     reset_controls()                         control values back to reset (rst_n only)
//     set_loop_outputs(corr_phase, corr_nl)    held at the next pair start, applied at the one after
//     step(mir_zc, mir_lock) -> position_step_t
//       Call once per edge from the first edge after the core reset ends (las_clk rises there),
//       with mir_zc and mir_lock as sampled at that edge. Fields are the state after the edge.
//       strobe = 1 when a window sample's strobe register loads at this edge, with the sample
//       in smp (idx, frac, forward, first, last, lock, window, sample, theta, start_offset, and
//       the gain, phase_offset and corr_nl that its scan law used).
//       The pad flops load that sample PAD_DELAY_CYCLES edges later. On the last strobe of a
//       pair's reverse window smp.grid_valid, smp.grid_lag and smp.pair_lock_fell are set.
//
//   fortepiano_correlator_model, per pair:
//     reset()
//     add_sample(rgb, forward, first, last, lock)   every window sample, in order
//     finish_pair(grid_lag, grid_valid, lock_fell, loop_en, min_peak, ambiguity, loop_gains)
//       -> pair_result_t, after the reverse window's last sample, with the filter's copies of
//       that sample's step; updates the PI filters and the status fields accepted_status,
//       ambiguous_status, residual_status, corr_phase, corr_nl
//
//   fortepiano_line_store_model, slot policy at line granularity:
//     reset(), line_start(line_id), pixels(count), line(line_id, pixel_count)
//     sweep_start() -> sweep_start_t: blank, repeat_line, slot, line_id of the displayed line
//     drops, repeats, discards, displayed_slot, displayed_line, state[4], slot_line[4]

`ifndef FORTEPIANO_LAGS
`define FORTEPIANO_LAGS 8  // lags of the correlator, set by each level's design description
`endif

package fortepiano_model_pkg;

  // Sizes
  localparam int LAGS = `FORTEPIANO_LAGS;
  localparam int LINE_PIXELS = 848;
  localparam int WINDOW_SAMPLES = 1320;
  localparam int POINTS = 330;
  localparam int THIRD_POINTS = 110;
  localparam int CENTRE_Q8 = 108416;
  localparam longint LAST_PIXEL = 847;
  localparam int PAD_DELAY_CYCLES = 11;

  // Slots from the sample slot whose phase (the value before its edge) gives a sample to the
  // slot whose edge loads that sample's strobe. The implementation fixes this pipeline offset,
  // so it is kept here as the one value to change.
  localparam int STROBE_DELAY_SLOTS = 3;

  // Phase lock
  localparam logic [31:0] INC_MIN = 32'h0009_1C00;
  localparam logic [31:0] INC_MAX = 32'h000A_8000;
  localparam logic [31:0] INC_RESET = 32'h0009_D495;
  localparam longint LOCK_ERR_GOOD = 64'd1 << 22;
  localparam longint LOCK_ERR_LOST = 64'd1 << 24;
  localparam int LOCK_EVENTS = 4;
  localparam int ZC_LOW_MIN = 1024;

  // Ring reset values
  localparam logic [15:0] GAIN_RESET = 16'hE000;
  localparam logic [15:0] LOOP_GAINS_RESET = 16'h019B;
  localparam logic [15:0] PHASE_OFFSET_RESET = 16'h0000;
  localparam int MIN_PEAK_RESET = 1;
  localparam int AMBIGUITY_RESET = 0;

  // Ambiguity ratio N/128 for each AMBIGUITY code
  localparam int AMBIGUITY_N [1:7] = '{32, 48, 64, 80, 96, 112, 127};

  typedef struct {
    int s;
    int t;
    int p;
    int pc;
    int idx;
    int frac;
  } scan_t;

  typedef struct {
    int w[4];
  } weights_t;

  typedef struct {
    longint s[3][LAGS];
  } sums_t;

  typedef struct {
    bit passed;
    bit accepted;
    bit ambiguous;
    bit second_found;
    longint second;
    int lstar;
    int lag;
  } peak_t;

  typedef struct {
    longint integ;
    longint out;
  } pi_t;

  typedef struct {
    int window;
    int sample;
    bit forward;
    bit first;
    bit last;
    bit lock;
    int idx;
    int frac;
    logic [31:0] theta;
    logic [15:0] gain;
    logic [15:0] phase_offset;
    logic [15:0] corr_nl;
    longint start_offset;
    bit grid_valid;
    int grid_lag;
    bit pair_lock_fell;
  } window_sample_t;

  typedef struct {
    longint cycle;
    bit slot;
    bit edge_event;
    bit locked;
    bit sweep_start;
    bit pair_start;
    bit sweep_dir;
    logic [31:0] phase;
    logic [31:0] inc;
    logic [15:0] loop_gains;
    logic [7:0]  min_peak;
    logic [2:0]  ambiguity;
    logic [27:0] corr_phase_applied;
    logic [15:0] corr_nl_applied;
    bit strobe;
    window_sample_t smp;
  } position_step_t;

  typedef struct {
    bit measured;
    longint s[3][LAGS];
    bit [2:0] passed;
    bit [2:0] accepted;
    bit [2:0] ambiguous;
    bit outside;
    bit [2:0] second_found;
    longint second[3];
    int lstar[3];
    int lag[3];
    int rp;
    bit rp_valid;
    int rn;
    bit rn_valid;
    logic [27:0] corr_phase;
    logic [15:0] corr_nl;
  } pair_result_t;

  typedef enum int {SLOT_FREE, SLOT_WRITING, SLOT_COMPLETE, SLOT_DISPLAYED} slot_state_e;

  typedef struct {
    bit blank;
    bit repeat_line;
    int slot;
    int line_id;
  } sweep_start_t;

  // Integer helpers
  function automatic longint clamp(longint x, longint lo, longint hi);
    if (x < lo) return lo;
    if (x > hi) return hi;
    return x;
  endfunction

  function automatic longint saturate(longint x, int bits);
    longint hi;
    hi = (64'sd1 <<< (bits - 1)) - 1;
    return clamp(x, -hi - 1, hi);
  endfunction

  function automatic longint sext(longint x, int bits);
    longint mask;
    mask = (64'sd1 <<< bits) - 1;
    x = x & mask;
    if (x[bits - 1]) x = x - (64'sd1 <<< bits);
    return x;
  endfunction

  // Sine quarter table
  function automatic int sin_table(int i);
    real x;
    if (i >= 256) return 32767;
    x = 32767.0 * $sin(3.14159265358979323846 * i / 512.0);
    return int'($floor(x + 0.5));
  endfunction

  // Scan law
  function automatic logic [31:0] scan_theta(logic [31:0] phase, logic [27:0] corr_phase,
                                             logic [15:0] phase_offset);
    logic [31:0] corr;
    logic [31:0] offset;
    corr = {{4{corr_phase[27]}}, corr_phase};
    offset = {{16{phase_offset[15]}}, phase_offset} << 12;
    return phase + corr + offset;
  endfunction

  function automatic scan_t scan_law(logic [31:0] theta, logic [15:0] gain, logic [15:0] corr_nl,
                                     bit forward);
    scan_t r;
    int q;
    int u;
    int v;
    int i;
    int f;
    int mag;
    longint p;
    longint nl;

    q = int'(theta[31:30]);
    u = int'(theta[29:14]);
    v = (q == 1 || q == 3) ? 65536 - u : u;
    i = v >> 8;
    f = v & 255;
    mag = sin_table(i) + (((sin_table(i + 1) - sin_table(i)) * f) >> 8);
    r.s = (q >= 2) ? -mag : mag;

    r.t = int'((longint'(r.s) * r.s) >>> 15) - 16384;
    nl = (longint'(r.t) * longint'($signed(corr_nl))) >>> 15;
    p = longint'(CENTRE_Q8) + ((longint'(r.s) * longint'(gain)) >>> 14) + (forward ? nl : -nl);
    r.p = int'(p);
    r.pc = int'(clamp(p, 0, LAST_PIXEL * 256));
    r.idx = r.pc >> 8;
    r.frac = r.pc & 255;
    return r;
  endfunction

  // Resampler
  function automatic int tap_pixel(int idx, int k);
    longint pixel;
    pixel = longint'(idx) + longint'(k) - 1;
    return int'(clamp(pixel, 0, LAST_PIXEL));
  endfunction

  function automatic weights_t catmull_rom(int frac);
    weights_t r;
    longint t1;
    longint t2;
    longint t3;
    t1 = longint'(frac);
    t2 = t1 * t1;
    t3 = (t2 * t1) >> 8;
    r.w[0] = int'((-t3 + 2 * t2 - 256 * t1) >>> 5);
    r.w[1] = int'((3 * t3 - 5 * t2 + 131072) >>> 5);
    r.w[2] = int'((-3 * t3 + 4 * t2 + 256 * t1) >>> 5);
    r.w[3] = int'((t3 - t2) >>> 5);
    return r;
  endfunction

  function automatic logic [23:0] resample(logic [23:0] taps[4], int frac);
    weights_t weights;
    logic [23:0] out;
    weights = catmull_rom(frac);
    for (int c = 0; c < 3; c++) begin
      longint acc;
      acc = 0;
      for (int k = 0; k < 4; k++)
        acc += longint'(weights.w[k]) * longint'(taps[k][8 * c +: 8]);
      out[8 * c +: 8] = 8'(clamp((acc + 2048) >>> 12, 0, 255));
    end
    return out;
  endfunction

  function automatic logic [23:0] line_sample(logic [23:0] line[LINE_PIXELS], int idx, int frac);
    logic [23:0] taps[4];
    for (int k = 0; k < 4; k++)
      taps[k] = line[tap_pixel(idx, k)];
    return resample(taps, frac);
  endfunction

  // Luminance and gradient points
  function automatic int luma(logic [23:0] rgb);
    return 77 * int'(rgb[23:16]) + 150 * int'(rgb[15:8]) + 29 * int'(rgb[7:0]);
  endfunction

  // Four lumas after the point's centre minus the four before it. The two samples
  // beyond each end of the window repeat the window's first two and last two.
  function automatic int gradient_point(int y[WINDOW_SAMPLES], int n, bit forward);
    int right;
    int left;
    int k;
    right = 0;
    left = 0;
    for (int j = 2; j <= 5; j++) begin
      k = 4 * n + j;
      right += y[(k < WINDOW_SAMPLES) ? k : k - 2];
    end
    for (int j = -2; j <= 1; j++) begin
      k = 4 * n + j;
      left += y[(k >= 0) ? k : k + 2];
    end
    return forward ? (right - left) >>> 3 : (left - right) >>> 3;
  endfunction

  // Truncated Baugh-Wooley product
  function automatic int mul_dropped(int a, int b);
    logic [15:0] abits;
    logic [15:0] bbits;
    int d;
    abits = 16'(a);
    bbits = 16'(b);
    d = 0;
    for (int i = 0; i < 6; i++)
      for (int j = 0; j + i < 6; j++)
        if (abits[i] && bbits[j]) d += 1 << (i + j);
    return d;
  endfunction

  function automatic int mul(int a, int b);
    longint full;
    full = sext(longint'(a), 16) * sext(longint'(b), 16);
    return int'((full - longint'(mul_dropped(a, b))) / 64);
  endfunction

  // Lag sums per third
  function automatic sums_t lag_sums(int r[POINTS], int f[POINTS]);
    sums_t out;
    for (int t = 0; t < 3; t++)
      for (int l = 0; l < LAGS; l++) begin
        longint acc;
        acc = 0;
        for (int k = THIRD_POINTS * t; k < THIRD_POINTS * (t + 1); k++) begin
          int j;
          j = k + l - LAGS / 2;
          if (j >= 0 && j < POINTS) acc += longint'(mul(r[k], f[j]));
        end
        out.s[t][l] = acc;
      end
    return out;
  endfunction

  // Peak pick and interpolation
  function automatic bit secondary_peak(longint s[LAGS], int lstar, int l);
    if (l - lstar < 2 && lstar - l < 2) return 0;
    if (l > 0 && s[l] < s[l - 1]) return 0;
    if (l < LAGS - 1 && s[l] < s[l + 1]) return 0;
    return 1;
  endfunction

  function automatic peak_t peak_pick(longint s[LAGS], int min_peak, int ambiguity);
    peak_t r;
    longint a;
    longint b;
    longint c;
    r.lstar = 0;
    for (int l = 1; l < LAGS; l++)
      if (s[l] > s[r.lstar]) r.lstar = l;

    // Largest secondary peak
    r.second_found = 0;
    r.second = 0;
    for (int l = 0; l < LAGS; l++)
      if (secondary_peak(s, r.lstar, l) && (!r.second_found || s[l] > r.second)) begin
        r.second_found = 1;
        r.second = s[l];
      end

    r.passed = 0;
    r.accepted = 0;
    r.ambiguous = 0;
    r.lag = 0;
    if (r.lstar < 1 || r.lstar > LAGS - 2) return r;
    if (!(s[r.lstar] > s[r.lstar + 1])) return r;
    if (s[r.lstar] < longint'(min_peak) * (64'sd1 <<< 20)) return r;
    r.passed = 1;
    if (ambiguity != 0 && r.second_found &&
        128 * r.second >= longint'(AMBIGUITY_N[ambiguity]) * s[r.lstar]) begin
      r.ambiguous = 1;
      return r;
    end

    // Sums that alternate about the peak: its curvature more than 128/37 of it
    if (ambiguity != 0 && 128 * s[r.lstar] < 37 * (2 * s[r.lstar] - s[r.lstar - 1] - s[r.lstar + 1])) begin
      r.ambiguous = 1;
      return r;
    end

    a = s[r.lstar - 1];
    b = s[r.lstar];
    c = s[r.lstar + 1];
    r.accepted = 1;
    r.lag = (r.lstar - LAGS / 2) * 256 + int'((128 * (c - a)) / (2 * b - a - c));
    return r;
  endfunction

  // Grid offset
  function automatic int grid_lag(longint inc, longint f_fwd, longint f_rev);
    longint lag;
    lag = (256 * (2 * inc - f_fwd - f_rev)) / (8 * inc);
    if (lag > 64)
      lag = 64;
    if (lag < -64)
      lag = -64;
    return int'(lag);
  endfunction

  // PI filter
  function automatic pi_t pi_update(pi_t state, int r, int kp, int ki, int bits);
    pi_t next;
    next.integ = saturate(state.integ + longint'(r) * (64'sd1 <<< ki), bits);
    next.out = saturate(next.integ + longint'(r) * (64'sd1 <<< kp), bits);
    return next;
  endfunction

  function automatic pi_t nl_update(pi_t state, int r, int kp, int ki);
    pi_t next;
    next.integ = saturate(state.integ + ((longint'(r) * (64'sd1 <<< ki)) >>> 2), 16);
    next.out = saturate(next.integ + ((longint'(r) * (64'sd1 <<< kp)) >>> 2), 16);
    return next;
  endfunction

  `include "fortepiano_position_model.svh"
  `include "fortepiano_correlator_model.svh"
  `include "fortepiano_line_store_model.svh"

endpackage
