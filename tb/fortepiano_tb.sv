// Fortepiano-LBS chip testbench, checked against the reference model

`timescale 1ns/1ps

module fortepiano_tb;

  import fortepiano_model_pkg::*;

  // Pins
  logic        clk_core;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  wire         vid_clk;
  wire  [11:0] vid_data;
  wire         vid_de;
  wire         vid_hsync;
  wire         vid_vsync;
  wire         las_clk;
  wire         las_valid;
  wire  [23:0] las_data;
  wire         ring_clk;
  wire         ring_in;
  wire         ring_load;
  wire         ring_out;
  wire         mir_zc;
  wire         mir_lock;

  fortepiano_chip dut (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .vid_clk  (vid_clk),
    .vid_data (vid_data),
    .vid_de   (vid_de),
    .vid_hsync(vid_hsync),
    .vid_vsync(vid_vsync),
    .las_clk  (las_clk),
    .las_valid(las_valid),
    .las_data (las_data),
    .ring_clk (ring_clk),
    .ring_in  (ring_in),
    .ring_load(ring_load),
    .ring_out (ring_out),
    .mir_zc   (mir_zc),
    .mir_lock (mir_lock)
  );

  video_host host (
    .vid_clk  (vid_clk),
    .vid_data (vid_data),
    .vid_de   (vid_de),
    .vid_hsync(vid_hsync),
    .vid_vsync(vid_vsync)
  );

  mirror_driver mirror (
    .clk_core(clk_core),
    .mir_zc  (mir_zc),
    .mir_lock(mir_lock)
  );

  ring_master ring (
    .ring_clk (ring_clk),
    .ring_in  (ring_in),
    .ring_load(ring_load),
    .ring_out (ring_out)
  );

  bit  monitor_armed = 0;
  bit  pins_unjudged = 0;
  real period_ns = 0.0;

  laser_monitor laser (
    .clk_core (clk_core),
    .armed    (monitor_armed),
    .test_mode(test_mode),
    .period_ns(period_ns),
    .las_clk  (las_clk),
    .las_valid(las_valid),
    .las_data (las_data)
  );

  // ------------------------------------------------------------------
  // Constants

  localparam int      HISTORY = 64;
  localparam int      ERROR_LIMIT = 5;
  localparam int      PAIRED_BOUND_Q8 = 64;
  localparam longint  PHASE_LIMIT = (64'sd1 <<< 27) - 1;
  localparam int      PHASE_BASE = -1536;
  localparam int      CAPTURE_BOUND_Q8 = 64;
  localparam int      DECAY_BOUND_Q8 = 16;
  localparam int      SETTLE_PAIRS_LEAST = 20;

  // Capture steps at 18 kHz, where a point is 629 PHASE_OFFSET units. Both ends of the
  // capture range move out by one point for every two lags above 8, so each step keeps the
  // distance from its end that it has at 8 lags.
  localparam int      POINT_UNITS = 629;
  localparam int      RANGE_SHIFT = POINT_UNITS * (LAGS / 2 - 4);
  localparam int      CAPTURE_INSIDE_LOW = 32'sh0700 + RANGE_SHIFT;    // 0.40 point inside the low end
  localparam int      CAPTURE_INSIDE_HIGH = -32'sh0500 - RANGE_SHIFT;  // 0.22 point inside the high end
  localparam int      CAPTURE_OUTSIDE_LOW = 32'sh0A00 + RANGE_SHIFT;   // 0.32 point below the uncertain band
  localparam int      CAPTURE_OUTSIDE_HIGH = -32'sh0800 - RANGE_SHIFT; // 0.51 point above the uncertain band

  // PHASE_OFFSET sweep of the lags run over LAGS/2 points either way, rounded out to its
  // steps of 512, so that the peak crosses every lag of the window
  localparam int      LAG_SWEEP_LIMIT = 512 * ((POINT_UNITS * (LAGS / 2) + 511) / 512);
  localparam int      LAG_SWEEP_STEPS = 2 * LAG_SWEEP_LIMIT / 512 + 1;

  // Grating whose period at the line centre spans grating_points (LAGS/2 - 1 unless given),
  // with GAIN at reset and the mirror at 18 kHz
  localparam int      PERIODIC_POINTS = LAGS / 2 - 1;
  localparam real     CENTRE_PIXELS_PER_POINT = 3.378;

  // Scan angle per point at 18 kHz, and the forward point at the line centre, for placing
  // bars at the centre of each third
  localparam real     POINT_RADIANS = 6.2831853 * 8.0 * INC_RESET / 4294967296.0;
  localparam real     CENTRE_POINT = 164.625;

  localparam logic [15:0] LOOP_GAINS_FAST = 16'h01BB;
  localparam int      CONTROL_DELAY_CYCLES = 8;
  localparam int      SNAPSHOT_DELAY_CYCLES = 16;
  // The loop filter's status loads 43 + LAGS edges after the model's change at the end of the
  // pair's reverse window, and the snapshot comes SNAPSHOT_DELAY_CYCLES after the ring_load, so
  // a snapshot within this many cycles of a change may match the value before it
  localparam int      STATUS_SETTLE_CYCLES = 64 + LAGS;
  localparam int      BLANK_BOUND_CYCLES = 13;
  localparam realtime VIDEO_LATENCY_NS = 600.0;
  localparam realtime VIDEO_NOMINAL_NS = 300.0;
  localparam realtime RESET_MARGIN_NS = 400.0;
  localparam realtime VIDEO_PERIOD_NS = 25.0;
  localparam realtime SCAN_FLUSH_NS = 100000.0;
  localparam int      SCAN_CHECK_CYCLES = 600;

  // mir_zc changes on a falling edge, and the edge event of a rise falls on the third rising
  // edge after it, once it has passed the two synchronizer flops
  localparam real     EDGE_EVENT_DELAY_CYCLES = 2.5;
  localparam int      LOCK_BOUND_PERIODS = 23;
  localparam real     FIRST_VALID_BOUND_PERIODS = 23.5;
  localparam real     RELOCK_BOUND_PERIODS = 4.0;
  localparam int      WINDOW_GAP_LIMIT_CYCLES = 5000;

  localparam int PATTERN_WORKLOAD = 0;
  localparam int PATTERN_PAIRED = 1;
  localparam int PATTERN_FULL_SCALE = 2;
  localparam int PATTERN_BLACK = 3;
  localparam int PATTERN_SMOOTH = 4;
  localparam int PATTERN_PERIODIC = 5;
  localparam int PATTERN_BARS = 6;
  localparam int PATTERN_IMAGE = 7;
  localparam int PATTERN_MIDDLE = 8;
  localparam int RAMP_PIXELS = 6;

  localparam int LAND_NOW = 0;
  localparam int LAND_SWEEP = 1;
  localparam int LAND_MID_LINE = 2;
  localparam int LAND_PAIR_END = 3;
  localparam int LAND_MID_REVERSE = 4;
  localparam int LAND_RELEASE_LINE = 5;
  localparam int LAND_CLEAR_OF_UPDATE = 6;

  // Line kept by the store model against the reset intervals, or taken as lost
  localparam int LINE_JUDGED = 0;
  localparam int LINE_KEPT = 1;
  localparam int LINE_LOST = 2;

  // Loads around the end of a pair's reverse window, which lies about 340 cycles before the
  // pair start, so that status captures also fall while the loop filter works
  localparam int PAIR_END_OFFSETS [8] = '{-352, -340, -328, -316, -304, -292, -280, -268};
  localparam realtime PAIR_END_CLEARANCE_NS = 1500.0;

  // Status fields, in the order of the ring's status words
  localparam int F_DROPS = 0;
  localparam int F_REPEATS = 1;
  localparam int F_DISCARDS = 2;
  localparam int F_LOCKED = 3;
  localparam int F_BUSY = 4;
  localparam int F_DONE = 5;
  localparam int F_PASS = 6;
  localparam int F_REFUSED = 7;
  localparam int F_ACCEPTED = 8;
  localparam int F_FAIL = 9;
  localparam int F_CORR_PHASE = 10;
  localparam int F_CORR_NL = 11;
  localparam int F_RESIDUAL = 12;
  localparam int F_AMBIGUOUS = 13;
  localparam int FIELDS = 14;

  // ------------------------------------------------------------------
  // Run settings

  string test_name;
  string then_name;
  string then_tests [$];

  // +then= names one test or a comma-separated list, each run after the one before
  function automatic void split_then();
    int start;
    then_tests.delete();
    start = 0;
    for (int i = 0; i <= then_name.len(); i++)
      if (i == then_name.len() || then_name[i] == ",") begin
        if (i > start)
          then_tests.push_back(then_name.substr(start, i - 1));
        start = i + 1;
      end
  endfunction
  int    seed;
  int    fault_bank;
  int    fault_profile;
  int    fault_profile_address;
  int    fault_profile_bit;
  int    fault_profile_value;
  int    timeout_us;
  int    grating_points;
  int    bar_count;
  int    bar_last_percent;
  bit    ratio_log;
  string current_test;

  // ------------------------------------------------------------------
  // Bookkeeping

  int      error_count;
  int      windows_checked;
  int      samples_checked;
  int      valid_samples;
  int      status_reads;
  int      pairs_finished;
  int      pairs_measured;
  int      accepted_thirds_seen;
  bit      finished;
  bit      verbose;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == ERROR_LIMIT)
      $display("BENCH ERROR: stopping after %0d errors", ERROR_LIMIT);
  endfunction

  function automatic int signed_word(int value);
    return int'($signed(16'(value)));
  endfunction

  function automatic void note(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // In test mode las_data[11:0] carry the scan outputs, so only bits 23:12 are compared
  function automatic logic [23:0] judged(logic [23:0] data);
    return test_mode ? {data[23:12], 12'h000} : data;
  endfunction

  // ------------------------------------------------------------------
  // Core clock on absolute times, so 8.333 ns does not round to 8.334

  realtime core_next_edge;
  realtime last_posedge;

  initial begin
    clk_core = 0;
    last_posedge = 0;
    wait (period_ns > 0.0);
    core_next_edge = period_ns / 2.0;
    forever begin
      #(core_next_edge - $realtime);
      clk_core = ~clk_core;
      core_next_edge = core_next_edge + period_ns / 2.0;
    end
  end

  always @(posedge clk_core)
    last_posedge = $realtime;

  // ------------------------------------------------------------------
  // Reference models and the state the bench keeps beside them

  fortepiano_position_model   position;
  fortepiano_correlator_model correlator;
  fortepiano_line_store_model store;

  position_step_t step_now;
  sweep_start_t   sweep_now;
  bit             core_running;
  bit             reset_acted;
  bit             reset_expected;
  longint         tick;
  bit             las_before;
  bit             mirror_restart;
  bit             mirror_early;
  bit             mirror_started;
  int             pair_number;
  int             core_reset_pair;
  real            mirror_restart_turn;
  int             sweeps_seen;
  longint         locked_since_tick;

  // Edges on which the model's phase last entered each sweep, and each pair's start
  realtime        pair_start_edge;
  realtime        reverse_start_edge;
  realtime        pair_start_times [int];

  // Control words as written and as the core holds them
  logic [15:0] control_word [4];
  logic [15:0] core_control [4];
  logic [15:0] pending_control [4];
  bit          pending_valid;
  realtime     pending_time;

  // Control loads for the position model, on the third clk_core edge after each ring_load
  typedef struct {
    realtime     edge_time;
    logic [15:0] words [4];
  } control_load_t;

  control_load_t control_loads [$];
  logic [15:0]   model_control [4];

  function automatic bit core_out_en();
    return core_control[0][0];
  endfunction

  function automatic bit core_loop_en();
    return core_control[0][1];
  endfunction

  // ------------------------------------------------------------------
  // Lines sent by the host

  logic [23:0] sent_lines [HISTORY][LINE_PIXELS];
  int          sent_patterns [HISTORY];
  string       sent_contents [HISTORY];
  int          sent_points [HISTORY];

  // For the ratio log: forward positions and line contents of the pair, and the last pair
  // start at which the scan law's copies of GAIN or PHASE_OFFSET changed
  int          forward_positions [POINTS];
  int          forward_pattern;
  string       forward_content;
  string       reverse_content;
  int          forward_points;
  logic [15:0] scan_gain = GAIN_RESET;
  logic [15:0] scan_phase_offset = PHASE_OFFSET_RESET;
  int          scan_change_pair = -1;

  // Last line that a sweep showed, and that sweep's direction
  int          shown_line_id = -1;
  bit          shown_forward;

  int          next_line_id;
  int          video_pattern;
  int          edge_positions [$];

  typedef struct {
    realtime arrival;
    bit      complete;
    int      line_id;
    int      count;
    realtime hsync_launch;
    realtime first_launch;
    realtime last_launch;
    int      forced;
  } video_event_t;

  // Lines other than the usual one. A burst sends count pixels that each carry HSYNC and
  // DE, so each starts a line. A short line stops DE after count pixels. A cut line raises
  // VSYNC on pixel count and keeps DE high to the end of the line. A disarmed line raises
  // VSYNC on the pixel before its first, after HSYNC.
  typedef enum int {LINE_FULL, LINE_BURST, LINE_SHORT, LINE_CUT, LINE_DISARMED} line_kind_e;

  // A plan may wait for the slot states it needs when its first pixel reaches the store:
  // every slot taken and none writing, or one slot writing
  typedef enum int {NEED_NOTHING, NEED_STORE_FULL, NEED_SLOT_WRITING, NEED_ONLY_FREE} line_need_e;

  // NEED_ONLY_FREE waits until the given slot is the only free one, none writing
  typedef struct {
    line_kind_e kind;
    int         count;
    line_need_e need;
    int         slot;
  } line_plan_t;

  line_plan_t line_plans [$];
  event       plan_taken;

  video_event_t video_events [$];

  typedef struct {
    realtime from_time;
    realtime to_time;
  } interval_t;

  interval_t video_resets [$];
  interval_t hazards [$];

  // Fixed pseudo-random texture, the same on every line so that lines still pair
  function automatic logic [7:0] texture(int x, int plane);
    logic [31:0] hash;
    hash = 32'(x * 32'h9E3779B1 + plane * 32'h7F4A7C15);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    return hash[23:16];
  endfunction

  // Line image of PATTERN_IMAGE, filled from a stroke list or a grating
  logic [23:0] image_line [LINE_PIXELS];
  string       image_name;

  // Rows of the image. Lines are counted from 1 at the first line sent after show_rows, and a
  // line whose count modulo row_period is in row_black goes out black. The rows end when
  // another image is shown, since that renames it.
  int          row_period;
  int          row_black [$];
  int          row_first_line;
  string       row_image;

  function automatic void show_rows(int period, int black [$]);
    string list;
    row_period = period;
    row_black = black;
    row_first_line = next_line_id;
    list = "";
    foreach (black[n])
      list = {list, (n == 0) ? "" : ",", $sformatf("%0d", black[n])};
    image_name = $sformatf("%s:rows:%0d:%s", image_name, period, list);
    row_image = image_name;
    note($sformatf("rows of %0d lines from line %0d, black where the line count modulo %0d is %s", period,
                   next_line_id, period, list));
  endfunction

  function automatic int line_pattern(int line_id);
    if (video_pattern != PATTERN_IMAGE || row_period == 0 || image_name != row_image)
      return video_pattern;
    foreach (row_black[n])
      if ((line_id - row_first_line + 1) % row_period == row_black[n])
        return PATTERN_BLACK;
    return video_pattern;
  endfunction

  function automatic logic [23:0] pixel_value(int pattern, int line_id, int x);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    bit         high;
    int         ramp;
    if (pattern == PATTERN_IMAGE)
      return image_line[x];
    high = 0;
    ramp = 0;
    foreach (edge_positions[n]) begin
      if (x >= edge_positions[n]) high = ~high;
      if (x >= edge_positions[n] && x < edge_positions[n] + RAMP_PIXELS)
        ramp = high ? x - edge_positions[n] : RAMP_PIXELS - (x - edge_positions[n]);
      else if (x >= edge_positions[n] + RAMP_PIXELS)
        ramp = high ? RAMP_PIXELS : 0;
    end
    case (pattern)
      PATTERN_WORKLOAD: begin
        red = ((x / 37) % 2 == 1) ? 8'd190 + texture(x, 1) % 64 : 8'd8 + texture(x, 1) % 64;
        green = texture(x, 2);
        blue = 8'(line_id);
      end
      PATTERN_PAIRED: begin
        red = 8'(20 + 215 * ramp / RAMP_PIXELS);
        green = red;
        blue = 8'(line_id);
      end
      PATTERN_SMOOTH: begin
        red = 8'(128 + 110.0 * $sin(6.2831853 * x / 90.0) + 15.0 * $sin(6.2831853 * x / 23.0));
        green = red;
        blue = 8'(line_id);
      end
      PATTERN_MIDDLE: begin
        // The smooth content over pixels 340 to 507 alone, inside the middle third, so that the
        // outer thirds are black and the nonlinearity filter never updates
        red = (x >= 340 && x < 508) ? 8'(128 + 110.0 * $sin(6.2831853 * x / 90.0) + 15.0 * $sin(6.2831853 * x / 23.0)) : 8'd0;
        green = red;
        blue = 8'd0;
      end
      PATTERN_PERIODIC: begin
        red = 8'(128 + 100.0 * $sin(6.2831853 * x / (grating_points * CENTRE_PIXELS_PER_POINT)));
        green = red;
        blue = 8'(line_id);
      end
      PATTERN_BARS: begin
        red = 8'(bars_level(x));
        green = red;
        blue = 8'(line_id);
      end
      PATTERN_FULL_SCALE: begin
        red = high ? 8'd255 : 8'd0;
        green = red;
        blue = red;
      end
      default: begin
        red = 0;
        green = 0;
        blue = 0;
      end
    endcase
    return {red, green, blue};
  endfunction

  // bar_count raised-cosine bars, grating_points apart in the points of each third's centre,
  // on a flat ground around each third's centre. Their lag sums have a secondary peak of
  // about (bar_count - 1) / bar_count of the peak. With two bars and the last one at a share w
  // of the first one's height, the ratio is about w / (1 + w^2).
  function automatic real bars_level(int x);
    for (int t = 0; t < 3; t++) begin
      real angle;
      real centre;
      real spacing;
      real u;
      angle = POINT_RADIANS * (110.0 * t + 54.5 - CENTRE_POINT);
      centre = 423.5 + 448.0 * $sin(angle);
      spacing = grating_points * CENTRE_PIXELS_PER_POINT * $cos(angle);
      u = (x - centre) / spacing + bar_count / 2.0;
      if (u >= 0.0 && u < bar_count - 1)
        return 40.0 + 90.0 * (1.0 - $cos(6.2831853 * u));
      if (u >= bar_count - 1 && u < bar_count)
        return 40.0 + 0.9 * bar_last_percent * (1.0 - $cos(6.2831853 * u));
    end
    return 40.0;
  endfunction

  // Edges at least 24 pixels apart, in every third of the line
  task automatic make_edges();
    int x;
    edge_positions.delete();
    x = 12 + $urandom_range(0, 11);
    while (x < LINE_PIXELS - 12) begin
      edge_positions.push_back(x);
      x += 24 + $urandom_range(0, 40);
    end
  endtask

  function automatic logic [23:0] expected_sample(int line_id, int idx, int frac);
    logic [23:0] taps [4];
    for (int k = 0; k < 4; k++)
      taps[k] = sent_lines[line_id % HISTORY][tap_pixel(idx, k)];
    return resample(taps, frac);
  endfunction

  // ------------------------------------------------------------------
  // Sweep starts predicted from the model's phase and increment

  function automatic int predicted_sweep_starts(output realtime starts [4]);
    longint p;
    longint i;
    longint first;
    real    spacing;
    if (!core_running)
      return 0;
    p = longint'(step_now.phase);
    i = longint'(step_now.inc);
    first = -1;
    foreach (starts[n])
      starts[n] = 0;
    for (int b = 0; b < 2; b++) begin
      longint boundary;
      longint distance;
      longint cycles;
      boundary = (b == 0) ? 64'h4000_0000 : 64'hC000_0000;
      distance = (boundary - p) & 64'hFFFF_FFFF;
      if (distance == 0)
        distance = 64'h1_0000_0000;
      cycles = (distance + i - 1) / i;
      if (first < 0 || cycles < first)
        first = cycles;
    end
    spacing = 2147483648.0 / real'(i);
    for (int n = 0; n < 4; n++)
      starts[n] = last_posedge + (real'(first) + n * spacing) * period_ns;
    return 4;
  endfunction

  // A video event at the line store in [from, to] must keep clear of sweep starts,
  // of the landing of status frames after them, and of resets
  function automatic bit video_time_safe(realtime from_time, realtime to_time);
    realtime starts [4];
    int      count;
    count = predicted_sweep_starts(starts);
    for (int n = 0; n < count; n++)
      if (from_time <= starts[n] + 260.0 * period_ns && to_time >= starts[n] - 12.0 * period_ns)
        return 0;
    return hazard_free(from_time, to_time);
  endfunction

  function automatic bit hazard_free(realtime from_time, realtime to_time);
    foreach (hazards[n])
      if (from_time <= hazards[n].to_time && to_time >= hazards[n].from_time)
        return 0;
    return 1;
  endfunction

  function automatic bit in_video_reset(realtime from_time, realtime to_time);
    foreach (video_resets[n])
      if (from_time <= video_resets[n].to_time + RESET_MARGIN_NS &&
          to_time >= video_resets[n].from_time - RESET_MARGIN_NS)
        return 1;
    return 0;
  endfunction

  function automatic void add_hazard(realtime from_time, realtime to_time);
    interval_t span;
    span.from_time = from_time;
    span.to_time = to_time;
    hazards.push_back(span);
    while (hazards.size() > 16)
      void'(hazards.pop_front());
  endfunction

  // ------------------------------------------------------------------
  // Video stream

  // Slot states once the video events on their way have reached the store
  function automatic fortepiano_line_store_model predicted_store();
    fortepiano_line_store_model probe;
    probe = new store;
    foreach (video_events[n])
      if (video_events[n].forced == LINE_LOST)
        continue;
      else if (!video_events[n].complete)
        repeat (video_events[n].count)
          probe.line_start(video_events[n].line_id);
      else
        probe.pixels(video_events[n].count - 1);
    return probe;
  endfunction

  // A burst that needs a full store goes out only if no sweep start can free a slot before
  // it ends, and is cut short to fit.
  localparam int BURST_LEAD = 4;
  localparam int BURST_SHORTEST = 40;

  function automatic bit store_full(fortepiano_line_store_model probe);
    if (probe.writing_slot >= 0)
      return 0;
    foreach (probe.state[n])
      if (probe.state[n] == SLOT_FREE)
        return 0;
    return 1;
  endfunction

  function automatic bit plan_ready(inout line_plan_t plan, input realtime video_period);
    fortepiano_line_store_model probe;
    int      count;
    if (plan.need == NEED_NOTHING)
      return 1;
    if (!core_running)
      return 0;
    probe = predicted_store();
    if (plan.need == NEED_ONLY_FREE) begin
      if (probe.writing_slot >= 0)
        return 0;
      foreach (probe.state[n])
        if ((probe.state[n] == SLOT_FREE) != (n == plan.slot))
          return 0;
      // The next line start must come before a sweep start can free a second slot
      return video_time_safe($realtime, $realtime + (line_hsync + line_back_porch + plan.count + BURST_LEAD + 40) *
                                        video_period + VIDEO_LATENCY_NS);
    end
    if (plan.need == NEED_STORE_FULL && !store_full(probe))
      return 0;
    // A writing slot stays so over sweep starts, so that burst may wait for one to pass
    if (plan.need == NEED_SLOT_WRITING)
      return probe.writing_slot >= 0;
    for (count = plan.count; count >= BURST_SHORTEST; count -= 20)
      if (video_time_safe($realtime, $realtime + (BURST_LEAD + count) * video_period + VIDEO_LATENCY_NS))
        break;
    if (count < BURST_SHORTEST)
      return 0;
    plan.count = count;
    return 1;
  endfunction

  bit      video_enabled;
  int      line_total;
  int      line_hsync;
  int      line_back_porch;
  int      vsync_every;
  realtime video_stop_ns;
  bit      video_resync;
  realtime current_first_launch;
  realtime current_last_launch;
  int      lines_sent;
  int      guard_delays;

  // A line whose first pixel, with HSYNC and DE, is launched on the vid_clk rising edge at
  // timed_line_time. Lines that would run into it are held back until it has gone.
  bit      timed_line_requested;
  bit      timed_line_waiting;
  bit      video_paused;
  realtime timed_line_time;
  bit      timed_line_exact;
  int      timed_line_forced;
  int      timed_line_id;

  task automatic send_timed_line();
    int          line_id;
    int          pattern;
    realtime     video_period;
    video_event_t start_event;
    video_event_t end_event;
    video_period = 2.0 * host.half_period();
    line_id = next_line_id;
    next_line_id++;
    timed_line_id = line_id;
    pattern = line_pattern(line_id);
    sent_patterns[line_id % HISTORY] = pattern;
    sent_contents[line_id % HISTORY] = pattern_name(pattern);
    sent_points[line_id % HISTORY] = grating_points;
    for (int x = 0; x < LINE_PIXELS; x++)
      sent_lines[line_id % HISTORY][x] = pixel_value(pattern, line_id, x);
    // An exact line may start off the vid_clk grid, which one stretched low phase reaches
    if (timed_line_exact) begin
      while ($realtime + 3.5 * video_period < timed_line_time)
        host.launch(24'h0, 0, 0, 0);
      host.align(timed_line_time);
    end else begin
      while ($realtime + 1.5 * video_period < timed_line_time)
        host.launch(24'h0, 0, 0, 0);
    end
    start_event.arrival = timed_line_time + VIDEO_NOMINAL_NS;
    start_event.complete = 0;
    start_event.line_id = line_id;
    start_event.count = 1;
    start_event.hsync_launch = timed_line_time;
    start_event.first_launch = timed_line_time;
    start_event.last_launch = timed_line_time + (LINE_PIXELS - 1) * video_period;
    start_event.forced = timed_line_forced;
    end_event = start_event;
    end_event.arrival = start_event.last_launch + VIDEO_NOMINAL_NS;
    end_event.complete = 1;
    end_event.count = LINE_PIXELS;
    video_events.push_back(start_event);
    video_events.push_back(end_event);
    for (int x = 0; x < LINE_PIXELS; x++) begin
      host.launch(sent_lines[line_id % HISTORY][x], 1, x == 0, 0);
      if (x == 0 && ($realtime - timed_line_time > 0.5 || timed_line_time - $realtime > 0.5))
        fail($sformatf("the timed line's first pixel went out at %0.3f ns, not at %0.3f ns", $realtime,
                       timed_line_time));
    end
    repeat (line_back_porch)
      host.launch(24'h0, 0, 0, 0);
    if (timed_line_forced == LINE_KEPT)
      note($sformatf("line %0d launched from the vid_clk edge at %0.3f us, to be kept", line_id, timed_line_time / 1000.0));
    else if (timed_line_forced == LINE_LOST)
      note($sformatf("line %0d launched from the vid_clk edge at %0.3f us, to be lost", line_id, timed_line_time / 1000.0));
    timed_line_time = 0;
    timed_line_exact = 0;
    lines_sent++;
  endtask

  task automatic video_stream();
    forever begin
      int      extra;
      int      line_id;
      int      pattern;
      realtime now;
      realtime video_period;
      realtime hsync_launch;
      realtime first_launch;
      realtime last_launch;
      int      hsync_cycles;
      int      back_cycles;
      int      lead;
      bit      resync;
      bit      vsync_line;
      line_plan_t plan;
      int      pushed;
      bit      align;

      wait (video_enabled);
      if (timed_line_requested) begin
        timed_line_waiting = 1;
        wait (timed_line_time > 0);
        timed_line_waiting = 0;
        send_timed_line();
        timed_line_requested = 0;
        continue;
      end
      if (video_paused) begin
        @(posedge vid_clk);
        continue;
      end
      if (video_stop_ns > 0) begin
        realtime duration;
        duration = video_stop_ns;
        video_stop_ns = 0;
        note($sformatf("vid_clk stopped for %0.1f us", duration / 1000.0));
        host.stop(duration);
      end

      // Plan the line, adding blanking until its events keep clear of the hazards
      @(posedge vid_clk);
      resync = video_resync;
      video_resync = 0;
      plan.kind = LINE_FULL;
      plan.count = LINE_PIXELS;
      plan.need = NEED_NOTHING;
      align = 0;
      if (!resync && line_plans.size() > 0) begin
        plan = line_plans.pop_front();
        if (plan_ready(plan, 2.0 * host.half_period())) begin
          ->plan_taken;
        end else begin
          // Until the store is in the needed state, full lines fill it and short lines drain
          // it. A full store with no time left for a burst gets its next line after the sweep
          // start, which leaves the store full for as long as possible before the one after.
          line_plans.push_front(plan);
          align = plan.need == NEED_STORE_FULL && store_full(predicted_store());
          plan.kind = (plan.need == NEED_SLOT_WRITING) ? LINE_SHORT : LINE_FULL;
          plan.count = (plan.kind == LINE_FULL) ? LINE_PIXELS : 200;
          plan.need = NEED_NOTHING;
        end
      end
      pushed = (plan.kind == LINE_FULL || plan.kind == LINE_BURST) ? LINE_PIXELS :
               (plan.kind == LINE_DISARMED) ? 0 : plan.count;
      hsync_cycles = (resync || plan.kind == LINE_BURST) ? 1 : line_hsync;
      back_cycles = (resync || plan.kind == LINE_BURST) ? 0 : line_back_porch;
      video_period = 2.0 * host.half_period();
      vsync_line = !resync && plan.kind != LINE_BURST && vsync_every > 0 && next_line_id % vsync_every == 0;
      extra = 0;
      if (align) begin
        realtime starts [4];
        realtime from_time;
        if (predicted_sweep_starts(starts) > 0 &&
            starts[0] - $realtime < (line_total + 2) * video_period + VIDEO_LATENCY_NS) begin
          from_time = starts[0] + 262.0 * period_ns;
          extra = int'($ceil((from_time - $realtime) / video_period)) - (hsync_cycles + back_cycles + 1);
          if (extra < 0)
            extra = 0;
        end
      end
      for (int attempt = 0; attempt < 40 && !resync; attempt++) begin
        lead = extra + (vsync_line ? 2 : 0);
        now = $realtime;
        hsync_launch = now + (lead + 1) * video_period;
        first_launch = now + (lead + hsync_cycles + back_cycles + 1) * video_period;
        last_launch = first_launch + (LINE_PIXELS - 1) * video_period;
        // The line starts of a burst must all meet the same slot states
        if (plan.kind == LINE_BURST && video_time_safe(first_launch, first_launch + plan.count * video_period +
                                                       VIDEO_LATENCY_NS) &&
            hazard_free(hsync_launch - RESET_MARGIN_NS, hsync_launch))
          break;
        if (plan.kind != LINE_BURST && video_time_safe(first_launch, first_launch + VIDEO_LATENCY_NS) &&
            video_time_safe(last_launch, last_launch + VIDEO_LATENCY_NS) &&
            hazard_free(hsync_launch - RESET_MARGIN_NS, hsync_launch))
          break;
        extra += 48;
        guard_delays++;
        if (verbose)
          note($sformatf("line %0d held back, first pixel at %0.3f us", next_line_id, first_launch / 1000.0));
      end
      lead = extra + (vsync_line ? 2 : 0);
      now = $realtime;
      hsync_launch = now + (lead + 1) * video_period;
      first_launch = now + (lead + hsync_cycles + back_cycles + 1) * video_period;
      last_launch = first_launch + (LINE_PIXELS - 1) * video_period;
      if (resync)
        note("line started in the first vid_clk cycles after the reset");

      line_id = next_line_id;
      next_line_id++;
      pattern = line_pattern(line_id);
      sent_patterns[line_id % HISTORY] = pattern;
      sent_contents[line_id % HISTORY] = pattern_name(pattern);
      sent_points[line_id % HISTORY] = grating_points;
      for (int x = 0; x < LINE_PIXELS; x++)
        sent_lines[line_id % HISTORY][x] = pixel_value(pattern, line_id, x);
      if (plan.kind != LINE_FULL)
        note($sformatf("line %0d: %s of %0d pixels", line_id, plan.kind.name(), plan.count));
      if (pushed > 0) begin
        video_event_t start_event;
        video_event_t end_event;
        start_event.arrival = first_launch + VIDEO_NOMINAL_NS;
        start_event.complete = 0;
        start_event.line_id = line_id;
        start_event.count = (plan.kind == LINE_BURST) ? plan.count : 1;
        start_event.hsync_launch = hsync_launch;
        start_event.first_launch = first_launch;
        start_event.last_launch = (plan.kind == LINE_FULL) ? last_launch :
                                  first_launch + (plan.count - 1) * video_period;
        start_event.forced = LINE_JUDGED;
        end_event = start_event;
        end_event.arrival = start_event.last_launch + VIDEO_NOMINAL_NS;
        end_event.complete = 1;
        end_event.count = (plan.kind == LINE_BURST) ? 1 : pushed;
        video_events.push_back(start_event);
        if (plan.kind != LINE_BURST)
          video_events.push_back(end_event);
      end
      current_first_launch = first_launch;
      current_last_launch = last_launch;

      // The current posedge is spent, so the first launch lands one period later
      begin
        bit aborted;
        int length;
        aborted = 0;
        length = (plan.kind == LINE_BURST) ? hsync_cycles + back_cycles + plan.count + 2 :
                 (plan.need == NEED_ONLY_FREE) ? hsync_cycles + back_cycles + plan.count + 8 : line_total;
        for (int n = 0; n < length + lead - 1 && !aborted; n++) begin
          int x;
          x = n - (lead + hsync_cycles + back_cycles);
          if (video_resync) begin
            aborted = 1;
            video_events = video_events.find(e) with (e.line_id != line_id);
          end else if (plan.kind == LINE_BURST && x >= 0 && x < plan.count) begin
            host.launch(sent_lines[line_id % HISTORY][x], 1, 1, 0);
          end else if (plan.kind == LINE_BURST && x >= 0) begin
            host.launch(24'h0, 0, 0, 0);
          end else if (plan.kind == LINE_SHORT && x >= plan.count) begin
            host.launch(24'h0, 0, 0, 0);
          end else if (plan.kind == LINE_DISARMED && x == -1) begin
            host.launch(24'h0, 0, 0, 1);
          end else if (x >= 0 && x < LINE_PIXELS) begin
            host.launch(sent_lines[line_id % HISTORY][x], 1, 0, plan.kind == LINE_CUT && x == plan.count);
          end else begin
            host.launch(24'h0, 0, n >= lead && n < lead + hsync_cycles, vsync_line && n >= extra && n < lead);
          end
        end
        if (!aborted)
          lines_sent++;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Status kept per field, with the value it had just before its last change

  int     status_now [FIELDS];
  int     status_before [FIELDS];
  longint status_changed [FIELDS];
  bit     status_dont_care [FIELDS];

  typedef struct {
    int value [FIELDS];
    int alternate [FIELDS];
    bit dont_care [FIELDS];
  } snapshot_t;

  typedef struct {
    logic [63:0] control;
    snapshot_t   snapshot;
    bit          snapshot_taken;
    realtime     load_time;
  } load_record_t;

  load_record_t loads [$];
  bit           snapshot_pending;
  realtime      snapshot_time;

  // Memory test as seen from the ring
  typedef enum int {MBIST_IDLE, MBIST_RUNNING, MBIST_FINISHED} mbist_state_e;

  mbist_state_e mbist_state;
  bit           mbist_refused;
  bit           mbist_pass;
  logic [9:0]   mbist_fail;
  logic [9:0]   mbist_fail_expected;
  longint       mbist_start_tick;

  function automatic void set_status(int field, int value);
    if (status_now[field] != value) begin
      status_before[field] = status_now[field];
      status_now[field] = value;
      status_changed[field] = tick;
    end
  endfunction

  function automatic void update_status();
    set_status(F_DROPS, core_running ? store.drops : 0);
    set_status(F_REPEATS, core_running ? store.repeats : 0);
    set_status(F_DISCARDS, core_running ? store.discards : 0);
    set_status(F_LOCKED, core_running ? int'(step_now.locked) : 0);
    set_status(F_ACCEPTED, core_running ? int'(correlator.accepted_status) : 0);
    set_status(F_AMBIGUOUS, core_running ? int'(correlator.ambiguous_status) : 0);
    set_status(F_CORR_PHASE, core_running ? int'(step_now.corr_phase_applied[27:12]) : 0);
    set_status(F_CORR_NL, core_running ? int'(step_now.corr_nl_applied) : 0);
    set_status(F_RESIDUAL, core_running ? int'(correlator.residual_status) : 0);
    set_status(F_BUSY, mbist_state == MBIST_RUNNING);
    set_status(F_DONE, mbist_state == MBIST_FINISHED);
    set_status(F_PASS, (mbist_state == MBIST_FINISHED) ? int'(mbist_pass) : 0);
    set_status(F_REFUSED, int'(mbist_refused));
    set_status(F_FAIL, (mbist_state == MBIST_FINISHED) ? int'(mbist_fail) : 0);
    foreach (status_dont_care[n])
      status_dont_care[n] = 0;
    if (doubt_active)
      status_dont_care[F_REPEATS] = 1;
    if (mbist_state == MBIST_RUNNING) begin
      status_dont_care[F_BUSY] = 1;
      status_dont_care[F_DONE] = 1;
      status_dont_care[F_PASS] = 1;
      status_dont_care[F_FAIL] = 1;
    end
  endfunction

  function automatic snapshot_t take_snapshot();
    snapshot_t s;
    for (int f = 0; f < FIELDS; f++) begin
      s.value[f] = status_now[f];
      s.alternate[f] = (tick - status_changed[f] <= STATUS_SETTLE_CYCLES) ? status_before[f] : status_now[f];
      s.dont_care[f] = status_dont_care[f];
    end
    return s;
  endfunction

  function automatic snapshot_t zero_snapshot();
    snapshot_t s;
    for (int f = 0; f < FIELDS; f++) begin
      s.value[f] = 0;
      s.alternate[f] = 0;
      s.dont_care[f] = 0;
    end
    return s;
  endfunction

  function automatic string field_name(int f);
    case (f)
      F_DROPS: return "DROPS";
      F_REPEATS: return "REPEATS";
      F_DISCARDS: return "DISCARDS";
      F_LOCKED: return "LOCKED";
      F_BUSY: return "MBIST_BUSY";
      F_DONE: return "MBIST_DONE";
      F_PASS: return "MBIST_PASS";
      F_REFUSED: return "MBIST_REFUSED";
      F_ACCEPTED: return "accepted thirds";
      F_AMBIGUOUS: return "ambiguous thirds";
      F_FAIL: return "MBIST_FAIL";
      F_CORR_PHASE: return "CORR_PHASE";
      F_CORR_NL: return "CORR_NL";
      default: return "RESIDUAL";
    endcase
  endfunction

  // Status words as they leave the ring
  logic [15:0] read_words [10];
  int          read_fields [FIELDS];

  function automatic void decode_readback(logic [159:0] image);
    for (int w = 0; w < 10; w++)
      read_words[w] = image[159 - 16 * w -: 16];
    read_fields[F_DROPS] = int'(read_words[4][7:0]);
    read_fields[F_REPEATS] = int'(read_words[4][15:8]);
    read_fields[F_DISCARDS] = int'(read_words[5][7:0]);
    read_fields[F_LOCKED] = int'(read_words[5][8]);
    read_fields[F_BUSY] = int'(read_words[5][9]);
    read_fields[F_DONE] = int'(read_words[5][10]);
    read_fields[F_PASS] = int'(read_words[5][11]);
    read_fields[F_REFUSED] = int'(read_words[5][12]);
    read_fields[F_ACCEPTED] = int'(read_words[5][15:13]);
    read_fields[F_FAIL] = int'(read_words[6][9:0]);
    read_fields[F_AMBIGUOUS] = int'(read_words[6][15:13]);
    read_fields[F_CORR_PHASE] = int'(read_words[7]);
    read_fields[F_CORR_NL] = int'(read_words[8]);
    read_fields[F_RESIDUAL] = int'(read_words[9]);
  endfunction

  // Last status read, for the tests' own checks
  int   last_status [FIELDS];
  bit   last_status_valid;
  event status_read_done;

  // Status reads with the clk_core edge of their capture
  typedef struct {
    realtime capture_time;
    int      fields [FIELDS];
  } status_entry_t;

  status_entry_t status_log [$];

  task automatic readback_checker();
    forever begin
      @(ring.readback_done);
      if (loads.size() == 0 || pins_unjudged)
        continue;
      decode_readback(ring.readback);

      // Control words come back from the frame of this load
      for (int w = 0; w < 4; w++)
        if (read_words[w] !== loads[loads.size() - 1].control[63 - 16 * w -: 16])
          fail($sformatf("ring readback word %0d is %04h, written %04h", w, read_words[w],
                         loads[loads.size() - 1].control[63 - 16 * w -: 16]));

      if (read_words[6][12:10] != 3'b000)
        fail($sformatf("status word 6 bits 12:10 read %03b, expected zero", read_words[6][12:10]));

      // Status words were captured at the load before
      if (loads.size() >= 2 && loads[loads.size() - 2].snapshot_taken) begin
        snapshot_t s;
        s = loads[loads.size() - 2].snapshot;
        for (int f = 0; f < FIELDS; f++) begin
          if (s.dont_care[f])
            continue;
          if (read_fields[f] != s.value[f] && read_fields[f] != s.alternate[f])
            fail($sformatf("status %s read %0d (0x%0h), model %0d (0x%0h) at the ring_load of %0.3f us",
                           field_name(f), read_fields[f], read_fields[f], s.value[f], s.value[f],
                           loads[loads.size() - 2].load_time / 1000.0));
        end
        status_reads++;
        if (verbose)
          note($sformatf("status read: %04h %04h %04h %04h %04h %04h", read_words[4], read_words[5],
                         read_words[6], read_words[7], read_words[8], read_words[9]));
        last_status = read_fields;
        last_status_valid = 1;
        begin
          status_entry_t entry;
          entry.capture_time = core_edge_after(loads[loads.size() - 2].load_time) + 2.0 * period_ns;
          entry.fields = read_fields;
          status_log.push_back(entry);
          while (status_log.size() > 64)
            void'(status_log.pop_front());
        end
        ->status_read_done;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Ring frames

  bit          ring_busy;
  logic [63:0] frame_control;
  int          landing_offset;

  function automatic logic [63:0] control_image();
    return {control_word[0], control_word[1], control_word[2], control_word[3]};
  endfunction

  // Next pair start, where the phase passes -90 degrees
  function automatic realtime predicted_pair_start();
    longint distance;
    distance = (64'hC000_0000 - longint'(step_now.phase)) & 64'hFFFF_FFFF;
    if (distance == 0)
      distance = 64'h1_0000_0000;
    return last_posedge + real'((distance + longint'(step_now.inc) - 1) / longint'(step_now.inc)) * period_ns;
  endfunction

  // Release of a soft reset cleared by the ring_load at load_time. The update toggle passes two
  // synchronizer flops in clk_core and the control registers load on the flip, so on the third
  // clk_core edge. Each domain's reset synchronizer then releases after two edges of its own
  // clock: the core runs from the edge after that, where las_clk first rises, and video_in
  // captures the pixel launched on the second vid_clk rising edge.
  localparam real NEXT_FRAME_RING_PERIODS = 162.0;

  typedef struct {
    realtime control_edge;
    realtime core_first;
    realtime video_first;
  } release_t;

  int release_line_offset;

  function automatic realtime core_edge_after(realtime t);
    longint n;
    n = longint'($floor((t - period_ns / 2.0) / period_ns)) + 1;
    return period_ns / 2.0 + n * period_ns;
  endfunction

  function automatic realtime video_edge_after(realtime t);
    longint n;
    realtime video_period;
    video_period = 2.0 * host.half_period();
    n = longint'($floor((t - last_vid_rise) / video_period)) + 1;
    return last_vid_rise + n * video_period;
  endfunction

  function automatic release_t release_edges_from(realtime load_time);
    release_t r;
    r.control_edge = core_edge_after(load_time) + 2.0 * period_ns;
    r.core_first = r.control_edge + 3.0 * period_ns;
    r.video_first = video_edge_after(video_edge_after(r.control_edge));
    return r;
  endfunction

  realtime last_vid_rise;

  always @(posedge vid_clk)
    last_vid_rise = $realtime;

  function automatic bit landing_ok(int mode, realtime load_time);
    realtime starts [4];
    int      count;
    case (mode)
      LAND_PAIR_END: begin
        realtime pair_start;
        realtime pair_period;
        if (!core_running)
          return 1;
        pair_start = predicted_pair_start();
        pair_period = 4294967296.0 / real'(step_now.inc) * period_ns;
        if (pair_start - load_time > pair_period / 2.0)
          pair_start -= pair_period;
        if (load_time < pair_start + (landing_offset - 6) * period_ns ||
            load_time > pair_start + (landing_offset + 6) * period_ns)
          return 0;
        // The counters must not move while the status is captured
        foreach (video_events[n])
          if (video_events[n].arrival > load_time - PAIR_END_CLEARANCE_NS &&
              video_events[n].arrival < load_time + PAIR_END_CLEARANCE_NS)
            return 0;
        return 1;
      end
      LAND_SWEEP: begin
        count = predicted_sweep_starts(starts);
        if (count == 0)
          return 1;
        for (int n = 0; n < count; n++)
          if (load_time >= starts[n] + (landing_offset - 40) * period_ns &&
              load_time <= starts[n] + (landing_offset + 40) * period_ns)
            return 1;
        return 0;
      end
      LAND_MID_LINE:
        return load_time >= current_first_launch + 2000.0 && load_time <= current_last_launch - 2000.0;
      LAND_CLEAR_OF_UPDATE: begin
        // The chip writes a pair's status some tens of cycles after the model, so a capture
        // must not fall between the two
        realtime pair_period;
        realtime update;
        if (!core_running)
          return 1;
        pair_period = 4294967296.0 / real'(step_now.inc) * period_ns;
        update = predicted_pair_start() - WINDOW_END_CYCLES * period_ns;
        while (update < load_time - pair_period / 2.0)
          update += pair_period;
        while (update > load_time + pair_period / 2.0)
          update -= pair_period;
        return load_time < update - 64.0 * period_ns || load_time > update + UPDATE_CLEAR_CYCLES * period_ns;
      end
      LAND_RELEASE_LINE: begin
        // The frame that follows this one at once releases the reset, and the timed line
        // that comes with it must keep clear of sweep starts at both ends
        realtime first_launch;
        first_launch = release_edges_from(load_time + NEXT_FRAME_RING_PERIODS * ring.period_ns).video_first +
                       release_line_offset * VIDEO_PERIOD_NS;
        return video_time_safe(first_launch, first_launch + VIDEO_LATENCY_NS) &&
               video_time_safe(first_launch + (LINE_PIXELS - 1) * VIDEO_PERIOD_NS,
                               first_launch + (LINE_PIXELS - 1) * VIDEO_PERIOD_NS + VIDEO_LATENCY_NS);
      end
      LAND_MID_REVERSE: begin
        longint      cycles;
        logic [31:0] phase_then;
        longint      rel;
        if (!core_running || !(load_time >= current_first_launch + 2000.0 && load_time <= current_last_launch - 2000.0))
          return 0;
        cycles = longint'((load_time - last_posedge) / period_ns);
        phase_then = 32'(longint'(step_now.phase) + cycles * longint'(step_now.inc));
        rel = longint'($signed(phase_then - 32'h8000_0000));
        return (rel < 0 ? -rel : rel) < longint'(step_now.inc) * 1000;
      end
      default:
        return 1;
    endcase
  endfunction

  realtime planned_load_time;
  event    frame_planned;
  realtime expected_load;
  realtime expected_core_first;

  // Shift the control words into the ring; the frame lands where mode asks
  task automatic ring_frame(input int mode = LAND_SWEEP, input bit reset_change = 0);
    realtime load_time;
    wait (!ring_busy);
    ring_busy = 1;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      @(negedge ring_clk);
      load_time = ring.load_time_from_here();
      if (landing_ok(mode, load_time))
        break;
    end
    planned_load_time = load_time;
    ->frame_planned;
    if (reset_change) begin
      add_hazard(load_time - 300.0, load_time + RESET_MARGIN_NS + CONTROL_DELAY_CYCLES * period_ns);
      add_hazard(load_time + 1600.0 * period_ns, load_time + 1780.0 * period_ns);
    end
    if (mode == LAND_PAIR_END)
      add_hazard(load_time - PAIR_END_CLEARANCE_NS, load_time + PAIR_END_CLEARANCE_NS);
    frame_control = control_image();
    ring.shift_frame(frame_control);
    ring_busy = 0;
  endtask

  // Frame whose first bit is shifted on the first ring_clk edge after the ring's reset ends
  task automatic ring_frame_after_reset();
    wait (!ring_busy);
    ring_busy = 1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(negedge ring_clk);
    frame_control = control_image();
    ring.shift_frame(frame_control);
    ring_busy = 0;
  endtask

  // Frames placed on a clk_core edge

  localparam int BOUNDARY_PAIR = 0;
  localparam int BOUNDARY_REVERSE = 1;

  // Next edge on which the phase enters a forward (pair start) or a reverse sweep. The model's
  // phase and increment give it exactly, unless an edge event comes first.
  function automatic realtime boundary_next(int boundary);
    longint distance;
    distance = ((boundary == BOUNDARY_PAIR ? 64'hC000_0000 : 64'h4000_0000) - longint'(step_now.phase)) &
               64'hFFFF_FFFF;
    if (distance == 0)
      distance = 64'h1_0000_0000;
    return last_posedge + real'((distance + longint'(step_now.inc) - 1) / longint'(step_now.inc)) * period_ns;
  endfunction

  // The last such edge seen or the next one, whichever lies nearer the estimate
  function automatic realtime boundary_near(int boundary, realtime estimate);
    realtime seen;
    realtime next;
    seen = (boundary == BOUNDARY_PAIR) ? pair_start_edge : reverse_start_edge;
    next = boundary_next(boundary);
    if (estimate - seen < next - estimate)
      return seen;
    return next;
  endfunction

  // A frame whose control load falls the given number of clk_core edges after a sweep
  // boundary. It starts where it would load half a ring period to two periods early, and four
  // periods before its ring_load one half period of ring_clk is stretched by the rest. The
  // boundary estimated at the start can be a few cycles off when an edge event comes first,
  // but by the stretch it is either past or predicted exactly. The ring_load edge lies half a
  // clk_core period from the core edges either side, so no simulator can take it one edge late.
  realtime placed_control_edge;

  task automatic ring_frame_placed(input int boundary, input int cycles);
    realtime estimate;
    realtime natural_load;
    wait (!ring_busy);
    ring_busy = 1;
    forever begin
      @(negedge ring_clk);
      natural_load = ring.load_time_from_here();
      if (!core_running)
        continue;
      estimate = boundary_next(boundary);
      if (natural_load <= estimate + (cycles - 2.5) * period_ns - 0.5 * ring.period_ns &&
          natural_load > estimate + (cycles - 2.5) * period_ns - 2.0 * ring.period_ns)
        break;
    end
    planned_load_time = natural_load;
    placed_control_edge = 0;
    frame_control = control_image();
    fork
      begin
        realtime stretch;
        @(ring.frame_tail);
        placed_control_edge = boundary_near(boundary, estimate) + cycles * period_ns;
        stretch = placed_control_edge - 2.5 * period_ns - natural_load;
        if (stretch < 0.0 || stretch > 3.0 * ring.period_ns) begin
          fail($sformatf("no stretch of ring_clk places the control load on %0.3f ns (%0.1f ns)",
                         placed_control_edge, stretch));
          stretch = 0.0;
        end
        ring.stretch_ns = stretch;
        planned_load_time = natural_load + stretch;
        note($sformatf("control load placed %0d edges from the %s sweep start at %0.3f us", cycles,
                       (boundary == BOUNDARY_PAIR) ? "forward" : "reverse",
                       (placed_control_edge - cycles * period_ns) / 1000.0));
      end
    join_none
    ring.shift_frame(frame_control);
    ring_busy = 0;
    if (loads.size() == 0 || core_edge_after(loads[loads.size() - 1].load_time) + 2.0 * period_ns >
                             placed_control_edge + 1.0 ||
        core_edge_after(loads[loads.size() - 1].load_time) + 2.0 * period_ns < placed_control_edge - 1.0)
      fail($sformatf("the placed frame's control load is not on the clk_core edge at %0.3f ns",
                     placed_control_edge));
  endtask

  // Edges from the rise of rst_n until ones shifted in from the first edge reach ring_out.
  // The ring leaves reset after two edges of ring_clk, so the third is the first shift
  // and ring_out rises after edge 162.
  task automatic ring_release_edges(output int edges);
    wait (!ring_busy);
    ring_busy = 1;
    edges = 0;
    ring.ring_in = 1;
    while (edges < 200) begin
      @(posedge ring_clk);
      edges++;
      @(negedge ring_clk);
      if (ring_out === 1'b1)
        break;
    end
    ring.ring_in = 0;
    ring_busy = 0;
  endtask

  // Load edges seen by the design
  always @(posedge ring_clk) begin
    if (ring_load && rst_n) begin
      load_record_t record;
      record.control = frame_control;
      record.snapshot_taken = 0;
      record.load_time = $realtime;
      loads.push_back(record);
      while (loads.size() > 4)
        void'(loads.pop_front());
      if (frame_control[51] && !core_control[0][3] && !test_mode)
        reset_expected = 1;
      pending_control[0] = frame_control[63:48];
      pending_control[1] = frame_control[47:32];
      pending_control[2] = frame_control[31:16];
      pending_control[3] = frame_control[15:0];
      pending_valid = 1;
      pending_time = $realtime + CONTROL_DELAY_CYCLES * period_ns;
      control_loads.push_back('{core_edge_after($realtime) + 2.0 * period_ns, pending_control});
      snapshot_pending = 1;
      snapshot_time = $realtime + SNAPSHOT_DELAY_CYCLES * period_ns;
    end
  end

  // ------------------------------------------------------------------
  // Control values reaching the core

  function automatic void apply_control();
    logic [15:0] previous [4];
    previous = core_control;
    core_control = pending_control;
    pending_valid = 0;

    // Soft resets, which test mode gates off
    if (test_mode) begin
      if (previous[0][3:2] != core_control[0][3:2])
        note($sformatf("soft reset bits %02b in test mode, no reset expected", core_control[0][3:2]));
      return;
    end
    if (!previous[0][3] && core_control[0][3]) begin
      reset_expected = 1;
      core_reset_pair = pair_number;
      note("SOFT_RST_CORE set");
    end
    if (previous[0][3] && !core_control[0][3])
      note("SOFT_RST_CORE cleared");
    if (!previous[0][2] && core_control[0][2]) begin
      interval_t span;
      span.from_time = $realtime;
      span.to_time = 1.0e18;
      video_resets.push_back(span);
      note("SOFT_RST_VIDEO set");
    end
    if (previous[0][2] && !core_control[0][2] && video_resets.size() > 0) begin
      video_resets[video_resets.size() - 1].to_time = $realtime + 3.0 * VIDEO_PERIOD_NS;
      note("SOFT_RST_VIDEO cleared");
    end

    // Memory test request on a 0-to-1 change
    if (!previous[0][4] && core_control[0][4]) begin
      if (core_control[0][2] && core_control[0][3] && mbist_state != MBIST_RUNNING) begin
        mbist_state = MBIST_RUNNING;
        mbist_refused = 0;
        mbist_start_tick = tick;
        note("memory test started");
      end else if (!(core_control[0][2] && core_control[0][3])) begin
        mbist_refused = 1;
        note("memory test request refused");
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Reset from the rst_n pin

  task automatic chip_reset(input realtime low_time = 400.0);
    interval_t span;
    rst_n = 0;
    bench_state_pkg::chip_reset_active = 1;
    reset_expected = 1;
    ring.abandon_readback();
    loads.delete();
    span.from_time = $realtime;
    span.to_time = $realtime + low_time + 3.0 * VIDEO_PERIOD_NS;
    // rst_n also clears a soft video reset that was still set
    foreach (video_resets[n])
      if (video_resets[n].to_time > span.to_time)
        video_resets[n].to_time = span.to_time;
    video_resets.push_back(span);
    control_word = '{16'h0100, GAIN_RESET, LOOP_GAINS_RESET, PHASE_OFFSET_RESET};
    core_control = control_word;
    model_control = control_word;
    control_loads.delete();
    pending_valid = 0;
    mbist_state = MBIST_IDLE;
    mbist_refused = 0;
    mbist_pass = 0;
    mbist_fail = 0;
    add_hazard($realtime + low_time - RESET_MARGIN_NS, $realtime + low_time + 60.0);
    add_hazard($realtime + low_time + 1600.0 * period_ns, $realtime + low_time + 1760.0 * period_ns);
    #(low_time);
    rst_n = 1;

    // mir_zc high at the end of the reset gives the first edge event
    if (mirror_early && mirror_restart) begin
      mirror.start(0.0);
      mirror_started = 1;
    end
    fork
      begin
        repeat (4)
          @(posedge clk_core);
        bench_state_pkg::chip_reset_active = 0;
      end
    join_none
  endtask

  // ------------------------------------------------------------------
  // Per-edge checks, at the falling edge after each rising edge of clk_core

  typedef struct {
    longint      cycle;
    bit          valid;
    logic [23:0] data;
    int          window;
    int          sample;
    int          idx;
    int          frac;
    int          line_id;
    bit          forward;
    bit          first;
    bit          last;
    bit          doubtful;
    bit          alt_valid;
    logic [23:0] alt_data;
    int          alt_line_id;
    int          pair;
    logic [31:0] theta_base;
    logic [15:0] corr_nl;
  } pad_sample_t;

  pad_sample_t pad_queue [$];

  // Window being received at the pads
  int      window_expected_valid;
  int      window_seen_valid;
  longint  window_first_strobe;
  longint  window_first_valid;
  realtime window_first_time;
  realtime window_last_time;
  int      window_errors;
  int      worst_latency;
  real     lowest_rate;
  int      full_windows;

  longint  lock_fall_cycle;

  // Windows at the pins, judged without the model: once the first valid sample is seen, every
  // run of valid samples must be a whole window and the runs must keep coming
  bit      window_watch;
  string   window_watch_case;
  int      valid_run;
  int      watched_windows;
  int      watch_errors;
  longint  watch_last_valid_tick;
  longint  watch_first_valid_tick;
  realtime watch_first_valid_time;
  bit      watch_first_forward;
  bit      locked_before;
  realtime core_start_time;
  realtime locked_since_time;
  bit      pad_forward;

  function automatic void start_models();
    position.reset();
    correlator.reset();
    store.reset();
    position.set_controls(model_control[1], model_control[3], model_control[2], model_control[0][15:8],
                          model_control[0][7:5]);
    pad_queue.delete();
    sweep_now.blank = 1;
    sweep_now.repeat_line = 0;
    sweep_now.slot = -1;
    sweep_now.line_id = -1;
    core_running = 1;
    core_start_time = last_posedge;
    doubt_active = 0;
    completion_line = -1;
    held_samples.delete();
    reset_expected = 0;
    lock_fall_cycle = -1;
    locked_before = 0;
    pair_number = -1;
    scan_change_pair = -1;
    scan_gain = GAIN_RESET;
    scan_phase_offset = PHASE_OFFSET_RESET;
    if (mirror_restart && !mirror_started)
      mirror.start(mirror_restart_turn);
    mirror_started = 0;
    note("core out of reset, models started");
  endfunction

  function automatic void apply_video_events();
    while (video_events.size() > 0 && video_events[0].arrival <= last_posedge) begin
      video_event_t e;
      e = video_events.pop_front();
      if (!core_running)
        continue;
      if (!e.complete) begin
        if (e.forced == LINE_KEPT || (e.forced == LINE_JUDGED && !in_video_reset(e.hsync_launch, e.first_launch))) begin
          repeat (e.count)
            store.line_start(e.line_id);
          if (doubt_active)
            repeat (e.count)
              doubt_store.line_start(e.line_id);
          events_since_completion++;
        end
      end else begin
        if (e.forced == LINE_KEPT || (e.forced == LINE_JUDGED && !in_video_reset(e.hsync_launch, e.last_launch))) begin
          completion_before = new store;
          completion_line = e.line_id;
          completion_count = e.count;
          completion_arrival = e.arrival;
          events_since_completion = 0;
          store.pixels(e.count - 1);
          if (doubt_active && doubt_applied_line != e.line_id)
            doubt_store.pixels(e.count - 1);
        end
      end
    end
  endfunction

  // Sweep start with a line completing so near it that the store may take the line at this
  // sweep start or only at the next. The bench follows both outcomes until the pins show which.
  localparam realtime DOUBT_NS = 300.0;

  fortepiano_line_store_model completion_before;
  int           completion_line;
  int           completion_count;
  realtime      completion_arrival;
  int           events_since_completion;

  bit           doubt_active;
  fortepiano_line_store_model doubt_store;
  sweep_start_t doubt_sweep;
  int           doubt_line;
  int           doubt_applied_line;
  realtime      doubt_offset;
  bit           doubt_primary_shows;

  typedef struct {
    logic [23:0] rgb;
    logic [23:0] alt;
    bit          forward;
    bit          first;
    bit          last;
    bit          lock;
  } held_sample_t;

  held_sample_t held_samples [$];

  real          edge_offsets [$];
  bit           edge_shown [$];

  function automatic void start_sweep();
    doubt_active = 0;
    if (completion_line >= 0 && events_since_completion == 0 &&
        last_posedge - completion_arrival <= DOUBT_NS) begin
      doubt_store = new completion_before;
      doubt_sweep = doubt_store.sweep_start();
      doubt_store.pixels(completion_count - 1);
      doubt_line = completion_line;
      doubt_applied_line = -1;
      doubt_offset = completion_arrival - last_posedge;
      doubt_active = 1;
    end else begin
      foreach (video_events[n]) begin
        if (video_events[n].arrival > last_posedge + DOUBT_NS)
          break;
        if (!video_events[n].complete)
          break;
        if (video_events[n].forced != LINE_LOST &&
            (video_events[n].forced == LINE_KEPT || !in_video_reset(video_events[n].hsync_launch,
                                                                      video_events[n].last_launch))) begin
          doubt_store = new store;
          doubt_store.pixels(video_events[n].count - 1);
          doubt_sweep = doubt_store.sweep_start();
          doubt_line = video_events[n].line_id;
          doubt_applied_line = doubt_line;
          doubt_offset = video_events[n].arrival - last_posedge;
          doubt_active = 1;
        end
        break;
      end
    end
    sweep_now = store.sweep_start();
    if (doubt_active && doubt_sweep.blank == sweep_now.blank && doubt_sweep.line_id == sweep_now.line_id)
      doubt_active = 0;
    if (doubt_active) begin
      doubt_primary_shows = sweep_now.line_id == doubt_line;
      held_samples.delete();
      if (verbose)
        note($sformatf("line %0d completes %0.1f ns from a sweep start: line %0d or %0d", doubt_line, doubt_offset,
                       sweep_now.line_id, doubt_sweep.line_id));
    end
  endfunction

  // The pins chose one outcome: the bench takes it and feeds the held samples to the correlator
  function automatic void settle_doubt(bit alternative);
    if (alternative) begin
      store = doubt_store;
      sweep_now = doubt_sweep;
    end
    edge_offsets.push_back(doubt_offset / period_ns);
    edge_shown.push_back(alternative ? !doubt_primary_shows : doubt_primary_shows);
    if (edge_shown[edge_shown.size() - 1])
      note($sformatf("line %0d completed %0.2f cycles from a sweep start and was shown at it", doubt_line,
                     doubt_offset / period_ns));
    else
      note($sformatf("line %0d completed %0.2f cycles from a sweep start and was shown from the next", doubt_line,
                     doubt_offset / period_ns));
    doubt_active = 0;
    foreach (pad_queue[n])
      if (pad_queue[n].doubtful) begin
        if (alternative) begin
          pad_queue[n].valid = pad_queue[n].alt_valid;
          pad_queue[n].data = pad_queue[n].alt_data;
          pad_queue[n].line_id = pad_queue[n].alt_line_id;
        end
        pad_queue[n].doubtful = 0;
      end
    foreach (held_samples[n])
      feed_correlator(alternative ? held_samples[n].alt : held_samples[n].rgb, held_samples[n]);
    held_samples.delete();
  endfunction

  function automatic void strobe(position_step_t s);
    pad_sample_t wanted;
    logic [23:0] rgb;
    bit          blank;

    blank = sweep_now.blank;
    if (s.smp.forward && s.smp.sample % 4 == 0)
      forward_positions[s.smp.sample / 4] = 256 * s.smp.idx + s.smp.frac;
    if (s.smp.first) begin
      if (s.smp.forward) begin
        forward_pattern = blank ? PATTERN_BLACK : sent_patterns[sweep_now.line_id % HISTORY];
        forward_content = blank ? "black" : sent_contents[sweep_now.line_id % HISTORY];
        forward_points = blank ? 0 : sent_points[sweep_now.line_id % HISTORY];
      end else begin
        reverse_content = blank ? "black" : sent_contents[sweep_now.line_id % HISTORY];
      end
      if (!blank) begin
        shown_line_id = sweep_now.line_id;
        shown_forward = s.smp.forward;
      end
    end
    rgb = blank ? 24'h0 : expected_sample(sweep_now.line_id, s.smp.idx, s.smp.frac);
    wanted.doubtful = doubt_active;
    wanted.alt_valid = 0;
    wanted.alt_data = 24'h0;
    wanted.alt_line_id = -1;
    if (doubt_active) begin
      wanted.alt_valid = core_out_en() && s.smp.lock && !doubt_sweep.blank;
      wanted.alt_data = (wanted.alt_valid && !doubt_sweep.blank) ?
                        expected_sample(doubt_sweep.line_id, s.smp.idx, s.smp.frac) : 24'h0;
      wanted.alt_line_id = doubt_sweep.blank ? -1 : doubt_sweep.line_id;
    end

    wanted.cycle = s.cycle + PAD_DELAY_CYCLES;
    wanted.valid = core_out_en() && s.smp.lock && !blank;
    wanted.data = wanted.valid ? rgb : 24'h0;
    wanted.window = s.smp.window;
    wanted.sample = s.smp.sample;
    wanted.idx = s.smp.idx;
    wanted.frac = s.smp.frac;
    wanted.line_id = blank ? -1 : sweep_now.line_id;
    wanted.forward = s.smp.forward;
    wanted.first = s.smp.first;
    wanted.last = s.smp.last;
    wanted.pair = pair_number;
    wanted.theta_base = s.smp.theta - ({{16{s.smp.phase_offset[15]}}, s.smp.phase_offset} << 12);
    wanted.corr_nl = s.smp.corr_nl;
    pad_queue.push_back(wanted);

    if (s.smp.first) begin
      window_first_strobe = s.cycle;
      window_expected_valid = 0;
      window_seen_valid = 0;
      window_first_valid = -1;
      window_errors = 0;
    end
    if (wanted.valid)
      window_expected_valid++;

    if (doubt_active) begin
      held_sample_t held;
      held.rgb = rgb;
      held.alt = doubt_sweep.blank ? 24'h0 : expected_sample(doubt_sweep.line_id, s.smp.idx, s.smp.frac);
      held.forward = s.smp.forward;
      held.first = s.smp.first;
      held.last = s.smp.last;
      held.lock = s.smp.lock;
      if (s.smp.last) begin
        held_samples.push_back(held);
        note("no pin sample told the two outcomes apart within the window, so the first is taken");
        settle_doubt(0);
      end else begin
        held_samples.push_back(held);
        return;
      end
    end else begin
      correlator.add_sample(rgb, s.smp.forward, s.smp.first, s.smp.last, s.smp.lock);
    end
    finish_window(s);
  endfunction

  // Ratio log: one line for each third that passes the three rules of 2.0, with the sums, the
  // secondary peak S2 and, for periodic content, the period in the points of that third
  function automatic string pattern_name(int pattern);
    case (pattern)
      PATTERN_WORKLOAD: return "workload";
      PATTERN_PAIRED: return "paired";
      PATTERN_FULL_SCALE: return "full_scale";
      PATTERN_BLACK: return "black";
      PATTERN_SMOOTH: return "smooth";
      PATTERN_MIDDLE: return "middle";
      PATTERN_PERIODIC: return $sformatf("grating:%0d", grating_points);
      PATTERN_IMAGE: return image_name;
      default: return (bar_last_percent == 100) ? $sformatf("bars:%0d:%0d", bar_count, grating_points) :
                      $sformatf("bars:%0d:%0d:%0d", bar_count, grating_points, bar_last_percent);
    endcase
  endfunction

  // Period in the points of third t. A bar group is laid out in those points, and the grating's
  // period in pixels is fixed, so its period in points follows the pitch of the forward
  // positions over the middle of the third.
  function automatic real third_period(int t);
    real pitch;
    pitch = real'(forward_positions[110 * t + 100] - forward_positions[110 * t + 10]) / (90.0 * 256.0);
    if (forward_pattern == PATTERN_BARS)
      return real'(forward_points);
    if (pitch <= 0.0)
      return 0.0;
    return forward_points * CENTRE_PIXELS_PER_POINT / pitch;
  endfunction

  // The true lag, in Q8 points, follows from the grid offset, PHASE_OFFSET and the applied
  // phase correction as in doc/spec.rst (Capture range), since every line carries the same
  // content. The nonlinearity correction is left out.
  function automatic longint true_lag_q8(position_step_t s);
    return longint'(s.smp.grid_lag) -
           (64 * (longint'($signed(position.phase_offset)) * 4096 + longint'($signed(s.corr_phase_applied)))) /
           longint'(s.inc);
  endfunction

  function automatic void log_ratios(pair_result_t result, position_step_t s);
    longint true_lag;
    if (!result.measured)
      return;
    true_lag = true_lag_q8(s);
    for (int t = 0; t < 3; t++) begin
      string  line;
      string  content;
      int     lstar;
      longint a;
      longint b;
      longint c;
      if (!result.passed[t])
        continue;
      lstar = result.lstar[t];
      a = result.s[t][lstar - 1];
      b = result.s[t][lstar];
      c = result.s[t][lstar + 1];
      content = forward_content;
      if (reverse_content != forward_content)
        content = {content, "/", reverse_content};
      line = $sformatf("RATIO test=%s lags=%0d content=%s pair=%0d offset=%0d third=%0d lstar=%0d lag=%0d peak=%0d",
                       current_test, LAGS, content, pair_number, int'($signed(position.phase_offset)), t, lstar,
                       (lstar - LAGS / 2) * 256 + int'((128 * (c - a)) / (2 * b - a - c)), b);
      line = {line, $sformatf(" true_lag=%0d outside=%0d since_write=%0d corr_nl=%0d", true_lag, result.outside,
                              (scan_change_pair < 0) ? -1 : pair_number - scan_change_pair,
                              int'($signed(s.smp.corr_nl)))};
      if (!result.second_found[t])
        line = {line, " second=none ratio=none"};
      else if (b > 0)
        line = {line, $sformatf(" second=%0d ratio=%0.5f", result.second[t], real'(result.second[t]) / real'(b))};
      else
        line = {line, $sformatf(" second=%0d ratio=none", result.second[t])};
      if (forward_pattern == PATTERN_PERIODIC || forward_pattern == PATTERN_BARS)
        line = {line, $sformatf(" period=%0.3f", third_period(t))};
      else
        line = {line, " period=none"};
      line = {line, $sformatf(" sums=%0d", result.s[t][0])};
      for (int l = 1; l < LAGS; l++)
        line = {line, $sformatf(",%0d", result.s[t][l])};
      $display("%s", line);
    end
  endfunction

  function automatic void feed_correlator(logic [23:0] rgb, held_sample_t held);
    correlator.add_sample(rgb, held.forward, held.first, held.last, held.lock);
  endfunction

  function automatic void finish_window(position_step_t s);
    if (s.smp.last && !s.smp.forward) begin
      pair_result_t result;
      plant_profile_fault();
      result = correlator.finish_pair(s.smp.grid_lag, s.smp.grid_valid, s.smp.pair_lock_fell,
                                      core_loop_en(), int'(s.min_peak), int'(s.ambiguity), s.loop_gains);
      position.set_loop_outputs(result.corr_phase, result.corr_nl);
      pairs_finished++;
      if (result.measured)
        pairs_measured++;
      accepted_thirds_seen += int'(result.accepted[0]) + int'(result.accepted[1]) + int'(result.accepted[2]);
      if (ratio_log)
        log_ratios(result, s);
      pair_finished(result, s.smp.grid_lag, int'(true_lag_q8(s)));
    end
  endfunction

  // A stuck bit planted in a profile SRAM's model corrupts the forward point stored there,
  // for the pairs whose forward points go to that SRAM (pair m to profile m % 2, counting
  // from the first pair start after the core reset)
  function automatic void plant_profile_fault();
    int          point;
    logic [15:0] stored;
    if (fault_profile < 0 || 2 * fault_profile_address + 1 >= POINTS || pair_number < 0 ||
        pair_number % 2 != fault_profile)
      return;
    point = 2 * fault_profile_address + fault_profile_bit / 16;
    stored = 16'(correlator.forward_points[point]);
    stored[fault_profile_bit % 16] = 1'(fault_profile_value);
    correlator.forward_points[point] = int'($signed(stored));
  endfunction

  // Which sent line, if any, gives the observed sample
  function automatic int line_matching(int idx, int frac, logic [23:0] data);
    for (int back = 0; back < 12 && back < next_line_id; back++) begin
      int id;
      id = next_line_id - 1 - back;
      if (expected_sample(id, idx, frac) == data)
        return id;
    end
    return -1;
  endfunction

  // GAIN and PHASE_OFFSET as the pins show them. Every valid sample is matched against the
  // values of each write in the run, so that each window keeps the writes that explain all of
  // its samples. Both windows of a pair must show exactly the write whose control load came
  // last before the pair's start edge.
  typedef struct {
    logic [15:0] gain;
    logic [15:0] phase_offset;
    realtime     load_edge;
  } parameter_write_t;

  parameter_write_t parameter_writes [$];
  bit      parameter_judge;
  bit      window_seen_whole;
  int      window_writes;
  int      window_judged;
  int      forward_writes;
  int      forward_judged;
  int      forward_pair;
  bit      reverse_departed;
  int      pairs_judged;
  int      write_pairs [$];

  localparam int JUDGED_SAMPLES_MIN = 200;

  function automatic string write_list(int writes);
    string text;
    text = "";
    foreach (parameter_writes[w])
      if (writes[w])
        text = {text, (text == "") ? "" : ", ", $sformatf("write %0d", w)};
    return (text == "") ? "no write" : text;
  endfunction

  function automatic int write_in_use(int pair);
    int chosen;
    chosen = 0;
    foreach (parameter_writes[w])
      if (parameter_writes[w].load_edge < pair_start_times[pair] - 1.0)
        chosen = w;
    return chosen;
  endfunction

  function automatic void start_parameter_judge();
    parameter_write_t initial_values;
    initial_values.gain = control_word[1];
    initial_values.phase_offset = control_word[3];
    initial_values.load_edge = -1.0;
    parameter_writes.delete();
    parameter_writes.push_back(initial_values);
    write_pairs.delete();
    write_pairs.push_back(0);
    window_seen_whole = 0;
    window_writes = 0;
    window_judged = 0;
    forward_pair = -2;
    pairs_judged = 0;
    parameter_judge = 1;
  endfunction

  function automatic void add_parameter_write(realtime load_edge);
    parameter_write_t write;
    write.gain = control_word[1];
    write.phase_offset = control_word[3];
    write.load_edge = load_edge;
    parameter_writes.push_back(write);
    write_pairs.push_back(0);
    note($sformatf("write %0d: GAIN %04h PHASE_OFFSET %04h, control load on the edge at %0.3f us",
                   parameter_writes.size() - 1, write.gain, write.phase_offset, load_edge / 1000.0));
  endfunction

  function automatic void judge_sample(pad_sample_t wanted);
    if (wanted.first) begin
      window_seen_whole = 1;
      window_writes = (1 << parameter_writes.size()) - 1;
      window_judged = 0;
      reverse_departed = 0;
    end
    if (wanted.valid && !wanted.doubtful && wanted.line_id >= 0 && las_valid === 1'b1) begin
      foreach (parameter_writes[w])
        if (window_writes[w]) begin
          scan_t       scan;
          logic [31:0] theta;
          theta = wanted.theta_base + ({{16{parameter_writes[w].phase_offset[15]}}, parameter_writes[w].phase_offset} << 12);
          scan = scan_law(theta, parameter_writes[w].gain, wanted.corr_nl, wanted.forward);
          if (judged(expected_sample(wanted.line_id, scan.idx, scan.frac)) !== judged(las_data))
            window_writes[w] = 0;
        end
      window_judged++;

      // The reverse line must go on with the values of its forward line
      if (!wanted.forward && wanted.pair == forward_pair && $onehot(forward_writes) &&
          (window_writes & forward_writes) == 0 && !reverse_departed) begin
        reverse_departed = 1;
        fail($sformatf("pair %0d: reverse sample %0d is not drawn with the forward line's GAIN and PHASE_OFFSET (%s)",
                       wanted.pair, wanted.sample, write_list(forward_writes)));
      end
    end
    if (!wanted.last || !window_seen_whole)
      return;

    if (wanted.forward) begin
      forward_writes = window_writes;
      forward_judged = window_judged;
      forward_pair = wanted.pair;
      return;
    end
    if (wanted.pair != forward_pair || !pair_start_times.exists(wanted.pair))
      return;
    if (forward_judged < JUDGED_SAMPLES_MIN || window_judged < JUDGED_SAMPLES_MIN) begin
      note($sformatf("pair %0d not judged: %0d and %0d valid samples", wanted.pair, forward_judged, window_judged));
      return;
    end
    begin
      int expected;
      expected = write_in_use(wanted.pair);
      pairs_judged++;
      if (forward_writes != (1 << expected) || window_writes != (1 << expected))
        fail($sformatf("pair %0d, started at %0.3f us: forward line drawn with %s, reverse line with %s, where the last control load before the start was write %0d's",
                       wanted.pair, pair_start_times[wanted.pair] / 1000.0, write_list(forward_writes),
                       write_list(window_writes), expected));
      else
        write_pairs[expected]++;
      if (verbose)
        note($sformatf("pair %0d drawn with write %0d", wanted.pair, expected));
    end
  endfunction

  function automatic void check_pads(bit las_fell);
    longint cycle;
    cycle = step_now.cycle;
    while (pad_queue.size() > 0 && pad_queue[0].cycle < cycle) begin
      fail($sformatf("sample %0d of window %0d was not presented on cycle %0d",
                     pad_queue[0].sample, pad_queue[0].window, pad_queue[0].cycle));
      void'(pad_queue.pop_front());
    end
    if (pad_queue.size() > 0 && pad_queue[0].cycle == cycle) begin
      pad_sample_t wanted;
      wanted = pad_queue.pop_front();
      pad_forward = wanted.forward;
      if (wanted.doubtful && doubt_active) begin
        bit primary_seen;
        bit alternative_seen;
        primary_seen = las_valid === wanted.valid && judged(las_data) === judged(wanted.data);
        alternative_seen = las_valid === wanted.alt_valid && judged(las_data) === judged(wanted.alt_data);
        if (alternative_seen && !primary_seen) begin
          settle_doubt(1);
          wanted.valid = wanted.alt_valid;
          wanted.data = wanted.alt_data;
          wanted.line_id = wanted.alt_line_id;
        end else if (primary_seen && !alternative_seen) begin
          settle_doubt(0);
        end
      end
      if (!las_fell)
        fail($sformatf("sample %0d of window %0d is due on cycle %0d, where las_clk does not fall",
                       wanted.sample, wanted.window, cycle));
      if (parameter_judge)
        judge_sample(wanted);
      samples_checked++;
      if (las_valid !== wanted.valid || judged(las_data) !== judged(wanted.data)) begin
        if (!(reset_expected && las_valid === 1'b0 && judged(las_data) === 24'h0)) begin
          int shown;
          shown = line_matching(wanted.idx, wanted.frac, las_data);
          window_errors++;
          fail($sformatf("window %0d (%s) sample %0d, cycle %0d: las_valid %0b las_data %06h, expected %0b %06h (line %0d, idx %0d, frac %0d; data matches line %0d)",
                         wanted.window, wanted.forward ? "forward" : "reverse", wanted.sample, cycle,
                         las_valid, las_data, wanted.valid, wanted.data, wanted.line_id, wanted.idx,
                         wanted.frac, shown));
        end
      end
      if (las_valid === 1'b1) begin
        valid_samples++;
        if (window_first_valid < 0) begin
          window_first_valid = cycle;
          window_first_time = last_posedge;
        end
        window_last_time = last_posedge;
        window_seen_valid++;
      end
      if (wanted.last) begin
        windows_checked++;
        if (window_first_valid >= 0 && window_expected_valid > 0 &&
            window_first_valid - window_first_strobe > worst_latency)
          worst_latency = int'(window_first_valid - window_first_strobe);
        if (window_seen_valid == WINDOW_SAMPLES && window_errors == 0) begin
          real rate;
          rate = 1000.0 * (WINDOW_SAMPLES - 1) / (window_last_time - window_first_time);
          if (full_windows == 0 || rate < lowest_rate)
            lowest_rate = rate;
          full_windows++;
        end
      end
    end else if (las_fell && (las_valid !== 1'b0 || judged(las_data) !== 24'h0)) begin
      fail($sformatf("las_valid %0b las_data %06h outside a window sample on cycle %0d",
                     las_valid, las_data, cycle));
    end
  endfunction

  function automatic void start_window_watch(string name);
    window_watch = 1;
    window_watch_case = name;
    // A window already at the pins is not judged
    valid_run = (las_valid === 1'b1) ? -1 : 0;
    watched_windows = 0;
    watch_errors = 0;
    watch_last_valid_tick = -1;
    watch_first_valid_tick = -1;
  endfunction

  function automatic void stop_window_watch();
    window_watch = 0;
    note($sformatf("%s: %0d whole windows at the pins, %0d faults", window_watch_case, watched_windows,
                   watch_errors));
  endfunction

  function automatic void watch_fail(string message);
    watch_errors++;
    fail($sformatf("%s: %s", window_watch_case, message));
  endfunction

  function automatic void watch_windows();
    if (!window_watch)
      return;
    if (valid_run < 0) begin
      if (las_valid !== 1'b1)
        valid_run = 0;
      return;
    end
    if (las_valid === 1'b1) begin
      if (watch_first_valid_tick < 0) begin
        watch_first_valid_tick = tick;
        watch_first_valid_time = last_posedge;
        watch_first_forward = pad_forward;
      end
      valid_run++;
      watch_last_valid_tick = tick;
      return;
    end
    if (valid_run > 0) begin
      if (valid_run == WINDOW_SAMPLES)
        watched_windows++;
      else
        watch_fail($sformatf("a run of %0d valid samples ended at the pins, not a window of %0d",
                             valid_run, WINDOW_SAMPLES));
      valid_run = 0;
    end
    if (watch_last_valid_tick >= 0 && tick - watch_last_valid_tick == WINDOW_GAP_LIMIT_CYCLES)
      watch_fail($sformatf("las_valid has been low for %0d cycles", WINDOW_GAP_LIMIT_CYCLES));
  endfunction

  // The lock flag rises only at an edge event, and an edge event belongs to a real rise of
  // mir_zc, never to a bounce after it
  function automatic void check_lock_rise();
    real since_rise;
    if (step_now.locked && !locked_before) begin
      since_rise = (last_posedge - mirror.last_rise_time) / period_ns;
      if (!step_now.edge_event || since_rise < EDGE_EVENT_DELAY_CYCLES - 0.2 ||
          since_rise > EDGE_EVENT_DELAY_CYCLES + 0.2)
        fail($sformatf("the lock flag rose %0.1f cycles after the last real rise of mir_zc, not at its edge event (%0.1f cycles)",
                       since_rise, EDGE_EVENT_DELAY_CYCLES));
      else if (verbose)
        note("lock flag rose at the edge event of a real crossing");
    end
    locked_before = step_now.locked;
  endfunction

  task automatic edge_checks();
    bit las_now;
    bit las_fell;
    las_now = las_clk;
    las_fell = las_before && !las_now;
    tick++;

    if (pending_valid && $realtime >= pending_time)
      apply_control();

    // Reset seen at the pins: las_clk held low over an edge
    if (!las_before && !las_now) begin
      if (!reset_acted)
        note("reset has acted on the laser pins");
      // The assertions sample the pins before this edge, which from a random
      // start may still hold the start state, so they are armed one edge later
      if (reset_acted)
        monitor_armed = 1;
      reset_acted = 1;
      if (core_running) begin
        if (!reset_expected)
          fail("las_clk stopped without a reset");
        core_running = 0;
        reset_expected = 0;
        pad_queue.delete();
        if (mirror_restart)
          mirror.park();
        note("core in reset");
      end
    end

    if (reset_acted && !core_running && (las_valid !== 1'b0 || judged(las_data) !== 24'h0) &&
        tick > 3 && !las_now)
      fail($sformatf("las_valid %0b las_data %06h while the core is in reset", las_valid, las_data));

    // The core leaves reset only with rst_n high: from a random start, las_clk may still
    // toggle on the two edges before the laser group's clocked reset takes hold
    if (reset_acted && !core_running && !las_before && las_now && rst_n === 1'b1) begin
      if (expected_core_first > 0 && (last_posedge < expected_core_first - 1.0 || last_posedge > expected_core_first + 1.0))
        fail($sformatf("las_clk first rose %0.1f cycles after the soft reset's clearing ring_load, not %0.1f",
                       (last_posedge - expected_load) / period_ns, (expected_core_first - expected_load) / period_ns));
      expected_core_first = 0;
      start_models();
    end

    if (core_running) begin
      if (las_now == las_before && !reset_expected)
        fail("las_clk did not toggle on an edge outside reset");
      apply_video_events();
      step_now = position.step(mirror.zc_at_edge, mirror.lock_at_edge);
      if (step_now.slot != las_now && !reset_expected)
        fail($sformatf("las_clk is %0b on cycle %0d, where the model has %s", las_now, step_now.cycle,
                       step_now.slot ? "a sample slot" : "no sample slot"));
      if (step_now.sweep_start) begin
        start_sweep();
        sweeps_seen++;
        if (step_now.pair_start)
          pair_start_edge = last_posedge;
        else
          reverse_start_edge = last_posedge;
      end
      if (step_now.pair_start) begin
        correlator.start_pair(step_now.corr_phase_applied, position.phase_offset, step_now.inc);
        pair_number++;
        pair_start_times[pair_number] = last_posedge;
        if (position.gain != scan_gain || position.phase_offset != scan_phase_offset)
          scan_change_pair = pair_number;
        scan_gain = position.gain;
        scan_phase_offset = position.phase_offset;
      end
      if (verbose && step_now.edge_event)
        note($sformatf("edge event: phase before %0d, inc %05h, locked %0b", $signed(step_now.phase - step_now.inc),
                       step_now.inc, step_now.locked));
      if (step_now.strobe)
        strobe(step_now);
      if (step_now.locked && locked_since_tick < 0) begin
        locked_since_tick = tick;
        locked_since_time = last_posedge;
      end
      if (!step_now.locked) begin
        if (locked_since_tick >= 0)
          lock_fall_cycle = step_now.cycle;
        locked_since_tick = -1;
      end
      check_pads(las_fell);
      if (las_fell)
        watch_windows();
      check_lock_rise();

      // Independent bound: nothing valid later than 13 cycles after the lock flag fell
      if (lock_fall_cycle >= 0 && las_valid === 1'b1 &&
          step_now.cycle > lock_fall_cycle + BLANK_BOUND_CYCLES && !step_now.locked)
        fail($sformatf("las_valid is 1 %0d cycles after the lock flag fell",
                       step_now.cycle - lock_fall_cycle));
    end else begin
      video_events = video_events.find(e) with (e.arrival > last_posedge);
    end

    // The model takes control values after the step of their load edge
    while (control_loads.size() > 0 && control_loads[0].edge_time < last_posedge + 1.0) begin
      model_control = control_loads[0].words;
      void'(control_loads.pop_front());
      position.set_controls(model_control[1], model_control[3], model_control[2], model_control[0][15:8],
                          model_control[0][7:5]);
    end

    update_status();
    if (snapshot_pending && $realtime >= snapshot_time && loads.size() > 0) begin
      loads[loads.size() - 1].snapshot = take_snapshot();
      loads[loads.size() - 1].snapshot_taken = 1;
      snapshot_pending = 0;
    end

    las_before = las_now;
  endtask

  always @(negedge clk_core) begin
    if (pins_unjudged)
      las_before = las_clk;
    else
      edge_checks();
    if (error_count >= ERROR_LIMIT && !finished)
      finish_run();
  end

  // rst_n clears the ring's status copy, so the first frame after it returns zeros
  always @(posedge rst_n) begin
    load_record_t record;
    record.control = '0;
    record.snapshot = zero_snapshot();
    record.snapshot_taken = 1;
    record.load_time = $realtime;
    loads.delete();
    loads.push_back(record);
  end

  // rst_n at the laser pins. The laser group's synchronizer asserts on clk_core edges, so
  // the third edge after rst_n falls holds las_clk low and clears the data. On release
  // las_clk first rises on the third edge (two in the synchronizer), or on the first in
  // test mode, where rst_n reaches every flop directly.
  realtime rst_fall_time;
  realtime rst_rise_time;
  bit      rst_fall_check;
  bit      release_count_on;
  int      release_edges;
  int      release_expected;

  always @(negedge rst_n) begin
    rst_fall_check = reset_acted && !pins_unjudged;
    rst_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    release_count_on = reset_acted && !pins_unjudged;
    release_expected = test_mode ? 1 : 3;
    release_edges = 0;
    rst_rise_time = $realtime;
  end

  always @(negedge clk_core) begin
    if (rst_fall_check && last_posedge > rst_fall_time + 2.0 * period_ns) begin
      rst_fall_check = 0;
      if (las_clk !== 1'b0 || las_valid !== 1'b0 || judged(las_data) !== 24'h0)
        fail($sformatf("third clk_core edge after rst_n fell left las_clk %0b las_valid %0b las_data %06h",
                       las_clk, las_valid, las_data));
    end
    if (release_count_on && last_posedge > rst_rise_time) begin
      release_edges++;
      if (las_clk === 1'b1 || release_edges > 8) begin
        release_count_on = 0;
        if (release_edges != release_expected && test_mode)
          fail($sformatf("las_clk first rose on clk_core edge %0d after rst_n rose in test mode, not %0d",
                         release_edges, release_expected));
        else if (release_edges != release_expected)
          fail($sformatf("las_clk first rose on clk_core edge %0d after rst_n rose, not %0d", release_edges,
                         release_expected));
      end
    end
  end

  // ------------------------------------------------------------------
  // Pair results, kept for the tests

  typedef struct {
    pair_result_t result;
    int           grid_lag;
    longint       cycle;
    int           pair;
    logic [15:0]  loop_gains;
    pi_t          phase_filter;
    pi_t          nl_filter;
    int           finish_count;
    realtime      finish_time;
    string        forward_content;
    string        reverse_content;
    int           true_lag;
  } pair_record_t;

  pair_record_t pair_log [$];
  event         pair_done;

  function automatic void pair_finished(pair_result_t result, int grid, int true_lag);
    pair_record_t record;
    record.result = result;
    record.grid_lag = grid;
    record.cycle = step_now.cycle;
    record.pair = pair_number;
    record.loop_gains = step_now.loop_gains;
    record.phase_filter = correlator.phase_filter;
    record.nl_filter = correlator.nl_filter;
    record.finish_count = pairs_finished;
    record.finish_time = last_posedge;
    record.forward_content = forward_content;
    record.reverse_content = reverse_content;
    record.true_lag = true_lag;
    pair_log.push_back(record);
    if (pair_log.size() > 64)
      void'(pair_log.pop_front());
    if (verbose)
      note($sformatf("pair: measured %0b accepted %03b lags %0d %0d %0d grid %0d rp %0d%s rn %0d%s corr %0d %0d",
                     result.measured, result.accepted, result.lag[0], result.lag[1], result.lag[2], grid,
                     result.rp, result.rp_valid ? "" : "(held)", result.rn, result.rn_valid ? "" : "(held)",
                     $signed(result.corr_phase), $signed(result.corr_nl)));
    ->pair_done;
  endfunction

  // ------------------------------------------------------------------
  // Test steps

  task automatic wait_core_running(input int limit_us = 20);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (!core_running && $realtime < limit)
      @(negedge clk_core);
    if (!core_running) begin
      fail("the core did not leave reset");
      finish_run();
    end
  endtask

  task automatic wait_locked(input int limit_periods = 8);
    realtime limit;
    limit = $realtime + limit_periods * 55555.6;
    while (!(core_running && step_now.locked) && $realtime < limit)
      @(negedge clk_core);
    if (!(core_running && step_now.locked)) begin
      fail($sformatf("no lock within %0d mirror periods", limit_periods));
      finish_run();
    end else begin
      note("locked");
    end
  endtask

  function automatic real mirror_period_ns();
    return 1.0e9 / mirror.frequency_hz;
  endfunction

  // First valid sample at the pins since the window watch started, by the given time
  task automatic wait_first_valid(input realtime limit);
    while (watch_first_valid_tick < 0 && $realtime < limit)
      @(negedge clk_core);
    if (watch_first_valid_tick < 0) begin
      watch_fail($sformatf("no valid sample at the pins %0.1f us after the core reset ended",
                           (limit - core_start_time) / 1000.0));
      finish_run();
    end
  endtask

  // With the phase tracked, the flag rises at most four periods and two cycles after mir_lock
  task automatic wait_relocked(input realtime lock_rise);
    wait_locked();
    if (locked_since_time - lock_rise > RELOCK_BOUND_PERIODS * mirror_period_ns() + 2.0 * period_ns)
      fail($sformatf("the lock flag rose %0.2f mirror periods after mir_lock, later than %0.0f periods and two cycles",
                     (locked_since_time - lock_rise) / mirror_period_ns(), RELOCK_BOUND_PERIODS));
  endtask

  task automatic wait_pairs(input int count);
    int      target;
    realtime limit;
    target = pairs_finished + count;
    limit = $realtime + count * 70000.0;
    while (pairs_finished < target && $realtime < limit)
      @(negedge clk_core);
    if (pairs_finished < target) begin
      fail($sformatf("%0d pairs did not finish within %0.0f us", count, count * 70.0));
      finish_run();
    end
  endtask

  task automatic wait_sweeps(input int count);
    int target;
    target = sweeps_seen + count;
    while (sweeps_seen < target)
      @(negedge clk_core);
  endtask

  // A frame that repeats the control words, for its status readback
  task automatic poll_status(input int count = 1);
    repeat (count)
      ring_frame(LAND_SWEEP);
  endtask

  // One pair, with a status capture near its end; the load offsets take turns
  int pair_end_polls;

  task automatic poll_pair_end();
    int target;
    target = pairs_finished + 1;
    landing_offset = PAIR_END_OFFSETS[pair_end_polls % $size(PAIR_END_OFFSETS)];
    pair_end_polls++;
    ring_frame(LAND_PAIR_END);
    landing_offset = 150;
    wait_pairs(target - pairs_finished);
  endtask

  // Status captured after everything before this call, as read two frames later
  task automatic read_status();
    ring_frame(LAND_SWEEP);
    ring_frame(LAND_SWEEP);
    @(status_read_done);
  endtask

  task automatic configure(input bit out_en, input bit loop_en, input int mode = LAND_SWEEP);
    control_word[0][0] = out_en;
    control_word[0][1] = loop_en;
    ring_frame(mode);
  endtask

  // Reset, first frame, and the video stream
  task automatic bring_up(input int pattern, input bit out_en = 1, input bit loop_en = 1);
    video_pattern = pattern;
    chip_reset(400.0);
    wait_core_running();
    control_word[0][0] = out_en;
    control_word[0][1] = loop_en;
    video_enabled = 1;
    ring_frame(LAND_NOW);
  endtask

  task automatic soft_reset(input bit video, input bit core, input bit hold_for_mbist = 0);
    control_word[0][2] = video;
    control_word[0][3] = core;
    ring_frame(LAND_MID_LINE, 1);
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    bring_up(PATTERN_WORKLOAD);
    wait_locked();
    for (int n = 0; n < 4; n++)
      poll_pair_end();
    poll_status(2);
    if (full_windows < 4)
      fail($sformatf("only %0d windows had all 1,320 samples valid", full_windows));
    $display("FIGURE sample_rate_msps %0.3f", lowest_rate);
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  task automatic run_resets();
    bring_up(PATTERN_WORKLOAD);
    wait_locked();
    wait_pairs(1);
    poll_status();

    // rst_n at the minimum length in each phase of las_clk, during the control transfer
    // that follows a ring_load, with lines and a window in flight
    for (int pulse = 0; pulse < 6; pulse++) begin
      realtime offset;
      landing_offset = 1500;
      fork
        ring_frame(LAND_SWEEP);
      join_none
      @(posedge ring_clk iff ring_load === 1'b1);
      repeat (pulse + 1)
        @(posedge clk_core);
      if (pulse % 2 == 1)
        @(posedge clk_core);
      offset = (pulse < 3) ? 0.25 * period_ns : 0.75 * period_ns;
      #(offset);
      if (pulse % 2 == 1)
        note($sformatf("rst_n pulse %0d, las_clk %0b, mir_zc high at the release", pulse, las_clk));
      else
        note($sformatf("rst_n pulse %0d, las_clk %0b", pulse, las_clk));
      mirror_early = pulse % 2 == 1;
      chip_reset(400.0);
      mirror_early = 0;

      // First accesses after the reset ends
      video_resync = 1;
      control_word[0][0] = 1;
      control_word[0][1] = 1;
      if (pulse == 0) begin
        int edges;
        ring_release_edges(edges);
        note($sformatf("ring_out rose after ring_clk edge %0d from the rise of rst_n", edges));
        if (edges != 162)
          fail($sformatf("ones shifted into the ring from the first edge after rst_n reached ring_out after edge %0d, not 162 (two edges in reset)", edges));
      end
      ring_frame_after_reset();
      landing_offset = 150;
      poll_status();
      if (pulse < 5)
        wait_sweeps(1);
    end
    wait_locked();
    for (int n = 0; n < 2; n++) begin
      poll_status();
      wait_pairs(1);
    end
    poll_status(2);
    if (full_windows < 3)
      fail($sformatf("only %0d windows had all 1,320 samples valid", full_windows));
    run_test_mode();
  endtask

  // Test mode from the pins: the scan outputs replace las_data[11:0], the soft resets are
  // gated off and rst_n reaches every flop directly. The run ends in a scan shift, after
  // which the core holds whatever the chains shifted in.
  task automatic run_test_mode();
    int edges;
    int wrong;

    // las_data[11:0] switch over at once, so change modes on an edge that left las_clk low
    @(negedge clk_core iff las_clk === 1'b0);
    test_mode = 1;
    note("test mode on");

    // rst_n released with no synchronizer: the ring shifts from the first ring_clk edge, and
    // every core unit starts on the edge where las_clk first rises, which the sample
    // positions check once the lock is back
    @(negedge clk_core);
    #(0.25 * period_ns);
    note("rst_n pulse in test mode");
    chip_reset(400.0);
    ring_release_edges(edges);
    note($sformatf("ring_out rose after ring_clk edge %0d from the rise of rst_n", edges));
    if (edges != 160)
      fail($sformatf("in test mode, ones shifted into the ring from the first edge after rst_n reached ring_out after edge %0d, not 160", edges));
    wait_core_running();
    control_word[0][0] = 1;
    control_word[0][1] = 1;
    ring_frame(LAND_NOW);
    wait_locked();
    wait_pairs(2);

    // Both soft resets in mid-line, which must reset nothing
    soft_reset(1, 1);
    wait_pairs(1);
    read_status();
    if (last_status[F_LOCKED] != 1)
      fail("the lock was lost after soft resets were written in test mode");

    // Leaving test mode with both soft resets set resets the core at once. Done a quarter
    // cycle before the edge where the core captures a frame's status (the third clk_core
    // edge after its ring_load, as for the control registers), the capture must see the
    // reset state.
    begin
      realtime capture_edge;
      interval_t span;
      fork
        ring_frame(LAND_SWEEP);
      join_none
      @(frame_planned);
      capture_edge = core_edge_after(planned_load_time) + 2.0 * period_ns;
      #(capture_edge - 0.25 * period_ns - $realtime);
      reset_expected = 1;
      span.from_time = $realtime;
      span.to_time = 1.0e18;
      video_resets.push_back(span);
      test_mode = 0;
      note("test mode off with both soft resets set, a quarter cycle before a status capture");
      wait (!ring_busy);
      ring_frame(LAND_SWEEP);
      @(status_read_done);
      if (last_status[F_LOCKED] != 0 || last_status[F_REPEATS] != 0 || last_status[F_CORR_PHASE] != 0 ||
          last_status[F_RESIDUAL] != 0 || last_status[F_ACCEPTED] != 0)
        fail($sformatf("the status captured just after the core reset asserted reads LOCKED %0d REPEATS %0d accepted %03b CORR_PHASE %04h RESIDUAL %04h, not the reset state",
                       last_status[F_LOCKED], last_status[F_REPEATS], last_status[F_ACCEPTED],
                       last_status[F_CORR_PHASE], last_status[F_RESIDUAL]));
      soft_reset(0, 0);
      wait_locked();
      wait_pairs(1);
      @(negedge clk_core iff las_clk === 1'b0);
      test_mode = 1;
      note("test mode on");
    end
    poll_pair_end();
    poll_status(2);

    // Zeros shifted in on vid_data[11:0] reach las_data[11:0] once every chain has been
    // passed. Nothing else at the pins is judged from here on.
    wait (!ring_busy);
    ring.abandon_readback();
    @(negedge clk_core iff las_clk === 1'b0);
    pins_unjudged = 1;
    monitor_armed = 0;
    bench_state_pkg::scan_shifting = 1;
    host.scan_zero = 1;
    scan_en = 1;
    note("scan shift with zeros");
    #(SCAN_FLUSH_NS);
    wrong = 0;
    repeat (SCAN_CHECK_CYCLES) begin
      @(negedge clk_core);
      if (las_data[11:0] !== 12'h000) begin
        if (wrong == 0)
          fail($sformatf("scan outputs las_data[11:0] = %03h after %0.0f us of shifting zeros", las_data[11:0],
                         SCAN_FLUSH_NS / 1000.0));
        wrong++;
      end
    end
    note($sformatf("scan outputs checked on %0d edges", SCAN_CHECK_CYCLES));
  endtask

  task automatic run_soft_resets();
    bring_up(PATTERN_WORKLOAD);
    wait_locked();
    wait_pairs(1);
    poll_status();

    // Video domain alone, in mid-line
    soft_reset(1, 0);
    soft_reset(0, 0);
    wait_pairs(1);
    poll_status(2);
    if (store.discards == 0)
      fail("the interrupted line was not counted as discarded");

    // Core domain alone, in mid-line and while a reverse window reads the profile, and
    // the first measured pairs after it
    control_word[0][3] = 1;
    ring_frame(LAND_MID_REVERSE, 1);
    soft_reset(0, 0);
    wait_locked();
    wait_pairs(2);
    poll_pair_end();
    poll_status(2);

    // Both together
    soft_reset(1, 1);
    soft_reset(0, 0);
    wait_locked();
    wait_pairs(1);
    poll_status(2);

    // Each alone and both together at the shortest length, with first-cycle accesses
    soft_reset_minimum(1, 0, 0);
    wait_pairs(2);
    poll_status(2);
    soft_reset_minimum(1, 0, -1);
    wait_pairs(2);
    poll_status(2);
    soft_reset_minimum(0, 1, 0);
    wait_locked();
    wait_pairs(2);
    poll_status(2);
    soft_reset_minimum(1, 1, 0);
    wait_locked();
    wait_pairs(2);
    poll_status(2);
    if (full_windows < 4)
      fail($sformatf("only %0d windows had all 1,320 samples valid", full_windows));
  endtask

  // Soft resets at the shortest length the ring gives, set by one frame and cleared by the
  // next, with a line start launched on the release edge that the specification gives (kept)
  // or one vid_clk period before it (lost), and mir_zc rising for the first core edge
  task automatic soft_reset_minimum(input bit video, input bit core, input int line_offset);
    release_t r;
    timed_line_requested = video;
    release_line_offset = line_offset;
    control_word[0][2] = video;
    control_word[0][3] = core;
    ring_frame(video ? LAND_RELEASE_LINE : LAND_SWEEP, 1);
    expected_load = planned_load_time + NEXT_FRAME_RING_PERIODS * ring.period_ns;
    r = release_edges_from(expected_load);
    if (video) begin
      timed_line_forced = (line_offset >= 0) ? LINE_KEPT : LINE_LOST;
      timed_line_time = r.video_first + line_offset * VIDEO_PERIOD_NS;
    end
    if (core) begin
      expected_core_first = r.core_first;
      fork
        begin
          #(r.core_first - period_ns - $realtime);
          mirror.start(0.0);
          mirror_started = 1;
        end
      join_none
    end
    control_word[0][2] = 0;
    control_word[0][3] = 0;
    ring_frame(LAND_NOW, 1);
    if (planned_load_time != expected_load)
      fail($sformatf("the clearing frame loaded at %0.3f ns, not at %0.3f ns", planned_load_time, expected_load));
    note($sformatf("soft reset %0b%0b for %0.1f us", core, video, (planned_load_time - expected_load) / 1000.0 +
                   NEXT_FRAME_RING_PERIODS * ring.period_ns / 1000.0));
  endtask

  // Lines whose last pixel reaches the store about when a sweep starts. The completion is
  // stepped across the sweep start, first coarsely and then within the bracket where the
  // outcome changes, until the two probes either side of it lie less than a cycle apart, so
  // that one of them completed on the sweep start's own edge.
  localparam int EDGE_COARSE_PROBES = 8;
  localparam int EDGE_FINE_PROBES = 8;

  // Sweep starts fall on the edges where the phase passes a quarter turn, counted here on the
  // present increment, which the probe's few sweeps leave all but unchanged
  function automatic realtime exact_sweep_start(int n);
    longint distance;
    distance = (64'h4000_0000 - longint'(step_now.phase)) & 64'h7FFF_FFFF;
    if (distance == 0)
      distance = 64'h8000_0000;
    distance += n * 64'h8000_0000;
    return last_posedge + real'((distance + longint'(step_now.inc) - 1) / longint'(step_now.inc)) * period_ns;
  endfunction

  // The probe's first pixel goes out exactly where its last one reaches the store offset_ns
  // after a sweep start, so the offset that a probe shows is the one it aimed at
  task automatic probe_sweep_edge(input realtime offset_ns);
    realtime first_launch;
    int      probes_before;
    probes_before = edge_offsets.size();
    timed_line_requested = 1;
    wait (timed_line_waiting);
    for (int n = 0; n < 4; n++) begin
      first_launch = exact_sweep_start(n) + offset_ns - VIDEO_NOMINAL_NS -
                     (LINE_PIXELS - 1) * 2.0 * host.half_period();
      if (first_launch > $realtime + 4.0 * VIDEO_PERIOD_NS)
        break;
    end
    timed_line_forced = LINE_JUDGED;
    timed_line_exact = 1;
    timed_line_time = first_launch;
    wait (timed_line_time == 0);
    wait_sweeps(1);
    while (doubt_active)
      @(negedge clk_core);
    if (edge_offsets.size() == probes_before)
      note($sformatf("the line aimed %0.1f ns from a sweep start gave no doubtful sweep start", offset_ns));
    else if (verbose)
      note($sformatf("probe aimed at %0.2f cycles, completed %0.2f cycles from the sweep start", offset_ns / period_ns,
                     edge_offsets[edge_offsets.size() - 1]));
  endtask

  task automatic sweep_edge_lines();
    real shown_last;
    real later_first;

    // Only the probe lines are sent, so that no other complete line stands before them
    video_paused = 1;
    for (int k = 0; k < EDGE_COARSE_PROBES; k++)
      probe_sweep_edge(-DOUBT_NS + 25.0 + k * (2.0 * DOUBT_NS - 50.0) / (EDGE_COARSE_PROBES - 1));
    for (int k = 0; k <= EDGE_FINE_PROBES; k++) begin
      shown_last = -1.0e9;
      later_first = 1.0e9;
      foreach (edge_offsets[n])
        if (edge_shown[n] && edge_offsets[n] > shown_last)
          shown_last = edge_offsets[n];
        else if (!edge_shown[n] && edge_offsets[n] < later_first)
          later_first = edge_offsets[n];
      if (later_first - shown_last < 1.0 && later_first - shown_last > -1.0)
        break;
      if (k == EDGE_FINE_PROBES || shown_last < -1.0e8 || later_first > 1.0e8)
        break;
      probe_sweep_edge((shown_last + later_first) / 2.0 * period_ns);
    end
    video_paused = 0;
    note($sformatf("%0d lines completed near a sweep start: shown at it up to %0.2f cycles, from the next from %0.2f cycles",
                   edge_offsets.size(), shown_last, later_first));
    if (shown_last < -1.0e8 || later_first > 1.0e8)
      fail("the lines near a sweep start did not show both outcomes, so no completion met a sweep start");
    else if (later_first - shown_last >= 1.0)
      fail($sformatf("the completions either side of the sweep start are %0.2f cycles apart, not within one",
                     later_first - shown_last));
    else if (later_first - shown_last < -1.0)
      fail($sformatf("a line completing %0.2f cycles from a sweep start was shown only from the next, and one at %0.2f cycles at it",
                     later_first, shown_last));
  endtask

  task automatic run_host_rate(input bit fast);
    video_pattern = PATTERN_WORKLOAD;
    if (fast) begin
      line_total = 880;
      line_hsync = 8;
      line_back_porch = 16;
    end else begin
      host.ppm = 2000.0;
    end
    bring_up(PATTERN_WORKLOAD);
    wait_locked();
    if (fast) begin
      // Lines at the full pixel rate fill the store until lines are dropped
      realtime limit;
      limit = $realtime + 600000.0;
      while (store.drops < 2 && $realtime < limit)
        @(negedge clk_core);

      // Each slot in turn takes a short line while the others are all taken, and the next
      // line start restarts it rather than being dropped
      for (int slot = 0; slot < 4; slot++)
        line_plans.push_back('{LINE_SHORT, 100, NEED_ONLY_FREE, slot});
      for (int slot = 0; slot < 4; slot++)
        @(plan_taken);
      wait_pairs(1);
      read_status();

      // With every slot taken, each line start of a burst is dropped, and DROPS saturates
      limit = $realtime + 400000.0;
      while (store.drops < 255 && $realtime < limit) begin
        line_plans.push_back('{LINE_BURST, 300, NEED_STORE_FULL, 0});
        @(plan_taken);
        #(2000.0);
      end
      line_total = 1109;
      line_hsync = 16;
      line_back_porch = 96;
    end else begin
      // VSYNC in mid-line ends the line, so its slot is restarted by the next line start.
      // A VSYNC after HSYNC disarms the line start, so that line is never written.
      line_plans.push_back('{LINE_CUT, 423, NEED_NOTHING, 0});
      line_plans.push_back('{LINE_FULL, LINE_PIXELS, NEED_NOTHING, 0});
      line_plans.push_back('{LINE_DISARMED, 0, NEED_NOTHING, 0});
      sweep_edge_lines();
    end
    poll_status();
    wait_pairs(1);

    // Output disabled for a pair: samples go on inside the chip, the pins stay at 0
    configure(0, 1);
    wait_pairs(1);
    configure(1, 1);

    // A narrower scan, taken at the next pair start
    if (fast) begin
      control_word[1] = 16'hC800;
      poll_status();
      wait_pairs(1);
    end

    // vid_clk stopped for four line periods
    video_stop_ns = 4 * 27777.8;
    wait_pairs(2);
    poll_status(2);

    // A burst while a short line holds a slot restarts that slot at each line start,
    // which saturates DISCARDS
    if (fast) begin
      line_plans.push_back('{LINE_BURST, 300, NEED_SLOT_WRITING, 0});
    end
    wait_pairs(1);
    poll_status(2);
    if (fast && store.drops != 255)
      fail($sformatf("DROPS is %0d in the model, where the bursts should have saturated it", store.drops));
    if (fast && store.discards != 255)
      fail($sformatf("DISCARDS is %0d in the model, where the bursts should have saturated it", store.discards));
    if (!fast && store.discards == 0)
      fail("the line cut by VSYNC was not counted as discarded");
    if (store.repeats == 0)
      fail("no sweep repeated a line");
  endtask

  task automatic run_thirds();
    longint largest;
    make_edges();
    bring_up(PATTERN_FULL_SCALE);
    wait_locked();
    for (int n = 0; n < 3; n++)
      poll_pair_end();

    // Other filter gains, then no loop updates, then a threshold above every peak
    control_word[2] = 16'h2378;
    poll_status();
    wait_pairs(1);
    configure(1, 0);
    wait_pairs(1);
    poll_status();

    // The largest gains move the nonlinearity filter by 2^13 on a residual of 1 in Q8. Its
    // correction then pulls the directions apart, so no third is accepted after that and the
    // filters hold. The unit bench of the loop filter drives it into saturation.
    control_word[2] = 16'hFFFF;
    configure(1, 1);
    wait_pairs(3);
    poll_status(2);
    if (correlator.nl_filter.integ < 8190 && correlator.nl_filter.integ > -8190)
      fail($sformatf("the largest gains moved the nonlinearity filter's integrator to %0d only", correlator.nl_filter.integ));

    control_word[0][15:8] = 8'hFF;
    configure(1, 1);
    wait_pairs(2);
    poll_status(2);

    largest = 0;
    foreach (pair_log[n])
      foreach (pair_log[n].result.s[t, l])
        if (pair_log[n].result.s[t][l] > largest)
          largest = pair_log[n].result.s[t][l];
    note($sformatf("largest lag sum %0d (2^%0.2f)", largest, $ln(real'(largest)) / $ln(2.0)));
    if (accepted_thirds_seen < 6)
      fail($sformatf("only %0d thirds were accepted", accepted_thirds_seen));
  endtask

  task automatic run_lock();
    int residual_before;
    make_edges();

    // A 90 degree initial error, with every crossing bouncing from start-up on. The lock must
    // rise at a real crossing, which lies in a forward window, so the first valid window at
    // the pins is a reverse one and every window after it is whole.
    mirror.set_bounce(1);
    start_window_watch("bounce from start-up");
    mirror_restart_turn = 0.25;
    bring_up(PATTERN_PAIRED);
    mirror_restart_turn = 0.0;
    mirror_restart = 0;
    wait_locked(LOCK_BOUND_PERIODS + 1);
    if (locked_since_time - core_start_time > LOCK_BOUND_PERIODS * mirror_period_ns())
      fail($sformatf("the lock flag rose %0.2f mirror periods after the core reset ended, later than %0d",
                     (locked_since_time - core_start_time) / mirror_period_ns(), LOCK_BOUND_PERIODS));
    wait_first_valid(core_start_time + FIRST_VALID_BOUND_PERIODS * mirror_period_ns());
    note($sformatf("first valid sample %0.1f us after the core reset ended", (watch_first_valid_time - core_start_time) / 1000.0));
    if (watch_first_forward)
      watch_fail("the first valid window is a forward one, so the lock rose away from a rising crossing");
    wait_pairs(2);
    poll_status();
    stop_window_watch();
    if (watched_windows < 4)
      fail($sformatf("only %0d whole windows while the mirror bounced from start-up", watched_windows));

    // mir_lock low for a mirror period; the residual holds until a whole pair
    // has been measured after relock
    read_status();
    residual_before = last_status[F_RESIDUAL];
    landing_offset = 1500;
    mirror.set_lock(0);
    note("mir_lock low");
    poll_status();
    #(40000.0);
    mirror.set_lock(1);
    note("mir_lock high");
    landing_offset = 150;
    wait_relocked($realtime);
    read_status();
    if (last_status[F_RESIDUAL] != residual_before)
      fail($sformatf("RESIDUAL moved from %04h to %04h while the lock was lost", residual_before,
                     last_status[F_RESIDUAL]));
    wait_pairs(1);

    // mir_zc missing for one and a half periods
    mirror.hold(1);
    note("mir_zc held");
    #(90000.0);
    mirror.hold(0);
    note("mir_zc running");
    landing_offset = 150;
    wait_locked();
    wait_pairs(2);
    poll_status(2);

    // mir_lock falls in the cycles after the last strobe of a measured pair. The pair was
    // locked up to that strobe, so its residual counts and the loop takes it.
    wait_pairs(1);
    mirror.set_lock(0);
    note("mir_lock low right after the last strobe of a reverse window");
    if (!pair_log[pair_log.size() - 1].result.rp_valid)
      fail("the pair before the loss of mir_lock gave no phase residual, so the case was not set up");
    read_status();
    mirror.set_lock(1);
    note("mir_lock high");
    wait_relocked($realtime);
    wait_pairs(2);
    poll_status(2);
  endtask

  // A correctly paired image gives a residual within a quarter point once the loop has
  // settled, whatever the grid offset of the pair
  task automatic run_paired();
    real frequencies [3] = '{18000.0, 17996.4, 18009.0};
    int  largest;
    int  bounded;
    make_edges();
    bring_up(PATTERN_PAIRED);
    wait_locked();
    largest = 0;
    bounded = 0;
    foreach (frequencies[n]) begin
      mirror.set_frequency(frequencies[n]);
      note($sformatf("mirror at %0.1f Hz", frequencies[n]));
      wait_locked();
      wait_pairs(2);
      for (int m = 0; m < 3; m++) begin
        poll_pair_end();
        if (pair_log[pair_log.size() - 1].result.rp_valid) begin
          int residual;
          residual = pair_log[pair_log.size() - 1].result.rp;
          bounded++;
          if (residual < 0)
            residual = -residual;
          if (residual > largest)
            largest = residual;
          if (residual > PAIRED_BOUND_Q8)
            fail($sformatf("phase residual %0d Q8 at %0.1f Hz, grid lag %0d", pair_log[pair_log.size() - 1].result.rp,
                           frequencies[n], pair_log[pair_log.size() - 1].grid_lag));
        end
      end
    end

    // Bounce at every crossing of a locked mirror: the lock stays and so does the pairing
    mirror.set_frequency(18000.0);
    wait_locked();
    wait_pairs(2);
    start_window_watch("bounce on a locked mirror");
    mirror.set_bounce(1);
    note("mir_zc bounces at every crossing");
    for (int m = 0; m < 3; m++) begin
      poll_pair_end();
      if (pair_log[pair_log.size() - 1].result.rp_valid) begin
        int residual;
        residual = pair_log[pair_log.size() - 1].result.rp;
        if (residual < 0)
          residual = -residual;
        if (residual > PAIRED_BOUND_Q8)
          fail($sformatf("phase residual %0d Q8 while mir_zc bounced", pair_log[pair_log.size() - 1].result.rp));
      end else begin
        fail("a pair gave no phase residual while mir_zc bounced");
      end
    end
    stop_window_watch();
    mirror.set_bounce(0);
    note($sformatf("%0d crossings bounced, %0d extra level changes", mirror.bounced_crossings, mirror.bounce_toggles));
    if (watched_windows < 5)
      fail($sformatf("only %0d whole windows while mir_zc bounced", watched_windows));
    poll_status(2);
    note($sformatf("largest settled phase residual %0d Q8 over %0d pairs", largest, bounded));
    if (bounded < 6)
      fail($sformatf("only %0d settled pairs gave a phase residual", bounded));
  endtask

  task automatic run_mbist();
    bring_up(PATTERN_WORKLOAD);
    wait_locked();
    wait_pairs(1);

    // Request in mid-sweep with the datapath running: refused, nothing disturbed
    landing_offset = 1500;
    control_word[0][4] = 1;
    ring_frame(LAND_SWEEP);
    control_word[0][4] = 0;
    landing_offset = 150;
    read_status();
    if (!last_status_valid || last_status[F_REFUSED] != 1)
      fail("MBIST_REFUSED was not read as 1 after a request in mid-sweep");
    wait_pairs(1);

    // rst_n in the middle of a memory test ends it, and the status reads idle after it
    if (fault_bank < 0 && fault_profile < 0) begin
      soft_reset(1, 1);
      control_word[0][4] = 1;
      ring_frame(LAND_NOW);
      #(30000.0);
      if (mbist_state != MBIST_RUNNING)
        fail("the memory test that rst_n should interrupt was not running");
      @(negedge clk_core);
      #(0.25 * period_ns);
      note("rst_n pulse during the memory test");
      chip_reset(400.0);
      wait_core_running();
      control_word[0][0] = 1;
      control_word[0][1] = 1;
      ring_frame(LAND_NOW);
      read_status();
      if (last_status[F_BUSY] != 0)
        fail("MBIST_BUSY still read 1 after rst_n");
      wait_locked();
      wait_pairs(1);
    end

    // Accepted with both soft resets held
    soft_reset(1, 1);
    control_word[0][4] = 1;
    ring_frame(LAND_NOW);
    begin
      realtime limit;
      limit = $realtime + 400000.0;
      do begin
        ring_frame(LAND_NOW);
        @(status_read_done);
      end while (!(last_status[F_DONE] == 1 && last_status[F_BUSY] == 0) && $realtime < limit);
      if (last_status[F_DONE] != 1) begin
        fail("MBIST_DONE did not rise");
      end else begin
        note($sformatf("memory test done: pass %0d fail %03h", last_status[F_PASS], last_status[F_FAIL]));
        if (last_status[F_FAIL] != int'(mbist_fail_expected) ||
            last_status[F_PASS] != int'(mbist_fail_expected == 0))
          fail($sformatf("MBIST_FAIL %03h MBIST_PASS %0d, expected %03h %0d", last_status[F_FAIL],
                         last_status[F_PASS], mbist_fail_expected, mbist_fail_expected == 0));
        mbist_state = MBIST_FINISHED;
        mbist_pass = (last_status[F_PASS] == 1);
        mbist_fail = 10'(last_status[F_FAIL]);
        if (tick - mbist_start_tick > 40000)
          fail($sformatf("the memory test took %0d cycles", tick - mbist_start_tick));
      end
    end

    // Release after MBIST_DONE; the display starts again from empty slots
    control_word[0][4] = 0;
    soft_reset(0, 0);
    wait_locked();
    wait_pairs(2);
    poll_status(2);

    // With a stuck bit in a profile SRAM, the measured pairs show which SRAM each pair used.
    // A second core reset, at the other parity of the pair count, must start the
    // alternation again from profile 0.
    if (fault_profile >= 0) begin
      int parity;
      poll_pair_end();
      poll_pair_end();
      parity = core_reset_pair % 2;
      do
        @(negedge clk_core);
      while (!(step_now.pair_start && pair_number % 2 != parity));
      control_word[0][3] = 1;
      ring_frame(LAND_NOW, 1);
      #((CONTROL_DELAY_CYCLES + 2) * period_ns);
      if (core_reset_pair % 2 == parity)
        fail($sformatf("the second core reset landed in pair %0d, of the same parity as the first", core_reset_pair));
      control_word[0][3] = 0;
      ring_frame(LAND_NOW, 1);
      wait_locked();
      wait_pairs(2);
      poll_pair_end();
      poll_pair_end();
      poll_status(2);
    end
  endtask

  // A PHASE_OFFSET step, counted in pairs from the first pair whose two sweeps both use it
  int step_pair_base;

  // A write takes effect at the first pair start after its control load, whether it lands
  // after a pair's reverse window or early in a forward sweep
  task automatic phase_offset_step(input int step, input bit at_pair_start = 1);
    logic [15:0] value;
    value = 16'(int'($signed(control_word[3])) + step);
    control_word[3] = value;
    landing_offset = at_pair_start ? -200 : 400;
    ring_frame(LAND_PAIR_END);
    landing_offset = 150;
    do
      @(negedge clk_core);
    while (!(core_running && step_now.pair_start && position.phase_offset == value));
    step_pair_base = pairs_finished;
    note($sformatf("PHASE_OFFSET %04h (step %0d) in use from this pair", value, step));
  endtask

  // Pairs after a step to the low end of the capture range, the largest inside it, until the
  // decaying residual stays within DECAY_BOUND_Q8. The residual of pair n is the step less the
  // lag that the correction of pair n-2 moves, at 18 kHz, and each valid residual updates the
  // phase filter as in the model. The 20 pairs that 2.0 checks from are kept as the least,
  // where the recurrence gives 19 at 8 lags.
  function automatic int settling_pairs(logic [15:0] gains);
    longint step_q8;
    longint residual;
    longint applied;
    longint held;
    pi_t    filter;
    int     last_outside;
    step_q8 = -(256 * (LAGS / 2) - 192);
    filter = '{integ: 0, out: 0};
    applied = 0;
    held = 0;
    last_outside = 0;
    for (int n = 1; n <= 400; n++) begin
      residual = (step_q8 * longint'(INC_RESET) - 64 * applied) / longint'(INC_RESET);
      if (residual > DECAY_BOUND_Q8 || residual < -DECAY_BOUND_Q8)
        last_outside = n;
      filter = pi_update(filter, int'(residual), int'(gains[3:0]), int'(gains[7:4]), 28);
      applied = held;
      held = filter.out;
    end
    return (last_outside + 1 > SETTLE_PAIRS_LEAST) ? last_outside + 1 : SETTLE_PAIRS_LEAST;
  endfunction

  task automatic wait_step_pairs(input int count);
    if (pairs_finished - step_pair_base < count)
      wait_pairs(count - (pairs_finished - step_pair_base));
  endtask

  // Outside the capture range no third is accepted from the first pair at the new value, and
  // the correction and residual hold, as the host reads them. A step loaded in a forward sweep
  // leaves the rest of that pair at the old value, so its third 1 is still accepted.
  task automatic capture_outside(input int step, input bit at_pair_start = 1);
    int corr_held;
    int residual_held;

    phase_offset_step(step, at_pair_start);
    if (!at_pair_start) begin
      read_status();
      if (last_status[F_ACCEPTED][1] != 1)
        fail($sformatf("step %0d loaded in a forward sweep: the pair of the load read accepted %03b, expected third 1 accepted",
                       step, last_status[F_ACCEPTED]));
    end

    // Read during pair 2, with the correction of the last pair before the step applied
    wait_step_pairs(1);
    read_status();
    corr_held = last_status[F_CORR_PHASE];
    residual_held = last_status[F_RESIDUAL];
    for (int n = 0; n < 3; n++) begin
      if (last_status[F_ACCEPTED] != 0 || last_status[F_LOCKED] != 1 ||
          last_status[F_CORR_PHASE] != corr_held || last_status[F_RESIDUAL] != residual_held)
        fail($sformatf("step %0d, outside the capture range, pair %0d: accepted %03b LOCKED %0d CORR_PHASE %04h RESIDUAL %04h, expected 000, 1, %04h and %04h held",
                       step, pairs_finished - step_pair_base, last_status[F_ACCEPTED], last_status[F_LOCKED],
                       last_status[F_CORR_PHASE], last_status[F_RESIDUAL], corr_held, residual_held));
      wait_pairs(1);
      read_status();
    end
    note($sformatf("step %0d: accepted 000 and CORR_PHASE held at %04h over pairs 1 to %0d", step, corr_held,
                   pairs_finished - step_pair_base));
  endtask

  // Inside the range at LOOP_GAINS_FAST, RESIDUAL must be within a quarter point once the
  // loop has settled
  task automatic capture_inside(input int step);
    phase_offset_step(step);
    wait_step_pairs(settling_pairs(LOOP_GAINS_FAST));
    for (int n = 0; n < 3; n++) begin
      read_status();
      if (last_status[F_ACCEPTED][1] != 1 || signed_word(last_status[F_RESIDUAL]) > CAPTURE_BOUND_Q8 ||
          signed_word(last_status[F_RESIDUAL]) < -CAPTURE_BOUND_Q8)
        fail($sformatf("step %0d, inside the capture range, pair %0d: accepted %03b RESIDUAL %0d, expected third 1 accepted and RESIDUAL within +-%0d",
                       step, pairs_finished - step_pair_base, last_status[F_ACCEPTED],
                       signed_word(last_status[F_RESIDUAL]), CAPTURE_BOUND_Q8));
    end
    note_pairing();
    note($sformatf("step %0d: RESIDUAL %0d at pair %0d, CORR_PHASE %0d (x 2^12)", step,
                   signed_word(last_status[F_RESIDUAL]), pairs_finished - step_pair_base,
                   signed_word(last_status[F_CORR_PHASE])));
  endtask

  // Settling after the step just inside the low end at the reset gains, checked on every pair
  // from the pair that the recurrence gives, but not before pair 90, the bound of release 2.0.
  // It takes over 100 pairs, so it stays out of the sign-off's runs.
  localparam int SETTLE_RESET_LEAST = 90;
  localparam int SETTLE_RESET_CHECKED = 10;

  function automatic int settle_reset_pairs();
    return (settling_pairs(LOOP_GAINS_RESET) > SETTLE_RESET_LEAST) ? settling_pairs(LOOP_GAINS_RESET) :
           SETTLE_RESET_LEAST;
  endfunction

  task automatic run_settle_reset();
    int last_over_bound;
    int last_over_decay;
    int residual;
    make_edges();
    bring_up(PATTERN_PAIRED);
    wait_locked();
    poll_status();
    wait_pairs(2);
    read_status();
    note($sformatf("%0d lags, reset gains %04h: RESIDUAL checked from pair %0d after the step %0d", LAGS,
                   LOOP_GAINS_RESET, settle_reset_pairs(), CAPTURE_INSIDE_LOW));

    // Every pair read, so the chip's RESIDUAL is compared with the model's on each one
    phase_offset_step(CAPTURE_INSIDE_LOW);
    last_over_bound = 0;
    last_over_decay = 0;
    while (pairs_finished - step_pair_base < settle_reset_pairs() + SETTLE_RESET_CHECKED) begin
      wait_pairs(1);
      poll_status();
      residual = signed_word(correlator.residual_status);
      if (residual > CAPTURE_BOUND_Q8 || residual < -CAPTURE_BOUND_Q8)
        last_over_bound = pairs_finished - step_pair_base;
      if (residual > DECAY_BOUND_Q8 || residual < -DECAY_BOUND_Q8)
        last_over_decay = pairs_finished - step_pair_base;
      // The status just read was captured at the frame before, up to a pair earlier
      if (pairs_finished - step_pair_base > settle_reset_pairs() &&
          (last_status[F_ACCEPTED][1] != 1 || signed_word(last_status[F_RESIDUAL]) > CAPTURE_BOUND_Q8 ||
           signed_word(last_status[F_RESIDUAL]) < -CAPTURE_BOUND_Q8))
        fail($sformatf("reset gains, pair %0d after the step: accepted %03b RESIDUAL %0d, expected third 1 accepted and RESIDUAL within +-%0d",
                       pairs_finished - step_pair_base, last_status[F_ACCEPTED], signed_word(last_status[F_RESIDUAL]),
                       CAPTURE_BOUND_Q8));
    end
    poll_status(2);
    note($sformatf("reset gains: RESIDUAL within +-%0d from pair %0d and within +-%0d from pair %0d, over %0d pairs",
                   CAPTURE_BOUND_Q8, last_over_bound + 1, DECAY_BOUND_Q8, last_over_decay + 1,
                   pairs_finished - step_pair_base));
  endtask

  // The host keeps CORR_PHASE + PHASE_OFFSET from its last good reading and, after a loss,
  // writes PHASE_OFFSET back to that less the CORR_PHASE that now holds
  int pairing_value;

  task automatic note_pairing();
    pairing_value = signed_word(last_status[F_CORR_PHASE]) + int'($signed(control_word[3]));
  endtask

  task automatic restore_pairing();
    phase_offset_step(pairing_value - signed_word(last_status[F_CORR_PHASE]) - int'($signed(control_word[3])));
    wait_step_pairs(2);
    read_status();
    if (last_status[F_ACCEPTED][1] != 1)
      fail($sformatf("third 1 was not accepted again after PHASE_OFFSET was restored (%03b)", last_status[F_ACCEPTED]));
    wait_pairs(2);
    read_status();
    note_pairing();
  endtask

  task automatic run_loop();
    make_edges();
    bring_up(PATTERN_PAIRED);
    wait_locked();
    control_word[2] = LOOP_GAINS_FAST;
    note($sformatf("%0d lags: RESIDUAL checked from pair %0d after a step inside the capture range", LAGS,
                   settling_pairs(LOOP_GAINS_FAST)));
    poll_status();
    wait_pairs(2);
    read_status();
    note_pairing();

    // Just outside below, the host's recovery, just inside below, then just inside above and
    // beyond the uncertain band above, each from the loop settled at the step before
    capture_outside(CAPTURE_OUTSIDE_LOW);
    restore_pairing();
    capture_inside(CAPTURE_INSIDE_LOW);
    capture_inside(CAPTURE_INSIDE_HIGH);
    capture_outside(CAPTURE_OUTSIDE_HIGH);
    restore_pairing();

    // The same low step loaded early in a forward sweep. No pair sees half of it, so nothing
    // brings the peak back and the loop holds as after a step at a pair start.
    capture_outside(CAPTURE_OUTSIDE_LOW, 0);
    restore_pairing();

    // Black lines leave the corrections where they are, once the last lines with
    // content have left the store and their estimate has been applied (n+2)
    video_pattern = PATTERN_BLACK;
    for (int n = 0; n < 5; n++) begin
      wait_pairs(1);
      poll_status();
    end
    begin
      int phase_before;
      int nl_before;
      poll_status();
      phase_before = last_status[F_CORR_PHASE];
      nl_before = last_status[F_CORR_NL];
      for (int n = 0; n < 3; n++) begin
        wait_pairs(1);
        poll_status();
        if (last_status[F_ACCEPTED] != 0)
          fail($sformatf("a third of a black line was accepted (%03b)", last_status[F_ACCEPTED]));
      end
      poll_status();
      if (last_status[F_CORR_PHASE] != phase_before || last_status[F_CORR_NL] != nl_before)
        fail($sformatf("black lines moved CORR_PHASE %04h -> %04h, CORR_NL %04h -> %04h", phase_before,
                       last_status[F_CORR_PHASE], nl_before, last_status[F_CORR_NL]));
    end
    poll_status(2);
  endtask

  // Smooth content gives broad correlation peaks, so that the interpolated lags of the
  // thirds follow every lag sum closely. PHASE_OFFSET steps the peak across the search
  // window while the loop, at zero gains, barely moves. Each sum then serves as the peak
  // and as both of its neighbours, and RESIDUAL and CORR_NL carry the results out.
  task automatic run_lags();
    bit peaks [LAGS];
    bring_up(PATTERN_SMOOTH);
    control_word[0][15:8] = 8'h00;
    control_word[2] = 16'h0000;
    configure(1, 1);
    wait_locked();
    for (int offset = -LAG_SWEEP_LIMIT; offset <= LAG_SWEEP_LIMIT; offset += 512) begin
      control_word[3] = 16'(offset);
      poll_pair_end();
      poll_pair_end();
    end
    poll_status(2);

    foreach (peaks[l])
      peaks[l] = 0;
    foreach (pair_log[n])
      for (int t = 0; t < 3; t++)
        if (pair_log[n].result.accepted[t])
          peaks[pair_log[n].result.lstar[t]] = 1;
    for (int l = 1; l < LAGS - 1; l++)
      if (!peaks[l])
        fail($sformatf("no accepted third peaked at lag %0d", l));

    // The phase filter at its largest gains, with PHASE_OFFSET written against the
    // correction that the next pair applies, so that the content stays put and the same
    // residual is added until the filter saturates. CORR_NL shifts the middle third too, and
    // the sweep has moved it by thousands, so the chip starts again from reset, with content in
    // the middle third alone, which keeps the nonlinearity filter from moving.
    control_word[3] = 16'(PHASE_BASE);
    bring_up(PATTERN_MIDDLE);
    control_word[0][15:8] = 8'h00;
    configure(1, 1);
    wait_locked();
    control_word[2] = 16'h00FF;
    control_word[3] = 16'(PHASE_BASE);
    poll_status();
    for (int n = 0; n < 14 && correlator.phase_filter.out != PHASE_LIMIT; n++) begin
      longint offset;
      @(negedge clk_core iff step_now.pair_start);
      offset = PHASE_BASE - (longint'($signed(position.corr_phase_held)) >>> 12);
      control_word[3] = 16'(clamp(offset, -32768, 32767));
      repeat (1000)
        @(negedge clk_core);
      landing_offset = 1500;
      ring_frame(LAND_SWEEP);
      landing_offset = 150;
    end
    if (correlator.phase_filter.out != PHASE_LIMIT)
      fail($sformatf("the phase filter did not saturate (%0d)", correlator.phase_filter.out));
    wait_pairs(3);
    poll_status(2);
  endtask

  // Periodic content gives lag sums with peaks one period apart, so with a period shorter than
  // the window the peak pick sees more than one, of about equal height. With the loop at zero
  // gains the true lag follows PHASE_OFFSET alone. Two periods below the paired position the
  // true peak is beyond the window, where content without a period leaves every third
  // unaccepted. With AMBIGUITY at 0, as in release 2.0, an alias inside it is accepted instead.
  // At the recommended code third 1 is ambiguous there and when paired, so the corrections hold
  // with the loop closed, and the loop resumes once the content is no longer periodic.
  localparam int AMBIGUITY_RECOMMENDED = 2;

  // Between the decisions of third 2 and third 1: the middle of the reverse sweep, about 440
  // cycles after third 2 completes and 440 before third 1 does
  localparam int REVERSE_MIDDLE_CYCLES = 1667;
  localparam int THIRD_CYCLES = 880;

  // Two bars whose lag sums put S2 / S[l*] of third 1 just below and just above the ratio of
  // the recommended code, by the height of the second bar
  localparam int BAR_BELOW_PERCENT = 40;
  localparam int BAR_ABOVE_PERCENT = 58;
  localparam real EDGE_RATIO_BAND = 0.1;
  localparam int  LIMIT_PAIRS = 6;
  localparam int  PAIRED_READS = 4;
  localparam int  RESUME_PAIRS = 4;
  localparam int  GRATING_TRUST_PAIRS = 14;

  task automatic run_periodic();
    int paired_points;
    int period_units;
    int period_q8;
    int residual;
    int periods;
    int corr_held;
    int residual_held;
    int pairing_held;
    bit resumed;
    period_units = grating_points * POINT_UNITS;
    period_q8 = grating_points * 256;

    // At AMBIGUITY 0: paired, third 1 accepted on the true peak, the alias nearly as high. The
    // step of two periods carries the expected residual of that accepted third 1 beyond the
    // window, so no third is accepted or ambiguous there, and RESIDUAL and CORR_PHASE hold.
    bring_up(PATTERN_PERIODIC);
    control_word[2] = 16'h0000;
    wait_locked();
    poll_status();
    wait_pairs(2);
    read_status();
    if (last_status[F_ACCEPTED][1] != 1 || signed_word(last_status[F_RESIDUAL]) > CAPTURE_BOUND_Q8 ||
        signed_word(last_status[F_RESIDUAL]) < -CAPTURE_BOUND_Q8)
      fail($sformatf("paired grating: accepted %03b RESIDUAL %0d, expected third 1 accepted and RESIDUAL within +-%0d",
                     last_status[F_ACCEPTED], signed_word(last_status[F_RESIDUAL]), CAPTURE_BOUND_Q8));
    note_pairing();
    check_second_peak();

    // The loop is opened for the step, because at these gains the nonlinearity filter follows the
    // outer thirds' aliases by hundreds a pair, which the expected residual does not carry. Third
    // 1 of this grating is accepted now on the true peak and now on the alias a period below,
    // and an accept a period from the expected residual starts a new track, so its anchor is
    // never trusted. The step is therefore taken on a grating of LAGS/2 + 1 points, whose
    // aliases lie beyond the window while it is paired and whose accepts trust the anchor. Two
    // of its periods below, an alias lies at the window's centre.
    configure(1, 0);
    paired_points = grating_points;
    grating_points = LAGS / 2 + 1;
    wait_pairs(GRATING_TRUST_PAIRS);
    if (!correlator.anchor_trusted)
      fail($sformatf("grating of %0d points paired with the loop open: the model's anchor is not trusted after %0d pairs",
                     grating_points, GRATING_TRUST_PAIRS));
    phase_offset_step(2 * grating_points * POINT_UNITS);
    wait_step_pairs(2);
    read_status();
    residual_held = last_status[F_RESIDUAL];
    corr_held = last_status[F_CORR_PHASE];
    wait_pairs(2);
    read_status();
    if (last_status[F_ACCEPTED] != 0 || last_status[F_AMBIGUOUS] != 0 || last_status[F_RESIDUAL] != residual_held ||
        last_status[F_CORR_PHASE] != corr_held)
      fail($sformatf("grating two periods below the paired position: accepted %03b ambiguous %03b RESIDUAL %0d CORR_PHASE %04h, expected 000 in both fields with RESIDUAL %0d and CORR_PHASE %04h held",
                     last_status[F_ACCEPTED], last_status[F_AMBIGUOUS], signed_word(last_status[F_RESIDUAL]),
                     last_status[F_CORR_PHASE], signed_word(residual_held), corr_held));
    else
      note("grating two periods below the paired position: accepted 000 and ambiguous 000, RESIDUAL and CORR_PHASE held");
    grating_points = paired_points;

    // The aliases of the outer thirds moved CORR_NL, so the chip is reset before the readings at
    // the recommended code. Paired, third 1 is ambiguous.
    bring_up(PATTERN_PERIODIC);
    control_word[0][7:5] = 3'(AMBIGUITY_RECOMMENDED);
    control_word[2] = 16'h0000;
    wait_locked();
    poll_status();
    wait_pairs(2);
    held_reads("paired grating", PAIRED_READS);
    note_pairing();

    // Two periods below, where the true peak is beyond the window: ambiguous again
    phase_offset_step(2 * period_units);
    wait_step_pairs(2);
    read_status();
    check_third_one("grating two periods below the paired position", 0, 1);

    // Loop closed there: CORR_PHASE, RESIDUAL and the pairing hold for the settling count of
    // pairs, each pair read
    control_word[2] = LOOP_GAINS_FAST;
    poll_status();
    wait_pairs(2);
    read_status();
    corr_held = last_status[F_CORR_PHASE];
    residual_held = last_status[F_RESIDUAL];
    pairing_held = pairing_error();
    for (int n = 0; n < settling_pairs(LOOP_GAINS_FAST); n++) begin
      wait_pairs(1);
      poll_status();
      if (last_status[F_ACCEPTED][1] != 0 || last_status[F_AMBIGUOUS][1] != 1 ||
          last_status[F_CORR_PHASE] != corr_held || last_status[F_RESIDUAL] != residual_held ||
          pairing_error() != pairing_held)
        fail($sformatf("loop closed on the grating two periods below, pair %0d: accepted %03b ambiguous %03b CORR_PHASE %04h RESIDUAL %0d, expected third 1 ambiguous, CORR_PHASE %04h and RESIDUAL %0d held",
                       n + 1, last_status[F_ACCEPTED], last_status[F_AMBIGUOUS], last_status[F_CORR_PHASE],
                       signed_word(last_status[F_RESIDUAL]), corr_held, signed_word(residual_held)));
    end
    note($sformatf("loop closed on the grating: third 1 ambiguous, CORR_PHASE held at %04h over %0d pairs, pairing off by %0d units (%0.2f periods)",
                   corr_held, settling_pairs(LOOP_GAINS_FAST), pairing_error(), real'(pairing_error()) / period_units));

    // Back at the paired position, then smooth content: the loop resumes from the held
    // correction. The smooth content's broad main lobe has sums above the recommended ratio two
    // lags out, which the neighbour test keeps from being secondary peaks. There is no step to
    // settle from the paired position, so the bound holds once the new lines fill the store.
    restore_pairing_quietly();
    wait_pairs(1);
    held_reads("paired grating, loop closed", PAIRED_READS);
    residual_held = last_status[F_RESIDUAL];
    video_pattern = PATTERN_SMOOTH;
    wait_pairs(RESUME_PAIRS);
    resumed = 0;
    for (int n = 0; n < 3; n++) begin
      read_status();
      resumed |= last_status[F_RESIDUAL] != residual_held;
      if (last_status[F_ACCEPTED][1] != 1 || last_status[F_AMBIGUOUS] != 0 ||
          signed_word(last_status[F_RESIDUAL]) > CAPTURE_BOUND_Q8 || signed_word(last_status[F_RESIDUAL]) < -CAPTURE_BOUND_Q8)
        fail($sformatf("smooth content after the held grating: accepted %03b ambiguous %03b RESIDUAL %0d, expected third 1 accepted and RESIDUAL within +-%0d",
                       last_status[F_ACCEPTED], last_status[F_AMBIGUOUS], signed_word(last_status[F_RESIDUAL]), CAPTURE_BOUND_Q8));
    end
    // A measured residual can equal the held one, so the loop also counts as resumed when the
    // model took a phase residual in the last pair, which the status reads then match
    if (pair_log.size() > 0 && pair_log[pair_log.size() - 1].result.rp_valid)
      resumed = 1;
    if (!resumed)
      fail($sformatf("smooth content after the held grating: RESIDUAL still %0d in 3 reads, so the loop did not resume",
                     signed_word(residual_held)));
    note($sformatf("smooth content: loop resumed, RESIDUAL %0d within +-%0d in 3 reads from pair %0d",
                   signed_word(last_status[F_RESIDUAL]), CAPTURE_BOUND_Q8, RESUME_PAIRS));
    note_pairing();

    // Two equal bars, whose third 1 is ambiguous at the recommended code and passes the peak
    // rules in every pair. Writes of AMBIGUITY and MIN_PEAK between the thirds of a pair act
    // from the next pair.
    bar_count = 2;
    video_pattern = PATTERN_BARS;
    wait_pairs(3);
    read_status();
    check_third_one("two equal bars", 0, 1);
    write_between_thirds("AMBIGUITY 0", 0, control_word[0][15:8], 2'b01, 2'b10);
    write_between_thirds("MIN_PEAK 0xFF", 0, 8'hFF, 2'b10, 2'b00);
    control_word[0][15:8] = 8'h01;
    set_ambiguity(AMBIGUITY_RECOMMENDED);
    check_third_one("two equal bars, MIN_PEAK back at 1", 0, 1);

    // Edge contents either side of the recommended ratio, and a black line
    edge_content("two bars, second at just below", BAR_BELOW_PERCENT, 0);
    edge_content("two bars, second at just above", BAR_ABOVE_PERCENT, 1);
    video_pattern = PATTERN_BLACK;
    wait_pairs(3);
    for (int n = 0; n < 2; n++) begin
      read_status();
      if (last_status[F_ACCEPTED] != 0 || last_status[F_AMBIGUOUS] != 0)
        fail($sformatf("black line at AMBIGUITY %0d: accepted %03b ambiguous %03b, expected neither",
                       AMBIGUITY_RECOMMENDED, last_status[F_ACCEPTED], last_status[F_AMBIGUOUS]));
    end

    // The stated limit: a grating of LAGS/2 + 1 points one period off has its true peak about a
    // lag beyond the window and its alias inside, at the paired lag, so third 1 can be accepted
    // on the alias. The true peak's flank at the end lag can also read as a secondary peak, and
    // the pair then holds. Every read must show one of the two, and the pairing must stay one
    // period off, so the loop neither walks nor loses the lines. The counts are recorded.
    grating_points = LAGS / 2 + 1;
    video_pattern = PATTERN_PERIODIC;
    wait_pairs(3);
    phase_offset_step(grating_points * POINT_UNITS);
    wait_step_pairs(2);
    begin
      int on_alias;
      int held;
      int neither;
      on_alias = 0;
      held = 0;
      neither = 0;
      for (int n = 0; n < LIMIT_PAIRS; n++) begin
        wait_pairs(1);
        poll_status();
        if (last_status[F_ACCEPTED][1] == 1 && signed_word(last_status[F_RESIDUAL]) <= 2 * CAPTURE_BOUND_Q8 &&
            signed_word(last_status[F_RESIDUAL]) >= -2 * CAPTURE_BOUND_Q8)
          on_alias++;
        else if (last_status[F_AMBIGUOUS][1] == 1)
          held++;
        else if (last_status[F_ACCEPTED][1] == 0)
          neither++;
        else
          fail($sformatf("grating of %0d points one period off, read %0d: accepted %03b RESIDUAL %0d, third 1 accepted away from its alias (RESIDUAL beyond +-%0d)",
                         grating_points, n + 1, last_status[F_ACCEPTED], signed_word(last_status[F_RESIDUAL]),
                         2 * CAPTURE_BOUND_Q8));
      end
      if (pairing_error() - grating_points * POINT_UNITS > POINT_UNITS ||
          pairing_error() - grating_points * POINT_UNITS < -POINT_UNITS)
        fail($sformatf("grating of %0d points one period off: pairing off by %0d units, not within a point of one period (%0d)",
                       grating_points, pairing_error(), grating_points * POINT_UNITS));
      note($sformatf("grating of %0d points one period off (the stated limit): third 1 accepted on its alias in %0d of %0d reads, ambiguous in %0d, neither in %0d, pairing off by %0d units",
                     grating_points, on_alias, LIMIT_PAIRS, held, neither, pairing_error()));
    end

    grating_points = PERIODIC_POINTS;
    poll_status(2);
  endtask

  // PHASE_OFFSET back to the pairing noted last, against the CORR_PHASE that holds
  task automatic restore_pairing_quietly();
    phase_offset_step(pairing_value - signed_word(last_status[F_CORR_PHASE]) - int'($signed(control_word[3])));
    wait_step_pairs(1);
    read_status();
  endtask

  // AMBIGUITY written at a sweep start, in use from the pair after the next, read there
  task automatic set_ambiguity(input int code);
    control_word[0][7:5] = 3'(code);
    poll_status();
    wait_pairs(2);
    read_status();
  endtask

  // Reads of a paired grating at the recommended code. Third 1 must never be accepted, and must
  // read ambiguous in at least one read. Its aliases one period either side are nearly as high
  // as the true peak, so the largest sum can fall on the end lag, where the third fails the
  // peak rules and reads neither accepted nor ambiguous. Those reads are counted.
  task automatic held_reads(input string what, input int count);
    int held;
    int neither;
    held = 0;
    neither = 0;
    for (int n = 0; n < count; n++) begin
      if (n > 0)
        wait_pairs(1);
      read_status();
      if (last_status[F_ACCEPTED][1] != 0)
        fail($sformatf("%s at AMBIGUITY %0d, read %0d: accepted %03b ambiguous %03b, expected third 1 not accepted",
                       what, int'(control_word[0][7:5]), n + 1, last_status[F_ACCEPTED], last_status[F_AMBIGUOUS]));
      else if (last_status[F_AMBIGUOUS][1] == 1)
        held++;
      else
        neither++;
    end
    if (held == 0)
      fail($sformatf("%s at AMBIGUITY %0d: third 1 ambiguous in none of %0d reads", what, int'(control_word[0][7:5]),
                     count));
    note($sformatf("%s at AMBIGUITY %0d: third 1 ambiguous in %0d of %0d reads, failing the peak rules in %0d",
                   what, int'(control_word[0][7:5]), held, count, neither));
  endtask

  // Third 1 of the last status read, accepted and ambiguous as expected
  function automatic void check_third_one(string what, bit accepted, bit ambiguous);
    if (last_status[F_ACCEPTED][1] != accepted || last_status[F_AMBIGUOUS][1] != ambiguous)
      fail($sformatf("%s at AMBIGUITY %0d: accepted %03b ambiguous %03b, expected third 1 %s", what,
                     int'(control_word[0][7:5]), last_status[F_ACCEPTED], last_status[F_AMBIGUOUS],
                     ambiguous ? "ambiguous and not accepted" : (accepted ? "accepted" : "neither accepted nor ambiguous")));
    else
      note($sformatf("%s at AMBIGUITY %0d: accepted %03b ambiguous %03b", what, int'(control_word[0][7:5]),
                     last_status[F_ACCEPTED], last_status[F_AMBIGUOUS]));
  endfunction

  // A write of AMBIGUITY and MIN_PEAK whose control load falls in the middle of a reverse sweep,
  // after third 2 is decided and before third 1 is. Third 1 of that pair keeps the old values
  // (old_third, as accepted and ambiguous bits) and of the next pair takes the new ones
  // (new_third), in the status read between the two pairs and after them, and in the model's pairs.
  task automatic write_between_thirds(input string what, input int new_code, input logic [7:0] new_min_peak,
                                      input bit [1:0] old_third, input bit [1:0] new_third);
    int     write_pair;
    longint load_cycle;
    bit     found;
    control_word[0][7:5] = 3'(new_code);
    control_word[0][15:8] = new_min_peak;
    ring_frame_placed(BOUNDARY_REVERSE, REVERSE_MIDDLE_CYCLES);
    while (last_posedge < placed_control_edge - 1.0)
      @(negedge clk_core);
    write_pair = pair_number;
    load_cycle = step_now.cycle;
    read_status();
    if ({last_status[F_ACCEPTED][1], last_status[F_AMBIGUOUS][1]} != old_third)
      fail($sformatf("%s between thirds: the pair of the write read accepted %03b ambiguous %03b, expected third 1 with the old values (accepted %0b ambiguous %0b)",
                     what, last_status[F_ACCEPTED], last_status[F_AMBIGUOUS], old_third[1], old_third[0]));
    wait_pairs(1);
    read_status();
    if ({last_status[F_ACCEPTED][1], last_status[F_AMBIGUOUS][1]} != new_third)
      fail($sformatf("%s between thirds: the next pair read accepted %03b ambiguous %03b, expected third 1 with the new values (accepted %0b ambiguous %0b)",
                     what, last_status[F_ACCEPTED], last_status[F_AMBIGUOUS], new_third[1], new_third[0]));

    // The model's pairs, and where the load fell in the write's pair. Pair numbers restart at
    // each core reset, so the log is searched from its end.
    found = 0;
    for (int n = pair_log.size() - 1; n >= 0 && !found; n--)
      if (pair_log[n].pair == write_pair) begin
        longint to_end;
        found = 1;
        to_end = pair_log[n].cycle - load_cycle;
        if (to_end <= THIRD_CYCLES + 100 || to_end >= 2 * THIRD_CYCLES - 100)
          fail($sformatf("%s: the control load fell %0d cycles before the reverse window's end, not between the ends of thirds 2 and 1",
                         what, to_end));
        if ({pair_log[n].result.accepted[1], pair_log[n].result.ambiguous[1]} != old_third)
          fail($sformatf("%s: the model decided third 1 of the write's pair %0d as accepted %0b ambiguous %0b",
                         what, write_pair, pair_log[n].result.accepted[1], pair_log[n].result.ambiguous[1]));
        if (n + 1 < pair_log.size() &&
            {pair_log[n + 1].result.accepted[1], pair_log[n + 1].result.ambiguous[1]} != new_third)
          fail($sformatf("%s: the model decided third 1 of pair %0d as accepted %0b ambiguous %0b", what,
                         pair_log[n + 1].pair, pair_log[n + 1].result.accepted[1], pair_log[n + 1].result.ambiguous[1]));
        note($sformatf("%s: control load %0d cycles before the end of pair %0d's reverse window, in use from pair %0d",
                       what, to_end, write_pair, write_pair + 1));
      end
    if (!found)
      fail($sformatf("%s: pair %0d of the write is not in the pair log", what, write_pair));
  endtask

  // Two bars at the paired position: S2 / S[l*] of third 1 within EDGE_RATIO_BAND below or above
  // the recommended ratio in the model's last measured pair, and the status to match
  task automatic edge_content(input string what, input int percent, input bit above);
    real ratio;
    real bound;
    bar_last_percent = percent;
    video_pattern = PATTERN_BARS;
    wait_pairs(3);
    read_status();
    ratio = -1.0;
    for (int n = pair_log.size() - 1; n >= 0; n--)
      if (pair_log[n].result.measured) begin
        if (pair_log[n].result.passed[1] && pair_log[n].result.second_found[1])
          ratio = real'(pair_log[n].result.second[1]) / real'(pair_log[n].result.s[1][pair_log[n].result.lstar[1]]);
        break;
      end
    bound = AMBIGUITY_N[AMBIGUITY_RECOMMENDED] / 128.0;
    if (above ? (ratio < bound || ratio > bound + EDGE_RATIO_BAND) : (ratio >= bound || ratio < bound - EDGE_RATIO_BAND))
      fail($sformatf("%s (%0d%%): third 1 reads S2 / S[l*] = %0.4f, not within %0.2f %s %0.4f, so the case shows nothing",
                     what, percent, ratio, EDGE_RATIO_BAND, above ? "above" : "below", bound));
    check_third_one($sformatf("%s (%0d%%, ratio %0.4f)", what, percent, ratio), !above, above);
    bar_last_percent = 100;
  endtask

  // A grating, or a group of bars, at zero gains while PHASE_OFFSET steps the true lag across
  // the window and two periods beyond either end, so that the ratio log sees the thirds paired
  // and one and two periods off
  function automatic int grating_sweep_limit();
    int limit;
    limit = 512 * ((POINT_UNITS * (LAGS / 2 + 2 * grating_points) + 511) / 512);
    return (limit > 32256) ? 32256 : limit;
  endfunction

  task automatic run_grating();
    bring_up((bar_count > 0) ? PATTERN_BARS : PATTERN_PERIODIC);
    control_word[2] = 16'h0000;
    configure(1, 1);
    wait_locked();
    for (int offset = -grating_sweep_limit(); offset <= grating_sweep_limit(); offset += 512) begin
      control_word[3] = 16'(offset);
      poll_pair_end();
      poll_pair_end();
    end
    poll_status(2);
    note($sformatf("%s swept over PHASE_OFFSET +-%0d", pattern_name(video_pattern), grating_sweep_limit()));
  endtask

  // PHASE_OFFSET units between the pairing now and the one noted while paired
  function automatic int pairing_error();
    return signed_word(last_status[F_CORR_PHASE]) + int'($signed(control_word[3])) - pairing_value;
  endfunction

  // Third 1 of the last measured pair must show an alias of at least three quarters of its peak,
  // or the grating shows nothing
  function automatic void check_second_peak();
    for (int n = pair_log.size() - 1; n >= 0; n--) begin
      longint peak;
      longint alias_sum;
      int     lstar;
      if (!pair_log[n].result.measured)
        continue;
      lstar = pair_log[n].result.lstar[1];
      peak = pair_log[n].result.s[1][lstar];
      alias_sum = 0;
      if (lstar - grating_points >= 0)
        alias_sum = pair_log[n].result.s[1][lstar - grating_points];
      if (lstar + grating_points < LAGS && pair_log[n].result.s[1][lstar + grating_points] > alias_sum)
        alias_sum = pair_log[n].result.s[1][lstar + grating_points];
      note($sformatf("paired grating: third 1 peaks at lag %0d, alias %0d%% of the peak", lstar,
                     int'(100 * alias_sum / peak)));
      if (4 * alias_sum < 3 * peak)
        fail($sformatf("the grating's alias in third 1 is %0d%% of the peak at lag %0d, so the case shows no second peak",
                       int'(100 * alias_sum / peak), lstar));
      return;
    end
    fail("no measured pair in the pair log");
  endfunction

  // GAIN and PHASE_OFFSET written with their control loads in mid forward sweep, in mid
  // reverse sweep, one edge before, on and one edge after a pair start, and one edge before a
  // reverse sweep start. Each write must be in use from the first pair start strictly after
  // its control load, for both lines of the pair.
  int pair_load_case;

  task automatic run_pair_load();
    logic [15:0] gains [6] = '{16'hD800, 16'hE600, 16'hDC00, 16'hE300, 16'hD900, 16'hE100};
    logic [15:0] offsets [6] = '{16'h0180, 16'hFF00, 16'h0240, 16'hFE40, 16'h0090, 16'hFFA0};
    int          boundaries [6] = '{BOUNDARY_PAIR, BOUNDARY_REVERSE, BOUNDARY_PAIR, BOUNDARY_PAIR,
                                    BOUNDARY_PAIR, BOUNDARY_REVERSE};
    int          offsets_cycles [6] = '{1200, 1200, -1, 0, 1, -1};
    bring_up(PATTERN_WORKLOAD);
    wait_locked();
    wait_pairs(1);
    start_parameter_judge();
    for (int n = 0; n < 6; n++) begin
      if (pair_load_case >= 0 && n != pair_load_case)
        continue;
      control_word[1] = gains[n];
      control_word[3] = offsets[n];
      ring_frame_placed(boundaries[n], offsets_cycles[n]);
      add_parameter_write(placed_control_edge);

      // The next write waits until this one is in use
      do
        @(negedge clk_core);
      while (!(core_running && step_now.pair_start && last_posedge > placed_control_edge));
    end
    wait_pairs(2);
    parameter_judge = 0;
    poll_status(2);

    for (int w = 1; w < parameter_writes.size(); w++)
      if (write_pairs[w] == 0)
        fail($sformatf("no judged pair showed write %0d", w));
    note($sformatf("%0d pairs judged for GAIN and PHASE_OFFSET over %0d writes", pairs_judged,
                   parameter_writes.size() - 1));
    if (pairs_judged < parameter_writes.size())
      fail($sformatf("only %0d pairs were judged", pairs_judged));
  endtask

  // LOOP_GAINS written with its control load in mid forward sweep, in mid reverse sweep, and on
  // and one edge after a reverse sweep start. The filter's copy loads on the edge after each
  // turnaround, and a pair's update uses the copy of its reverse sweep, so the new gains act
  // from the first pair whose reverse sweep starts on or after the control load. The model
  // follows that rule, and the status reads and sample positions compare the chip with it.
  // Each case must also be one that the wrong pair would show, so a PHASE_OFFSET step inside
  // the capture range keeps the phase residuals away from zero, and the gains alternate
  // between the reset value and larger ones.
  localparam logic [15:0] LOOP_GAINS_LARGE = 16'h02BC;

  task automatic run_loop_gains_load();
    logic [15:0] values [4] = '{LOOP_GAINS_LARGE, LOOP_GAINS_RESET, LOOP_GAINS_LARGE, LOOP_GAINS_RESET};
    int          boundaries [4] = '{BOUNDARY_PAIR, BOUNDARY_REVERSE, BOUNDARY_REVERSE, BOUNDARY_REVERSE};
    int          offsets_cycles [4] = '{1200, 1200, 0, 1};
    make_edges();
    bring_up(PATTERN_PAIRED);
    wait_locked();
    wait_pairs(1);
    control_word[3] = 16'h0300;
    poll_pair_end();
    wait_pairs(1);
    for (int n = 0; n < 4; n++) begin
      logic [15:0] old_gains;
      int          first_pair;
      old_gains = control_word[2];
      control_word[2] = values[n];
      ring_frame_placed(boundaries[n], offsets_cycles[n]);
      if (reverse_start_edge < pair_start_edge || reverse_start_edge > placed_control_edge - 1.0)
        first_pair = pair_number;
      else
        first_pair = pair_number + 1;
      note($sformatf("LOOP_GAINS %04h, control load on the edge at %0.3f us, for the update of pair %0d on",
                     values[n], placed_control_edge / 1000.0, first_pair));

      // Status read in every sweep until the update of the first pair has been applied
      while (pair_number < first_pair + 2)
        poll_status();
      poll_status();
      check_gains_case(first_pair, old_gains, values[n]);
    end
    poll_status(2);
  endtask

  // The updates of the first pair and the one before it must differ between the two gains,
  // so that a copy taken a pair early or late shows in the corrections
  function automatic pi_t filter_with(pi_t state, bit valid, int r, logic [15:0] gains, bit phase);
    if (!valid)
      return state;
    if (phase)
      return pi_update(state, r, int'(gains[3:0]), int'(gains[7:4]), 28);
    return nl_update(state, r, int'(gains[11:8]), int'(gains[15:12]));
  endfunction

  function automatic void check_gains_case(int first_pair, logic [15:0] old_gains, logic [15:0] new_gains);
    int found;
    found = 0;
    for (int n = 1; n < pair_log.size(); n++) begin
      pair_record_t previous;
      pair_record_t current;
      pi_t          phase_a;
      pi_t          phase_b;
      pi_t          nl_a;
      pi_t          nl_b;
      previous = pair_log[n - 1];
      current = pair_log[n];
      if (current.pair != first_pair && current.pair != first_pair - 1)
        continue;
      if (previous.pair != current.pair - 1)
        continue;
      if (current.loop_gains != ((current.pair == first_pair) ? new_gains : old_gains))
        fail($sformatf("the model updated pair %0d with LOOP_GAINS %04h", current.pair, current.loop_gains));
      phase_a = filter_with(previous.phase_filter, current.result.rp_valid, current.result.rp, old_gains, 1);
      phase_b = filter_with(previous.phase_filter, current.result.rp_valid, current.result.rp, new_gains, 1);
      nl_a = filter_with(previous.nl_filter, current.result.rn_valid, current.result.rn, old_gains, 0);
      nl_b = filter_with(previous.nl_filter, current.result.rn_valid, current.result.rn, new_gains, 0);
      if ((phase_a.out >>> 12) == (phase_b.out >>> 12) && nl_a.out == nl_b.out)
        fail($sformatf("LOOP_GAINS %04h and %04h give pair %0d the same CORR_PHASE and CORR_NL, so the case shows nothing",
                       old_gains, new_gains, current.pair));
      found++;
    end
    if (found != 2)
      fail($sformatf("pairs %0d and %0d were not both in the pair log", first_pair - 1, first_pair));
  endfunction

  // ------------------------------------------------------------------
  // Stroke content, gratings and the ends of the mirror band

  localparam logic [15:0] CTRL_RULE_OFF = 16'h0103;
  localparam logic [15:0] CTRL_RECOMMENDED = 16'h0143;
  localparam logic [15:0] CTRL_GRATING_OPEN = 16'h0141;

  // PHASE_OFFSET steps at 18 kHz. Inside the range: -2.13 points at 8 lags and -5.26 at 16
  // on strokes A, -1.83 points on strokes B at 8 lags and -6.73 on strokes C at 16. Outside
  // it: -5.44 and -9.65 points on strokes D. The grating steps leave the 2-point grating 0.47
  // point off and the 8-point one a period and 0.46 point off.
  localparam int STEP_SETTLE_STROKES = (LAGS == 16) ? 32'h0CED : 32'h053C;
  localparam int STEP_SETTLE_TEXT = (LAGS == 16) ? 32'h108A : 32'h047F;
  localparam int STEP_LOSS = (LAGS == 16) ? 32'h17B7 : 32'h0D5F;
  localparam int STEP_GRATING = (LAGS == 16) ? 32'h14C8 : 32'h012A;
  localparam string STROKES_SETTLE = "A";
  localparam string STROKES_TEXT = (LAGS == 16) ? "C" : "B";
  localparam string STROKES_LOSS = "D";

  // Text-like strokes at the recommended CTRL. At 16 lags strokes E stepped by +5.58 points
  // read third 1 ambiguous from the first pair at the new value, at every phase of the sample
  // grid, so the loop never sees the step. At 8 lags every step inside the range leaves third 1
  // of strokes E and F below a ratio of 0.31 at one phase of the grid or more, so that case
  // runs at 16 lags only. Strokes F stepped by -2.38 points at 8 lags and G by -6.36 at 16 set
  // the nonlinearity filter ringing, with the middle third's lag swinging by about a point from
  // pair to pair.
  localparam int STEP_HELD_FIRST = -3509;
  localparam string STROKES_HELD_FIRST = "E";
  localparam int STEP_TEXT_RECOMMENDED = (LAGS == 16) ? 4000 : 1500;
  localparam string STROKES_TEXT_RECOMMENDED = (LAGS == 16) ? "G" : "F";

  // Black-and-white grating of 2 points at the line centre at 8 lags and 8 points at 16:
  // pixel x is white while frac(x / GRATING_PIXELS) < GRATING_WHITE
  localparam real GRATING_PIXELS = (LAGS == 16) ? 27.0229 : 6.7557;
  localparam real GRATING_WHITE = (LAGS == 16) ? 0.3290 : 0.6322;

  localparam int SETTLED_PAIRS = 24;
  localparam int STEP_CHECKED_PAIRS = 11;
  localparam int LOSS_CHECKED_PAIRS = 21;
  localparam int GRATING_OPEN_PAIRS = 3;
  localparam int GRATING_STEP_PAIRS = 7;
  localparam int GRATING_CLOSED_PAIRS = 10;
  localparam int BAND_START_TURNS = 3;

  // The loop's outcome on marginal content depends on where the sample grid falls, which
  // follows from the mirror's phase, so each content and grating case runs with the mirror at
  // turn 0 and at turn 0.1 on the core's first edge (+start_turn runs one turn)
  localparam int CASE_TURNS = 2;

  real   case_start_turn;
  real   single_turn;
  bit    single_turn_given;
  string case_faults;
  int    case_fault_count;

  function automatic int case_turn_count();
    return single_turn_given ? 1 : CASE_TURNS;
  endfunction

  function automatic real case_turn(int n);
    if (single_turn_given)
      return single_turn;
    return (n == 0) ? 0.0 : 0.1;
  endfunction

  // Faults of a case are failed once, at its end, so that a test after it still runs
  function automatic void case_fault(string text);
    case_fault_count++;
    case_faults = {case_faults, (case_faults == "") ? "" : "; ", $sformatf("at turn %0.2f %s", case_start_turn, text)};
    note($sformatf("fault at mirror turn %0.2f: %s", case_start_turn, text));
  endfunction

  function automatic void case_verdict(string what, string rule);
    if (case_fault_count > 0)
      fail($sformatf("%s: %s, but %s", what, rule, case_faults));
    else
      note($sformatf("%s: %s, as seen from %0d mirror turns", what, rule, case_turn_count()));
    case_faults = "";
    case_fault_count = 0;
  endfunction

  // A pair's status is taken from the first capture this many cycles after its reverse window,
  // which lies past the next pair start, so CORR_PHASE and CORR_NL there are the outputs of
  // the pair before it
  localparam int STATUS_CAPTURE_CYCLES = 600;

  function automatic string stroke_list(string name);
    case (name)
      "A": return {"6+3:FFFFFF, 12+2:FFC020, 31+2:FFC020, 63+4:40FF40, 94+1:FFC020, 114+3:40FF40, ",
                   "123+1:FFC020, 133+1:40FF40, 158+2:FFC020, 169+2:40FF40, 186+3:FFC020, 207+4:40FF40, ",
                   "221+3:FFC020, 245+3:40FF40, 270+3:40FF40, 290+4:40FF40, 316+4:FFC020, 328+2:FFC020, ",
                   "357+3:40FF40, 367+2:40FF40, 393+1:FFC020, 398+4:FFFFFF, 413+1:FFFFFF, 419+3:FFC020, ",
                   "434+4:FFC020, 462+3:FFC020, 495+3:40FF40, 516+1:FFFFFF, 541+3:FFC020, 557+3:FFC020, ",
                   "567+2:FFFFFF, 597+2:FFC020, 626+3:FFFFFF, 648+4:FFC020, 673+2:FFFFFF, 702+3:40FF40, ",
                   "709+3:FFC020, 737+2:FFC020, 751+2:40FF40, 767+1:FFC020, 778+4:40FF40, 788+2:40FF40, ",
                   "809+2:FFC020, 832+3:40FF40"};
      "B": return {"0+4:40FF40, 32+2:40FF40, 38+2:FFC020, 57+3:FFC020, 87+3:FFFFFF, 114+2:FFFFFF, ",
                   "134+1:FFFFFF, 156+4:FFC020, 184+1:FFFFFF, 213+3:FFFFFF, 241+1:FFFFFF, 246+1:40FF40, ",
                   "268+3:40FF40, 278+3:FFC020, 285+3:FFFFFF, 311+1:40FF40, 336+4:FFC020, 370+3:FFC020, ",
                   "380+4:FFFFFF, 406+1:FFC020, 415+3:FFC020, 436+4:40FF40, 443+4:40FF40, 450+2:40FF40, ",
                   "469+1:40FF40, 487+1:40FF40, 493+1:40FF40, 500+3:40FF40, 527+4:40FF40, 560+3:40FF40, ",
                   "566+2:FFFFFF, 588+1:FFFFFF, 607+3:40FF40, 622+1:FFFFFF, 630+2:FFFFFF, 657+3:FFC020, ",
                   "664+2:FFFFFF, 677+3:40FF40, 703+4:40FF40, 732+4:FFFFFF, 739+2:FFC020, 756+3:FFFFFF, ",
                   "787+3:FFC020, 808+3:40FF40, 836+4:40FF40"};
      "C": return {"0+1:FFFFFF, 12+3:FFC020, 41+2:FFFFFF, 64+4:40FF40, 71+1:40FF40, 83+2:FFFFFF, ",
                   "104+4:FFC020, 133+4:40FF40, 140+4:FFFFFF, 148+4:FFC020, 164+2:FFC020, 179+4:FFFFFF, ",
                   "191+4:FFFFFF, 199+4:40FF40, 220+3:FFC020, 253+3:FFFFFF, 284+3:FFFFFF, 306+2:FFC020, ",
                   "338+2:40FF40, 370+4:40FF40, 395+4:FFC020, 412+2:40FF40, 435+3:40FF40, 443+3:40FF40, ",
                   "457+3:FFFFFF, 481+4:40FF40, 505+2:FFFFFF, 520+3:FFC020, 553+4:FFC020, 580+4:FFC020, ",
                   "601+1:FFFFFF, 613+1:40FF40, 624+3:40FF40, 657+3:FFFFFF, 671+4:FFFFFF, 685+1:FFC020, ",
                   "693+4:FFFFFF, 718+4:FFC020, 736+3:FFC020, 744+2:40FF40, 765+1:40FF40, 781+4:FFFFFF, ",
                   "798+4:FFFFFF, 817+3:FFC020, 838+3:FFFFFF"};
      "D": return {"0+4:FFFFFF, 14+1:FFFFFF, 31+3:40FF40, 53+1:40FF40, 57+1:FFFFFF, 88+1:FFC020, ",
                   "113+4:FFFFFF, 147+1:40FF40, 159+2:FFFFFF, 170+4:40FF40, 182+2:FFFFFF, 207+2:FFC020, ",
                   "220+4:FFFFFF, 251+2:FFFFFF, 281+3:FFC020, 313+2:40FF40, 325+1:FFFFFF, 348+3:FFFFFF, ",
                   "357+1:40FF40, 388+1:FFC020, 405+2:40FF40, 433+2:40FF40, 440+1:40FF40, 455+1:40FF40, ",
                   "477+4:FFFFFF, 498+1:40FF40, 529+2:FFC020, 536+2:FFFFFF, 548+4:40FF40, 566+2:40FF40, ",
                   "574+1:FFFFFF, 597+2:40FF40, 626+1:FFC020, 641+1:FFC020, 664+2:40FF40, 682+2:40FF40, ",
                   "714+2:FFC020, 741+2:FFFFFF, 764+1:FFC020, 779+2:FFC020, 795+4:FFC020, 809+2:40FF40, ",
                   "814+3:40FF40, 845+2:FFC020"};
      "E": return {"4+4:FFFFFF, 37+1:40FF40, 68+4:40FF40, 102+4:40FF40, 125+3:FFFFFF, 137+2:FFFFFF, ",
                   "153+2:FFFFFF, 179+2:40FF40, 192+4:FFC020, 213+2:FFC020, 244+2:40FF40, 258+1:40FF40, ",
                   "278+4:FFC020, 308+4:FFC020, 328+1:40FF40, 347+4:FFFFFF, 354+2:40FF40, 376+2:40FF40, ",
                   "385+4:FFC020, 411+2:FFFFFF, 434+4:FFC020, 451+4:40FF40, 481+2:40FF40, 504+3:FFC020, ",
                   "511+2:FFFFFF, 519+4:FFFFFF, 540+3:FFC020, 558+3:FFC020, 589+4:40FF40, 597+3:40FF40, ",
                   "615+2:FFFFFF, 634+1:FFC020, 646+1:FFFFFF, 673+1:40FF40, 681+1:40FF40, 702+2:40FF40, ",
                   "733+3:40FF40, 763+4:FFFFFF, 776+2:FFC020, 796+2:FFC020, 820+3:40FF40, 840+2:40FF40"};
      "F": return {"8+2:FFFFFF, 14+1:40FF40, 20+2:40FF40, 42+2:FFC020, 49+2:FFC020, 77+2:40FF40, ",
                   "89+3:40FF40, 100+2:FFC020, 125+3:FFC020, 158+3:FFFFFF, 169+2:40FF40, 176+1:40FF40, ",
                   "191+1:FFFFFF, 219+1:40FF40, 249+2:FFC020, 256+3:FFC020, 281+4:FFFFFF, 301+3:FFC020, ",
                   "325+2:40FF40, 354+4:FFFFFF, 369+2:FFC020, 394+3:40FF40, 420+3:40FF40, 436+1:40FF40, ",
                   "454+3:FFFFFF, 465+1:FFC020, 471+3:FFC020, 489+2:40FF40, 504+2:FFFFFF, 529+1:FFFFFF, ",
                   "552+1:FFC020, 574+1:40FF40, 593+4:FFC020, 615+1:FFC020, 630+4:40FF40, 642+2:FFC020, ",
                   "674+1:FFFFFF, 678+3:40FF40, 686+2:FFC020, 702+3:40FF40, 716+1:FFC020, 720+4:FFC020, ",
                   "749+1:FFC020, 767+2:FFC020, 785+3:FFFFFF, 794+1:40FF40, 812+4:FFFFFF, 845+1:FFFFFF"};
      "G": return {"5+3:FFC020, 25+3:40FF40, 31+2:40FF40, 61+3:FFC020, 70+2:FFFFFF, 88+1:40FF40, ",
                   "109+2:40FF40, 133+2:40FF40, 138+4:40FF40, 159+1:FFC020, 183+2:FFC020, 198+1:FFFFFF, ",
                   "214+2:40FF40, 219+3:40FF40, 240+3:FFC020, 259+1:FFFFFF, 285+2:FFC020, 292+2:FFC020, ",
                   "317+4:40FF40, 347+2:40FF40, 352+1:FFFFFF, 381+2:FFC020, 402+2:FFFFFF, 424+2:FFC020, ",
                   "445+1:FFFFFF, 459+1:FFFFFF, 482+3:FFFFFF, 511+4:40FF40, 524+4:FFC020, 547+3:40FF40, ",
                   "580+2:FFC020, 609+2:40FF40, 619+4:40FF40, 652+3:FFC020, 663+3:40FF40, 680+2:40FF40, ",
                   "702+2:FFFFFF, 720+2:FFC020, 725+2:FFC020, 755+1:FFFFFF, 781+3:40FF40, 793+1:FFC020, ",
                   "797+2:40FF40, 818+4:FFC020, 844+4:40FF40"};
      "H": return {"7+2:FFFFFF, 15+4:40FF40, 31+3:FFFFFF, 51+4:FFFFFF, 67+1:FFC020, 80+1:40FF40, ",
                   "97+2:40FF40, 124+4:FFFFFF, 158+2:FFC020, 166+1:FFC020, 175+3:40FF40, 190+4:FFC020, ",
                   "215+1:FFFFFF, 246+2:40FF40, 261+4:40FF40, 272+2:40FF40, 299+2:FFFFFF, 319+2:40FF40, ",
                   "339+4:FFC020, 371+4:40FF40, 387+2:40FF40, 392+4:FFFFFF, 411+4:FFC020, 438+1:40FF40, ",
                   "465+1:FFFFFF, 495+3:FFC020, 527+2:FFC020, 553+1:40FF40, 572+4:40FF40, 603+1:FFC020, ",
                   "627+4:FFC020, 660+4:40FF40, 683+1:40FF40, 692+2:FFC020, 713+2:FFFFFF, 735+2:40FF40, ",
                   "740+2:40FF40, 754+4:FFFFFF, 771+3:FFFFFF, 797+3:FFFFFF, 804+4:FFFFFF, 828+3:40FF40"};
      "I": return {"4+4:40FF40, 33+3:40FF40, 46+1:FFFFFF, 69+4:FFC020, 80+2:FFFFFF, 112+2:FFFFFF, ",
                   "141+3:FFFFFF, 174+1:FFFFFF, 197+4:FFFFFF, 206+2:FFFFFF, 222+1:FFC020, 251+3:FFFFFF, ",
                   "261+2:40FF40, 285+3:40FF40, 304+3:FFFFFF, 331+4:FFC020, 357+1:40FF40, 369+2:FFFFFF, ",
                   "394+4:40FF40, 427+3:FFC020, 449+3:40FF40, 455+4:FFC020, 489+4:FFC020, 500+4:FFFFFF, ",
                   "511+2:FFFFFF, 519+4:FFC020, 531+2:FFFFFF, 561+3:40FF40, 572+4:FFC020, 595+3:FFFFFF, ",
                   "607+1:FFFFFF, 619+3:FFFFFF, 630+1:FFFFFF, 645+1:FFFFFF, 654+1:40FF40, 676+2:40FF40, ",
                   "690+4:FFFFFF, 716+4:FFFFFF, 734+2:FFFFFF, 762+2:40FF40, 792+2:FFFFFF, 818+1:FFC020, ",
                   "831+1:40FF40, 835+4:FFFFFF"};
      "J": return {"0+1:40FF40, 19+4:FFFFFF, 48+2:FFC020, 80+1:40FF40, 109+1:FFFFFF, 123+1:40FF40, ",
                   "147+4:FFFFFF, 179+3:40FF40, 210+4:FFC020, 238+4:FFFFFF, 262+4:40FF40, 289+4:40FF40, ",
                   "305+2:FFFFFF, 330+3:40FF40, 355+3:FFFFFF, 385+3:FFFFFF, 401+1:FFC020, 431+2:FFFFFF, ",
                   "448+3:40FF40, 460+4:40FF40, 469+4:40FF40, 476+1:40FF40, 488+4:40FF40, 519+3:FFC020, ",
                   "531+2:FFFFFF, 560+2:40FF40, 578+2:FFC020, 584+1:40FF40, 593+1:40FF40, 597+1:FFC020, ",
                   "611+2:FFC020, 625+3:40FF40, 637+1:40FF40, 665+3:FFC020, 678+4:FFFFFF, 711+2:FFFFFF, ",
                   "721+4:FFC020, 730+1:FFFFFF, 756+4:FFFFFF, 774+3:40FF40, 794+2:FFC020, 799+1:FFC020, ",
                   "822+1:40FF40"};
      "K": return {"3+1:FFFFFF, 12+2:40FF40, 23+2:FFC020, 38+3:40FF40, 56+2:FFFFFF, 68+1:FFFFFF, ",
                   "76+3:FFFFFF, 90+1:FFC020, 99+3:40FF40, 105+1:40FF40, 136+1:FFC020, 141+2:FFFFFF, ",
                   "169+1:FFFFFF, 179+3:FFC020, 185+2:40FF40, 191+3:FFC020, 209+4:FFC020, 235+2:40FF40, ",
                   "261+4:40FF40, 289+3:FFFFFF, 318+2:FFC020, 331+2:FFFFFF, 356+4:FFFFFF, 370+1:FFC020, ",
                   "376+2:40FF40, 386+2:40FF40, 394+1:FFFFFF, 399+4:40FF40, 409+3:FFFFFF, 436+4:FFC020, ",
                   "457+1:40FF40, 476+4:FFC020, 505+3:FFC020, 521+1:40FF40, 527+4:FFFFFF, 560+2:40FF40, ",
                   "580+3:FFC020, 593+3:FFFFFF, 603+3:40FF40, 621+3:40FF40, 627+2:40FF40, 652+4:FFFFFF, ",
                   "664+1:FFFFFF, 690+4:40FF40, 705+2:FFC020, 735+1:40FF40, 766+1:FFC020, 782+3:40FF40, ",
                   "803+1:FFFFFF, 814+4:FFFFFF, 827+2:FFFFFF, 843+3:FFFFFF"};
      "L": return {"9+4:FFC020, 34+2:40FF40, 44+4:40FF40, 54+4:FFFFFF, 87+4:FFFFFF, 118+2:40FF40, ",
                   "147+3:FFFFFF, 153+4:FFFFFF, 184+2:40FF40, 198+2:FFC020, 210+4:FFFFFF, 225+1:FFC020, ",
                   "250+1:FFFFFF, 255+1:FFFFFF, 260+3:FFC020, 267+1:40FF40, 283+3:40FF40, 307+4:FFFFFF, ",
                   "317+1:40FF40, 331+2:40FF40, 355+2:FFC020, 384+4:40FF40, 396+4:40FF40, 403+3:FFC020, ",
                   "436+1:40FF40, 448+2:FFC020, 456+2:FFFFFF, 485+4:FFFFFF, 502+3:40FF40, 528+4:40FF40, ",
                   "543+2:FFFFFF, 554+2:40FF40, 559+4:FFC020, 569+2:40FF40, 578+2:FFC020, 602+3:FFC020, ",
                   "630+3:FFC020, 654+4:FFC020, 682+2:40FF40, 711+1:40FF40, 728+2:40FF40, 742+2:FFC020, ",
                   "767+4:FFC020, 778+1:40FF40, 791+1:FFC020, 805+2:40FF40, 810+1:FFFFFF, 829+2:FFFFFF"};
      "M": return {"5+1:40FF40, 22+3:FFC020, 33+1:40FF40, 60+3:FFFFFF, 75+1:FFFFFF, 80+2:40FF40, ",
                   "107+3:40FF40, 126+4:40FF40, 141+1:FFFFFF, 154+2:FFC020, 168+1:FFFFFF, 181+1:40FF40, ",
                   "190+1:FFC020, 199+2:FFFFFF, 209+4:40FF40, 220+2:FFC020, 252+1:40FF40, 276+3:FFFFFF, ",
                   "293+4:FFFFFF, 311+2:FFC020, 328+1:FFFFFF, 353+4:40FF40, 387+1:40FF40, 403+1:40FF40, ",
                   "429+2:40FF40, 453+4:FFC020, 467+1:FFC020, 478+2:FFFFFF, 510+4:FFFFFF, 528+3:40FF40, ",
                   "556+2:FFFFFF, 585+1:FFC020, 592+1:FFC020, 600+3:40FF40, 614+3:FFC020, 643+3:FFC020, ",
                   "666+2:FFC020, 677+3:40FF40, 699+2:FFFFFF, 727+2:FFC020, 746+1:FFC020, 754+1:FFC020, ",
                   "762+4:FFC020, 774+4:FFFFFF, 788+2:40FF40, 805+1:FFC020, 829+4:FFFFFF"};
      "N": return {"9+4:FFFFFF, 38+2:FFFFFF, 46+4:FFC020, 63+1:FFC020, 88+2:FFFFFF, 100+3:FFFFFF, ",
                   "132+2:FFC020, 144+4:FFFFFF, 156+3:FFC020, 170+4:FFFFFF, 187+4:FFFFFF, 203+4:FFFFFF, ",
                   "231+2:FFFFFF, 263+2:FFFFFF, 270+3:40FF40, 277+1:FFC020, 285+3:40FF40, 306+4:40FF40, ",
                   "331+3:FFFFFF, 349+4:40FF40, 375+1:40FF40, 381+2:40FF40, 404+1:FFFFFF, 429+1:FFFFFF, ",
                   "451+3:FFFFFF, 462+4:40FF40, 495+1:40FF40, 509+3:40FF40, 541+4:40FF40, 565+4:40FF40, ",
                   "579+2:40FF40, 597+1:FFFFFF, 624+1:FFFFFF, 647+4:40FF40, 666+3:FFFFFF, 676+1:40FF40, ",
                   "697+3:FFFFFF, 722+1:40FF40, 747+1:FFFFFF, 778+4:FFC020, 812+4:40FF40, 831+3:FFFFFF"};
      "O": return {"5+1:FFFFFF, 26+3:FFC020, 55+3:40FF40, 72+3:40FF40, 92+3:40FF40, 111+1:40FF40, ",
                   "115+2:40FF40, 138+3:FFFFFF, 151+2:FFFFFF, 169+3:FFFFFF, 202+2:40FF40, 219+2:40FF40, ",
                   "240+3:40FF40, 250+4:FFC020, 272+1:40FF40, 294+1:FFFFFF, 321+1:FFC020, 348+4:FFFFFF, ",
                   "359+4:FFFFFF, 388+2:40FF40, 401+3:FFFFFF, 418+3:FFC020, 428+4:FFC020, 461+3:FFFFFF, ",
                   "494+4:FFC020, 520+3:FFFFFF, 531+3:FFFFFF, 542+3:FFFFFF, 564+1:FFFFFF, 595+4:40FF40, ",
                   "622+1:FFC020, 648+4:FFFFFF, 657+4:FFC020, 687+4:FFC020, 715+4:FFC020, 737+1:FFFFFF, ",
                   "758+1:FFC020, 775+4:FFFFFF, 797+4:FFC020, 814+4:FFC020, 834+1:40FF40"};
      default: return "";
    endcase
  endfunction

  // Strokes, each first pixel + width : RGB, on a black line
  function automatic void show_strokes(string name);
    string       list;
    string       item;
    int          start;
    int          first;
    int          width;
    logic [23:0] rgb;
    int          count;
    list = stroke_list(name);
    foreach (image_line[x])
      image_line[x] = 24'h000000;
    start = 0;
    count = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        int plus;
        int colon;
        item = list.substr(start, i - 1);
        start = i + 1;
        while (item.len() > 0 && item.getc(0) == " ")
          item = item.substr(1, item.len() - 1);
        plus = -1;
        colon = -1;
        for (int c = 0; c < item.len(); c++)
          if (item.getc(c) == "+")
            plus = c;
          else if (item.getc(c) == ":")
            colon = c;
        first = (plus > 0) ? item.substr(0, plus - 1).atoi() : -1;
        width = (colon > plus + 1) ? item.substr(plus + 1, colon - 1).atoi() : 0;
        rgb = (colon > 0 && colon == item.len() - 7) ? 24'(item.substr(colon + 1, item.len() - 1).atohex()) : 24'h0;
        if (plus < 0 || colon < 0 || colon != item.len() - 7 || first < 0 || width < 1 ||
            first + width > LINE_PIXELS) begin
          fail($sformatf("stroke list %s: '%s' is not a stroke on the line", name, item));
          continue;
        end
        for (int x = first; x < first + width; x++)
          image_line[x] = rgb;
        count++;
      end
    if (count == 0)
      fail($sformatf("stroke list %s is empty", name));
    image_name = {"strokes:", name};
    video_pattern = PATTERN_IMAGE;
    note($sformatf("lines of stroke list %s, %0d strokes", name, count));
  endfunction

  function automatic void show_grating(real period, real white);
    foreach (image_line[x]) begin
      real cycles;
      cycles = x / period;
      image_line[x] = (cycles - $floor(cycles) < white) ? 24'hFFFFFF : 24'h000000;
    end
    image_name = $sformatf("bw_grating:%0.4f:%0.4f", period, white);
    video_pattern = PATTERN_IMAGE;
    note($sformatf("lines of a black-and-white grating of %0.4f pixels, white for %0.4f of it", period, white));
  endfunction

  // Frames one after the other with the control words as they stand. The reverse window ends
  // about WINDOW_END_CYCLES before the pair start, and a frame whose capture would fall in the
  // pair's status update is held back until it has passed.
  localparam int WINDOW_END_CYCLES = 347;
  localparam int UPDATE_CLEAR_CYCLES = 200;

  bit frames_streaming;

  task automatic stream_frames();
    frames_streaming = 1;
    fork
      while (frames_streaming)
        ring_frame(LAND_CLEAR_OF_UPDATE);
    join_none
  endtask

  task automatic stop_frames();
    frames_streaming = 0;
    wait (!ring_busy);
  endtask

  // Status of the pair that finished as the count-th, from the first capture at least
  // STATUS_CAPTURE_CYCLES after its reverse window
  task automatic pair_status(input int count, output status_entry_t entry);
    realtime finished_at;
    realtime limit;
    bit      found;
    if (pairs_finished < count)
      wait_pairs(count - pairs_finished);
    finished_at = -1.0;
    foreach (pair_log[n])
      if (pair_log[n].finish_count == count)
        finished_at = pair_log[n].finish_time;
    entry.capture_time = -1.0;
    entry.fields = last_status;
    if (finished_at < 0.0) begin
      fail($sformatf("pair %0d is not in the pair log", count));
      return;
    end
    found = 0;
    limit = finished_at + 100000.0;
    while (!found) begin
      foreach (status_log[n])
        if (!found && status_log[n].capture_time >= finished_at + STATUS_CAPTURE_CYCLES * period_ns) begin
          entry = status_log[n];
          found = 1;
        end
      if (!found && $realtime > limit) begin
        fail($sformatf("no status was captured in the 100 us after pair %0d", count));
        return;
      end
      if (!found)
        @(status_read_done);
    end
    foreach (pair_log[n])
      if (pair_log[n].finish_count == count + 1 && pair_log[n].finish_time <= entry.capture_time)
        fail($sformatf("the status read for pair %0d was captured after the next pair had finished", count));
  endtask

  function automatic string status_text(status_entry_t entry);
    return $sformatf("accepted %03b ambiguous %03b RESIDUAL %0d CORR_PHASE %0d CORR_NL %0d",
                     entry.fields[F_ACCEPTED], entry.fields[F_AMBIGUOUS], signed_word(entry.fields[F_RESIDUAL]),
                     signed_word(entry.fields[F_CORR_PHASE]), signed_word(entry.fields[F_CORR_NL]));
  endfunction

  function automatic real step_points(int step);
    return -real'(step) * 1024.0 / real'(INC_RESET);
  endfunction

  // rst_n, then back-to-back frames with the case's CTRL, GAIN 0xE000, LOOP_GAINS_FAST and
  // PHASE_OFFSET 0, as a host that polls every frame sends them, and lines from LOCKED on
  task automatic reset_case(string what, logic [15:0] ctrl, int phase_offset = 0);
    stop_frames();
    if (LAGS != 8 && LAGS != 16)
      fail($sformatf("%s: the case has figures for 8 and 16 lags only, not %0d", what, LAGS));
    line_total = 1111;
    line_hsync = 8;
    line_back_porch = 40;
    vsync_every = 0;
    mirror_restart_turn = case_start_turn;
    video_enabled = 0;
    chip_reset(400.0);
    control_word = '{ctrl, GAIN_RESET, LOOP_GAINS_FAST, 16'(phase_offset)};
    wait_core_running();
    mirror_restart_turn = 0.0;
    stream_frames();

    // Lines only once the sweep starts can be predicted, so that none completes on one
    wait_locked(LOCK_BOUND_PERIODS + 1);
    video_enabled = 1;
  endtask

  // After LOCKED and SETTLED_PAIRS more pairs third 1 must be accepted with RESIDUAL small
  task automatic start_case(string what, logic [15:0] ctrl);
    status_entry_t entry;
    int            residual;
    reset_case(what, ctrl);
    wait_pairs(SETTLED_PAIRS);
    pair_status(pairs_finished, entry);
    residual = signed_word(entry.fields[F_RESIDUAL]);
    if (entry.fields[F_ACCEPTED][1] != 1 || residual > CAPTURE_BOUND_Q8 || residual < -CAPTURE_BOUND_Q8)
      case_fault($sformatf("not settled at PHASE_OFFSET 0 after LOCKED and %0d pairs (%s)", SETTLED_PAIRS,
                           status_text(entry)));
    else
      note($sformatf("%s: settled at PHASE_OFFSET 0, %s", what, status_text(entry)));
  endtask

  // PHASE_OFFSET written once, in the next frame; pairs count from the first at the new value
  task automatic step_phase_offset(int step);
    control_word[3] = 16'(step);
    do
      @(negedge clk_core);
    while (!(core_running && step_now.pair_start && position.phase_offset == 16'(step)));
    step_pair_base = pairs_finished;
    note($sformatf("PHASE_OFFSET %04h (%0.2f points) in use from this pair", 16'(step), step_points(step)));
  endtask

  // A step inside the capture range on content without a period: from the pair that the
  // recurrence gives, RESIDUAL within CAPTURE_BOUND_Q8 on every pair, whatever AMBIGUITY, and
  // third 1 accepted at the last pair checked. worst is the largest |RESIDUAL| from that pair on,
  // and held counts the pairs with third 1 ambiguous.
  task automatic content_step_turn(input string what, input logic [15:0] ctrl, input int step, output int worst,
                                   output int held);
    status_entry_t entry;
    int            settle_from;
    int            last_pair;
    int            residual;
    int            outside;
    int            worst_pair;
    settle_from = settling_pairs(LOOP_GAINS_FAST);
    last_pair = settle_from + STEP_CHECKED_PAIRS - 1;
    start_case(what, ctrl);
    step_phase_offset(step);
    outside = 0;
    worst = 0;
    worst_pair = 0;
    held = 0;
    for (int k = 1; k <= last_pair; k++) begin
      pair_status(step_pair_base + k, entry);
      residual = signed_word(entry.fields[F_RESIDUAL]);
      note($sformatf("pair %0d: %s", k, status_text(entry)));
      if (entry.fields[F_AMBIGUOUS][1])
        held++;
      if (k >= settle_from && (residual > worst || -residual > worst)) begin
        worst = (residual < 0) ? -residual : residual;
        worst_pair = k;
      end
      if (k >= settle_from && (residual > CAPTURE_BOUND_Q8 || residual < -CAPTURE_BOUND_Q8))
        outside++;
    end
    if (outside > 0)
      case_fault($sformatf("RESIDUAL beyond +-%0d in %0d of %0d pairs from pair %0d, up to %0d at pair %0d, third 1 ambiguous in %0d of %0d pairs",
                           CAPTURE_BOUND_Q8, outside, STEP_CHECKED_PAIRS, settle_from, worst, worst_pair, held,
                           last_pair));
    if (entry.fields[F_ACCEPTED][1] != 1)
      case_fault($sformatf("third 1 not accepted at pair %0d (%s)", last_pair, status_text(entry)));
  endtask

  function automatic string content_step_rule();
    int settle_from;
    settle_from = settling_pairs(LOOP_GAINS_FAST);
    return $sformatf("the capture range rule holds RESIDUAL within +-%0d from pair %0d, and the loop has settled with third 1 accepted by pair %0d",
                     CAPTURE_BOUND_Q8, settle_from, settle_from + STEP_CHECKED_PAIRS - 1);
  endfunction

  task automatic run_content_step(string strokes, logic [15:0] ctrl, int step);
    string what;
    int    worst;
    int    held;
    what = $sformatf("strokes %s at CTRL %04h, step %04h (%0.2f points, inside the capture range)", strokes, ctrl,
                     16'(step), step_points(step));
    show_strokes(strokes);
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      content_step_turn(what, ctrl, step, worst, held);
    end
    case_verdict(what, content_step_rule());
  endtask

  // Random content and step from +content_seed. The draws come from the bench's own xorshift
  // rather than $urandom, so that a seed gives the same line and step in any simulator.
  int unsigned content_state;

  function automatic int content_draw(int low, int high);
    content_state ^= content_state << 13;
    content_state ^= content_state >> 17;
    content_state ^= content_state << 5;
    return low + int'(content_state % 32'(high - low + 1));
  endfunction

  // Strokes of 1 to 4 pixels in white, amber or green, 3 to 30 pixels apart, on black
  function automatic int show_random_strokes();
    logic [23:0] colours [3] = '{24'hFFFFFF, 24'hFFC020, 24'h40FF40};
    int          x;
    int          width;
    int          count;
    foreach (image_line[i])
      image_line[i] = 24'h000000;
    count = 0;
    x = content_draw(0, 8);
    width = content_draw(1, 4);
    while (x + width <= LINE_PIXELS) begin
      logic [23:0] rgb;
      rgb = colours[content_draw(0, 2)];
      for (int i = x; i < x + width; i++)
        image_line[i] = rgb;
      count++;
      x += width + content_draw(3, 30);
      width = content_draw(1, 4);
    end
    return count;
  endfunction

  // Grey levels 16 to 240 on knots 3 to 8 pixels apart, joined by half cosines
  function automatic int show_random_texture();
    int  knot;
    int  next_knot;
    int  level;
    int  next_level;
    int  count;
    real t;
    knot = -content_draw(0, 7);
    level = content_draw(16, 240);
    next_knot = knot + content_draw(3, 8);
    next_level = content_draw(16, 240);
    count = 1;
    for (int x = 0; x < LINE_PIXELS; x++) begin
      logic [7:0] grey;
      while (x >= next_knot) begin
        knot = next_knot;
        level = next_level;
        next_knot = knot + content_draw(3, 8);
        next_level = content_draw(16, 240);
        count++;
      end
      t = real'(x - knot) / real'(next_knot - knot);
      grey = 8'($rtoi(level + (next_level - level) * (1.0 - $cos(3.1415927 * t)) / 2.0 + 0.5));
      image_line[x] = {grey, grey, grey};
    end
    return count;
  endfunction

  // Stroke or texture lines from +content_seed, stepped by +step or by a step drawn uniformly
  // inside the capture range, then the check of run_content_step with one summary line a turn
  task automatic run_random_content();
    int          content_seed;
    string       kind;
    int          step_word;
    int          step;
    int          ctrl_word;
    logic [15:0] ctrl;
    real         low_points;
    real         high_points;
    real         points;
    int          features;
    string       what;
    int          faults_before;
    int          worst;
    int          held;
    if (!$value$plusargs("content_seed=%d", content_seed))
      content_seed = 1;
    if (!$value$plusargs("content_kind=%s", kind))
      kind = "strokes";
    if (!$value$plusargs("ctrl=%h", ctrl_word))
      ctrl_word = CTRL_RECOMMENDED;
    ctrl = 16'(ctrl_word);
    content_state = 32'(content_seed) * 32'h9E3779B1 ^ 32'h6A09E667;
    if (content_state == 0)
      content_state = 1;
    for (int i = 0; i < 8; i++)
      void'(content_draw(0, 1));

    // Step
    low_points = -(LAGS / 2 - 0.75);
    high_points = LAGS / 2 - 1.75;
    if ($value$plusargs("step=%h", step_word))
      step = signed_word(step_word);
    else begin
      points = low_points + (high_points - low_points) * content_draw(0, (1 << 24) - 1) / real'(1 << 24);
      step = $rtoi($floor(-points * real'(INC_RESET) / 1024.0 + 0.5));
    end

    // Line
    case (kind)
      "strokes": features = show_random_strokes();
      "texture": features = show_random_texture();
      default: begin
        fail($sformatf("random_strokes: content_kind %s is neither strokes nor texture", kind));
        return;
      end
    endcase
    image_name = $sformatf("random_%s:%0d", kind, content_seed);
    video_pattern = PATTERN_IMAGE;
    note($sformatf("lines of random %s from seed %0d, %0d %s", kind, content_seed, features,
                   (kind == "strokes") ? "strokes" : "knots"));

    what = $sformatf("random %s of seed %0d at CTRL %04h, step %04h (%0.2f points)", kind, content_seed, ctrl,
                     16'(step), step_points(step));
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      faults_before = case_fault_count;
      content_step_turn(what, ctrl, step, worst, held);
      $display("random_strokes: seed=%0d kind=%s lags=%0d step=%04h points=%0.2f ctrl=%04h turn=%0.2f verdict=%s worst=%0d ambiguous=%0d/%0d",
               content_seed, kind, LAGS, 16'(step), step_points(step), ctrl, case_start_turn,
               (case_fault_count == faults_before) ? "pass" : "fail", worst, held,
               settling_pairs(LOOP_GAINS_FAST) + STEP_CHECKED_PAIRS - 1);
    end
    case_verdict(what, content_step_rule());
  endtask

  // First start on stroke or texture lines from +content_seed, with the search's first value
  // +first, or drawn inside the capture range at least 0.3 point from its ends with
  // +first_inside, or else drawn 5 to 9 points (8 lags) or 9 to 15 points (16 lags) from the
  // pairing on either side, then the check of search_first_start with one summary line a turn
  task automatic run_random_first_start();
    int    content_seed;
    string kind;
    int    first;
    int    chosen;
    real   near;
    real   far;
    real   points;
    int    features;
    string what;
    int    faults_before;
    if (!$value$plusargs("content_seed=%d", content_seed))
      content_seed = 1;
    if (!$value$plusargs("content_kind=%s", kind))
      kind = "strokes";
    content_state = 32'(content_seed) * 32'h9E3779B1 ^ 32'h6A09E667;
    if (content_state == 0)
      content_state = 1;
    for (int i = 0; i < 8; i++)
      void'(content_draw(0, 1));
    near = (LAGS >= 16) ? 9.0 : 5.0;
    far = (LAGS >= 16) ? 15.0 : 9.0;
    if ($test$plusargs("first_inside")) begin
      points = -(LAGS / 2 - 0.75) + 0.3 + (LAGS - 2.5 - 0.6) * content_draw(0, (1 << 24) - 1) / real'(1 << 24);
      first = $rtoi($floor(-points * real'(INC_RESET) / 1024.0 + 0.5));
    end else if (!$value$plusargs("first=%d", first)) begin
      points = near + (far - near) * content_draw(0, (1 << 24) - 1) / real'(1 << 24);
      if (content_draw(0, 1) == 1)
        points = -points;
      first = $rtoi($floor(-points * real'(INC_RESET) / 1024.0 + 0.5));
    end
    case (kind)
      "strokes": features = show_random_strokes();
      "texture": features = show_random_texture();
      default: begin
        fail($sformatf("random_first_start: content_kind %s is neither strokes nor texture", kind));
        return;
      end
    endcase
    image_name = $sformatf("random_%s:%0d", kind, content_seed);
    video_pattern = PATTERN_IMAGE;
    what = $sformatf("random %s of seed %0d, first start at PHASE_OFFSET %0d (%0.2f points), the host's search", kind,
                     content_seed, first, step_points(first));
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      faults_before = case_fault_count;
      reset_case(what, CTRL_RECOMMENDED, first);
      host_search_taken(first, chosen);
      $display("random_first_start: seed=%0d kind=%s lags=%0d first=%0d points=%0.2f taken=%0d taken_points=%0.2f turn=%0.2f verdict=%s",
               content_seed, kind, LAGS, first, step_points(first), chosen, step_points(chosen), case_start_turn,
               (case_fault_count == faults_before) ? "pass" : "fail");
    end
    case_verdict(what, search_rule());
  endtask

  // A step beyond the capture range: from the first pair at the new value, 000 in both thirds
  // fields, and CORR_PHASE, CORR_NL and RESIDUAL held with LOCKED at 1. RESIDUAL holds the last
  // pair's before the step, and CORR_PHASE and CORR_NL the outputs of that pair, which the
  // status of pair 1 shows first.
  task automatic run_loss(logic [15:0] ctrl);
    string         what;
    status_entry_t entry;
    int            residual_held;
    int            corr_held;
    int            nl_held;
    int            thirds_wrong;
    int            first_thirds_wrong;
    string         thirds_seen;
    int            values_wrong;
    int            first_values_wrong;
    string         values_seen;
    what = $sformatf("strokes %s at CTRL %04h, step %04h (%0.2f points, outside the capture range)", STROKES_LOSS,
                     ctrl, 16'(STEP_LOSS), step_points(STEP_LOSS));
    show_strokes(STROKES_LOSS);
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      start_case(what, ctrl);
      step_phase_offset(STEP_LOSS);
      pair_status(step_pair_base, entry);
      residual_held = entry.fields[F_RESIDUAL];
      thirds_wrong = 0;
      values_wrong = 0;
      first_thirds_wrong = 0;
      first_values_wrong = 0;
      thirds_seen = "";
      values_seen = "";
      for (int k = 1; k <= LOSS_CHECKED_PAIRS; k++) begin
        pair_status(step_pair_base + k, entry);
        note($sformatf("pair %0d: %s LOCKED %0d", k, status_text(entry), entry.fields[F_LOCKED]));
        if (k == 1) begin
          corr_held = entry.fields[F_CORR_PHASE];
          nl_held = entry.fields[F_CORR_NL];
        end
        if (entry.fields[F_ACCEPTED] != 0 || entry.fields[F_AMBIGUOUS] != 0) begin
          thirds_wrong++;
          if (first_thirds_wrong == 0) begin
            first_thirds_wrong = k;
            thirds_seen = status_text(entry);
          end
        end
        if (entry.fields[F_RESIDUAL] != residual_held || entry.fields[F_CORR_PHASE] != corr_held ||
            entry.fields[F_CORR_NL] != nl_held || entry.fields[F_LOCKED] != 1) begin
          values_wrong++;
          if (first_values_wrong == 0) begin
            first_values_wrong = k;
            values_seen = $sformatf("%s LOCKED %0d", status_text(entry), entry.fields[F_LOCKED]);
          end
        end
      end
      if (thirds_wrong > 0)
        case_fault($sformatf("accepted or ambiguous thirds not 000 in %0d of %0d pairs, first at pair %0d (%s)",
                             thirds_wrong, LOSS_CHECKED_PAIRS, first_thirds_wrong, thirds_seen));
      if (values_wrong > 0)
        case_fault($sformatf("CORR_PHASE %0d, CORR_NL %0d or RESIDUAL %0d not held with LOCKED 1 in %0d of %0d pairs, first at pair %0d (%s)",
                             signed_word(corr_held), signed_word(nl_held), signed_word(residual_held), values_wrong,
                             LOSS_CHECKED_PAIRS, first_values_wrong, values_seen));
    end
    case_verdict(what, $sformatf("the capture range rule gives 000 in the accepted and ambiguous thirds and holds CORR_PHASE, CORR_NL and RESIDUAL from the first pair at the new value (%0d pairs checked)",
                                 LOSS_CHECKED_PAIRS));
  endtask

  // Flat lines, first white and then mid grey, after the loop has settled on stroke list A at
  // the recommended CTRL. Their points are all 0, the window's ends included, so every pair
  // from the first whose two lines are flat reads 000 in both thirds fields and holds
  // CORR_PHASE, CORR_NL and RESIDUAL. RESIDUAL holds the value before that pair, and CORR_PHASE
  // and CORR_NL the values that its status shows, which are the outputs of the pair before it.
  localparam int FLAT_PAIRS = 6;
  localparam int FLAT_ARRIVAL_PAIRS = 8;

  function automatic void show_flat(logic [23:0] rgb);
    foreach (image_line[x])
      image_line[x] = rgb;
    image_name = $sformatf("flat:%06h", rgb);
    video_pattern = PATTERN_IMAGE;
    note($sformatf("flat lines of %06h", rgb));
  endfunction

  function automatic bit pair_shows(int count, string name);
    foreach (pair_log[n])
      if (pair_log[n].finish_count == count)
        return pair_log[n].forward_content == name && pair_log[n].reverse_content == name;
    return 0;
  endfunction

  task automatic run_flat_lines();
    logic [23:0]   colours [2] = '{24'hFFFFFF, 24'h808080};
    string         what;
    status_entry_t entry;
    int            first [2];
    int            colour;
    int            count;
    int            residual_held;
    int            corr_held;
    int            nl_held;
    int            checked;
    int            thirds_wrong;
    int            first_thirds_wrong;
    string         thirds_seen;
    int            values_wrong;
    int            first_values_wrong;
    string         values_seen;
    what = $sformatf("flat lines of %06h then %06h after strokes %s at CTRL %04h", colours[0], colours[1],
                     STROKES_SETTLE, CTRL_RECOMMENDED);
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      show_strokes(STROKES_SETTLE);
      start_case(what, CTRL_RECOMMENDED);
      show_flat(colours[0]);

      // First pair whose two lines are white
      first = '{-1, -1};
      for (int n = 0; n < FLAT_ARRIVAL_PAIRS && first[0] < 0; n++) begin
        wait_pairs(1);
        if (pair_shows(pairs_finished, image_name))
          first[0] = pairs_finished;
      end
      if (first[0] < 0) begin
        case_fault($sformatf("no pair showed %s on both lines within %0d pairs", image_name, FLAT_ARRIVAL_PAIRS));
        continue;
      end
      pair_status(first[0] - 1, entry);
      residual_held = entry.fields[F_RESIDUAL];

      // Every pair from there on, through the change to grey
      colour = 0;
      checked = 0;
      thirds_wrong = 0;
      values_wrong = 0;
      first_thirds_wrong = 0;
      first_values_wrong = 0;
      thirds_seen = "";
      values_seen = "";
      count = first[0];
      while (first[1] < 0 || count < first[1] + FLAT_PAIRS) begin
        pair_status(count, entry);
        if (colour == 1 && first[1] < 0 && pair_shows(count, image_name))
          first[1] = count;
        note($sformatf("flat pair %0d: %s LOCKED %0d", count - first[0] + 1, status_text(entry),
                       entry.fields[F_LOCKED]));
        checked++;
        if (count == first[0]) begin
          corr_held = entry.fields[F_CORR_PHASE];
          nl_held = entry.fields[F_CORR_NL];
        end
        if (entry.fields[F_ACCEPTED] != 0 || entry.fields[F_AMBIGUOUS] != 0) begin
          thirds_wrong++;
          if (first_thirds_wrong == 0) begin
            first_thirds_wrong = count - first[0] + 1;
            thirds_seen = status_text(entry);
          end
        end
        if (entry.fields[F_RESIDUAL] != residual_held || entry.fields[F_CORR_PHASE] != corr_held ||
            entry.fields[F_CORR_NL] != nl_held || entry.fields[F_LOCKED] != 1) begin
          values_wrong++;
          if (first_values_wrong == 0) begin
            first_values_wrong = count - first[0] + 1;
            values_seen = $sformatf("%s LOCKED %0d", status_text(entry), entry.fields[F_LOCKED]);
          end
        end
        if (colour == 0 && count == first[0] + FLAT_PAIRS - 1) begin
          show_flat(colours[1]);
          colour = 1;
        end
        if (colour == 1 && first[1] < 0 && count > first[0] + FLAT_PAIRS - 1 + FLAT_ARRIVAL_PAIRS) begin
          case_fault($sformatf("no pair showed %s on both lines within %0d pairs", image_name, FLAT_ARRIVAL_PAIRS));
          break;
        end
        count++;
      end
      if (thirds_wrong > 0)
        case_fault($sformatf("accepted or ambiguous thirds not 000 in %0d of %0d flat pairs, first at pair %0d (%s)",
                             thirds_wrong, checked, first_thirds_wrong, thirds_seen));
      if (values_wrong > 0)
        case_fault($sformatf("CORR_PHASE %0d, CORR_NL %0d or RESIDUAL %0d not held with LOCKED 1 in %0d of %0d flat pairs, first at pair %0d (%s)",
                             signed_word(corr_held), signed_word(nl_held), signed_word(residual_held), values_wrong,
                             checked, first_values_wrong, values_seen));
    end
    case_verdict(what, $sformatf("featureless lines give 000 in the accepted and ambiguous thirds and hold CORR_PHASE, CORR_NL and RESIDUAL (%0d pairs of each colour checked)",
                                 FLAT_PAIRS));
  endtask

  // A grating of 2 points at 8 lags or 8 at 16, which the ambiguity rule must see wherever
  // the lines stand. It replaces the content of a loop settled with the rule off, with the
  // loop opened and the recommended code set, then PHASE_OFFSET moves it and the loop is
  // closed. In every pair whose two lines carry it, third 1 must not be accepted. With the
  // loop open CORR_PHASE must not move. A step inside the window is carried by the expected
  // residual once the loop closes, so RESIDUAL must end within the capture bound, and beyond
  // the window CORR_PHASE must hold. Third 1 must read ambiguous, except where its largest sum lies
  // at an end lag (which fails the peak rules, as doc/spec.rst allows for a paired grating)
  // and after a step that takes the true lag more than a quarter point beyond the window,
  // where the pair's expected residual is outside and both status fields must read 000. The
  // step is 0.47 point at 8 lags and 8.46 points, one period and 0.46 point, at 16.
  // The model's l* of third 1 in the pair that finished as the count-th, at an end lag
  function automatic bit end_lag_peak(int count);
    foreach (pair_log[n])
      if (pair_log[n].finish_count == count)
        return pair_log[n].result.lstar[1] == 0 || pair_log[n].result.lstar[1] == LAGS - 1;
    return 0;
  endfunction

  task automatic run_grating_hold();
    string         what;
    status_entry_t entry;
    int            first;
    int            count;
    int            stepped_at;
    int            closed_from;
    int            corr_held;
    int            third_wrong;
    int            third_accepted;
    int            first_third_wrong;
    string         third_seen;
    int            corr_moves;
    int            first_corr_move;
    string         corr_seen;
    int            checked;
    real           step_points;
    bit            step_outside;
    step_points = -real'(STEP_GRATING) / real'(POINT_UNITS);
    step_outside = step_points < -(LAGS / 2 - 0.25) || step_points > LAGS / 2 - 1.25;
    what = $sformatf("grating of %0d points at CTRL %04h, step %04h, then CTRL %04h", (LAGS == 16) ? 8 : 2,
                     CTRL_GRATING_OPEN, 16'(STEP_GRATING), CTRL_RECOMMENDED);
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      show_strokes(STROKES_SETTLE);
      start_case($sformatf("strokes %s at CTRL %04h", STROKES_SETTLE, CTRL_RULE_OFF), CTRL_RULE_OFF);
      control_word[0] = CTRL_GRATING_OPEN;
      show_grating(GRATING_PIXELS, GRATING_WHITE);

      // First pair whose two lines carry the grating
      first = -1;
      for (int n = 0; n < 8 && first < 0; n++) begin
        wait_pairs(1);
        if (pair_log[pair_log.size() - 1].forward_content == image_name &&
            pair_log[pair_log.size() - 1].reverse_content == image_name)
          first = pair_log[pair_log.size() - 1].finish_count;
      end
      if (first < 0) begin
        case_fault("no pair showed the grating on both lines within 8 pairs");
        continue;
      end

      stepped_at = -1;
      closed_from = -1;
      third_wrong = 0;
      third_accepted = 0;
      first_third_wrong = 0;
      third_seen = "";
      corr_moves = 0;
      first_corr_move = 0;
      corr_seen = "";
      checked = 0;
      count = first;
      while (closed_from < 0 || count < closed_from + GRATING_CLOSED_PAIRS) begin
        string stage;
        pair_status(count, entry);
        stage = (closed_from >= 0 && count >= closed_from) ? "loop closed" :
                (stepped_at >= 0 && count > step_pair_base) ? "loop open, stepped" : "loop open";
        note($sformatf("grating pair %0d (%s): %s", count - first + 1, stage, status_text(entry)));
        checked++;
        if (entry.fields[F_ACCEPTED][1] != 0)
          third_accepted++;
        if (entry.fields[F_ACCEPTED][1] != 0 ||
            (stepped_at >= 0 && count > step_pair_base && step_outside ?
               (entry.fields[F_ACCEPTED] != 0 || entry.fields[F_AMBIGUOUS] != 0) :
               (entry.fields[F_AMBIGUOUS][1] != 1 && !end_lag_peak(count)))) begin
          third_wrong++;
          if (first_third_wrong == 0) begin
            first_third_wrong = count - first + 1;
            third_seen = $sformatf("%s, %s", stage, status_text(entry));
          end
        end

        // The outputs of the pair before the first grating pair can still be the loop's
        if (count == first + 1)
          corr_held = entry.fields[F_CORR_PHASE];
        if (count > first + 1 && entry.fields[F_CORR_PHASE] != corr_held &&
            (step_outside || closed_from < 0 || count <= closed_from)) begin
          corr_moves++;
          if (first_corr_move == 0) begin
            first_corr_move = count - first + 1;
            corr_seen = $sformatf("%s, %s", stage, status_text(entry));
          end
        end

        if (stepped_at < 0 && count == first + GRATING_OPEN_PAIRS - 1) begin
          step_phase_offset(STEP_GRATING);
          stepped_at = count;
        end else if (stepped_at >= 0 && closed_from < 0 && count == step_pair_base + GRATING_STEP_PAIRS) begin
          control_word[0] = CTRL_RECOMMENDED;
          while (core_control[0] != CTRL_RECOMMENDED)
            @(negedge clk_core);
          closed_from = pairs_finished + 1;
          note($sformatf("CTRL %04h: the loop is closed from grating pair %0d", CTRL_RECOMMENDED,
                         closed_from - first + 1));
        end
        count++;
      end
      if (third_wrong > 0)
        case_fault($sformatf("third 1 wrong in %0d of %0d grating pairs (accepted in %0d; not ambiguous, or not 000 in both fields outside the window, in %0d), first in pair %0d (%s)",
                             third_wrong, checked, third_accepted, third_wrong - third_accepted, first_third_wrong,
                             third_seen));
      if (corr_moves > 0)
        case_fault($sformatf("CORR_PHASE moved from %0d in %0d grating pairs, first in pair %0d (%s)",
                             signed_word(corr_held), corr_moves, first_corr_move, corr_seen));
      if (!step_outside && (signed_word(entry.fields[F_RESIDUAL]) > CAPTURE_BOUND_Q8 ||
                            signed_word(entry.fields[F_RESIDUAL]) < -CAPTURE_BOUND_Q8))
        case_fault($sformatf("the step inside the window was not carried off by the last pair (%s)",
                             status_text(entry)));
    end
    case_verdict(what, $sformatf("a period of 2 to LAGS/2 points never has third 1 accepted and reads it ambiguous inside the window, where the loop carries the step off by the expected residual once closed, and beyond the window it reads 000 in both fields and the loop holds the pairing (%0d pairs closed)",
                                 GRATING_CLOSED_PAIRS));
  endtask

  // ------------------------------------------------------------------
  // Anchor of the expected residual

  // The model's record of the pair that finished as the count-th
  function automatic bit pair_record(int count, output pair_record_t record);
    foreach (pair_log[n])
      if (pair_log[n].finish_count == count) begin
        record = pair_log[n];
        return 1;
      end
    return 0;
  endfunction

  function automatic bit pair_touches(int count, string name);
    pair_record_t record;
    if (!pair_record(count, record))
      return 0;
    return record.forward_content == name || record.reverse_content == name;
  endfunction

  // Exactly one video line of white, sent before the content that the caller shows next. The
  // pairs that it reaches fail the peak rules, since one of their lines has points of 0, and
  // no pair mixes the contents on either side of it.
  task automatic send_flat_line();
    int line_id;
    show_flat(24'hFFFFFF);
    line_id = next_line_id;
    wait (next_line_id > line_id);
  endtask

  // A step inside the capture range on strokes A at the recommended CTRL, whose pair 1 accepts
  // third 1 with the whole step as its residual, then the grating of grating_hold, whose third
  // 1 reads ambiguous. Part-way through that measured step an ambiguous third 1 carries the
  // pair's expected residual, so RESIDUAL moves on a pair that is not accepted. With
  // after_miss, one white line comes first, and the pairs that it reaches fail the peak rules.
  // One or two such pairs keep the anchor, and only the third drops it.
  localparam int CARRY_CHECKED_PAIRS = 8;

  task automatic run_carried(bit after_miss);
    string         what;
    string         grating_name;
    status_entry_t entry;
    int            residual_before;
    bit            anchor;
    int            misses;
    int            failing;
    int            candidates;
    int            carried;
    int            held;
    string         held_seen;
    what = $sformatf("strokes %s at CTRL %04h, step %04h (%0.2f points, inside the capture range), then %sa grating of %0.4f pixels",
                     STROKES_SETTLE, CTRL_RECOMMENDED, 16'(STEP_SETTLE_STROKES), step_points(STEP_SETTLE_STROKES),
                     after_miss ? "one white line and " : "", GRATING_PIXELS);
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      show_strokes(STROKES_SETTLE);
      start_case(what, CTRL_RECOMMENDED);
      step_phase_offset(STEP_SETTLE_STROKES);
      wait_step_pairs(1);
      if (after_miss)
        send_flat_line();
      show_grating(GRATING_PIXELS, GRATING_WHITE);
      grating_name = image_name;

      pair_status(step_pair_base, entry);
      residual_before = entry.fields[F_RESIDUAL];
      anchor = 0;
      misses = 0;
      failing = 0;
      candidates = 0;
      carried = 0;
      held = 0;
      held_seen = "";
      for (int k = 1; k <= CARRY_CHECKED_PAIRS; k++) begin
        bit accepted;
        bit ambiguous;
        pair_status(step_pair_base + k, entry);
        note($sformatf("pair %0d: %s", k, status_text(entry)));
        accepted = entry.fields[F_ACCEPTED][1];
        ambiguous = entry.fields[F_AMBIGUOUS][1];
        if (k == 1 && !accepted)
          case_fault($sformatf("third 1 of pair 1 was not accepted, so no anchor was taken after the step (%s)",
                               status_text(entry)));

        // Ambiguous grating pairs while the anchor stands, after one or two failing pairs where asked
        if (ambiguous && anchor && pair_shows(step_pair_base + k, grating_name) && (!after_miss || misses > 0)) begin
          candidates++;
          if (entry.fields[F_RESIDUAL] != residual_before) begin
            carried++;
          end else begin
            held++;
            if (held_seen == "")
              held_seen = $sformatf("pair %0d after %0d failing pairs, %s", k, misses, status_text(entry));
          end
        end

        // Three failing pairs running drop the anchor, and an ambiguous third 1 ends the run
        if (accepted) begin
          anchor = 1;
          misses = 0;
        end else if (ambiguous) begin
          misses = 0;
        end else begin
          failing++;
          misses++;
          if (misses == 3)
            anchor = 0;
        end
        residual_before = entry.fields[F_RESIDUAL];
      end
      if (candidates == 0)
        case_fault($sformatf("no grating pair read third 1 ambiguous%s in %0d pairs (%0d failing the peak rules)",
                             after_miss ? " after one or two failing pairs" : " after an accept", CARRY_CHECKED_PAIRS,
                             failing));
      else if (after_miss ? held > 0 : carried == 0)
        case_fault($sformatf("RESIDUAL held on %0d of %0d ambiguous grating pairs, first %s", held, candidates,
                             held_seen));
      else
        note($sformatf("%0d of %0d ambiguous grating pairs carried the expected residual, %0d pairs failed the peak rules",
                       carried, candidates, failing));
    end
    case_verdict(what, after_miss ?
                 "after one or two pairs that fail the peak rules the anchor stays, and an ambiguous third 1 part-way through the step carries the expected residual" :
                 "an ambiguous third 1 part-way through a step that pair 1 measured carries the expected residual into RESIDUAL and the phase filter");
  endtask

  // Strokes D at CTRL 0103, settled, then one white line, whose pair says nothing of the
  // pairing. PHASE_OFFSET steps beyond the capture range once seven thirds 1 have been accepted
  // after it, and every pair from the first at the new value reads outside. Restoring
  // PHASE_OFFSET 0 gives an accept that confirms the anchor, so the track goes on trusted and
  // the same step at once reads outside again. Back at 0, one line of the strokes moved right
  // in a reverse sweep gives a false accept, which starts a new track, and the same step written
  // at its fourth accept lands after four to six. That anchor is not trusted, so the peak rules
  // decide the pair and the content's side lobes show in the thirds fields.
  localparam int TRACK_TRUSTED = 7;
  localparam int TRACK_SHORT = 4;
  localparam int TRACK_CHECKED_PAIRS = 3;
  localparam int TRACK_MOVE_PIXELS = 10;

  // Follow the model's pairs from first on until wanted thirds 1 running have been accepted
  task automatic wait_track(int first, int wanted, output bit reached);
    pair_record_t record;
    int           run;
    int           count;
    run = 0;
    count = first;
    reached = 0;
    while (!reached && count < first + 12) begin
      if (pairs_finished < count)
        wait_pairs(count - pairs_finished);
      if (pair_record(count, record) && record.result.measured)
        run = record.result.accepted[1] ? run + 1 : 0;
      reached = run >= wanted;
      count++;
    end
  endtask

  // Thirds 1 accepted running in the status of pairs first to last
  task automatic status_track(int first, int last, output int run);
    status_entry_t entry;
    run = 0;
    for (int count = first; count <= last; count++) begin
      pair_status(count, entry);
      run = entry.fields[F_ACCEPTED][1] ? run + 1 : 0;
    end
  endtask

  // From the first pair at the step on, 000 in both fields with RESIDUAL held from the pair
  // before and CORR_PHASE from pair 1
  task automatic track_reads_outside(string label, string after);
    status_entry_t entry;
    int            residual_held;
    int            corr_held;
    pair_status(step_pair_base, entry);
    residual_held = entry.fields[F_RESIDUAL];
    corr_held = 0;
    for (int k = 1; k <= TRACK_CHECKED_PAIRS; k++) begin
      pair_status(step_pair_base + k, entry);
      note($sformatf("%s, pair %0d: %s", label, k, status_text(entry)));
      if (k == 1)
        corr_held = entry.fields[F_CORR_PHASE];
      if (entry.fields[F_ACCEPTED] != 0 || entry.fields[F_AMBIGUOUS] != 0 ||
          entry.fields[F_RESIDUAL] != residual_held || entry.fields[F_CORR_PHASE] != corr_held)
        case_fault($sformatf("after %s the step did not read outside at pair %0d (%s), RESIDUAL held at %0d",
                             after, k, status_text(entry), signed_word(residual_held)));
    end
  endtask

  task automatic run_track_trust();
    string         what;
    string         flat_name;
    string         moved_name;
    status_entry_t entry;
    pair_record_t  record;
    int            count;
    int            break_pair;
    int            restore_base;
    int            run;
    int            showing;
    bit            reached;
    what = $sformatf("strokes %s at CTRL %04h, one white line, step %04h (%0.2f points, outside the capture range) after a new track",
                     STROKES_LOSS, CTRL_RULE_OFF, 16'(STEP_LOSS), step_points(STEP_LOSS));
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      show_strokes(STROKES_LOSS);
      start_case(what, CTRL_RULE_OFF);
      send_flat_line();
      flat_name = image_name;
      show_strokes(STROKES_LOSS);

      // A track of seven, then the step
      break_pair = -1;
      for (int n = 0; n < 8 && break_pair < 0; n++) begin
        wait_pairs(1);
        if (pair_touches(pairs_finished, flat_name))
          break_pair = pairs_finished;
      end
      if (break_pair < 0) begin
        case_fault("the white line reached no pair within 8 pairs");
        continue;
      end
      wait_track(break_pair + 1, TRACK_TRUSTED, reached);
      if (!reached) begin
        case_fault($sformatf("%0d thirds 1 were not accepted running within 12 pairs of the white line", TRACK_TRUSTED));
        continue;
      end
      step_phase_offset(STEP_LOSS);
      pair_status(break_pair, entry);
      if (entry.fields[F_ACCEPTED][1])
        case_fault($sformatf("third 1 of the white line's pair was accepted (%s)", status_text(entry)));
      status_track(break_pair + 1, step_pair_base, run);
      if (run < TRACK_TRUSTED)
        case_fault($sformatf("the first step came after %0d accepts of the new track, not %0d or more", run,
                             TRACK_TRUSTED));
      track_reads_outside("trusted", $sformatf("a track of %0d", run));

      // Back to the pairing, one confirming accept, then the same step
      step_phase_offset(0);
      restore_base = step_pair_base;
      wait_track(restore_base + 1, 1, reached);
      if (!reached) begin
        case_fault("no third 1 was accepted within 12 pairs of PHASE_OFFSET 0");
        continue;
      end
      step_phase_offset(STEP_LOSS);
      pair_status(restore_base, entry);
      if (entry.fields[F_ACCEPTED] != 0 || entry.fields[F_AMBIGUOUS] != 0)
        case_fault($sformatf("the last pair before PHASE_OFFSET 0 was not outside (%s)", status_text(entry)));
      track_reads_outside("restored track", "the restore");

      // Back again, one moved line whose false accept starts a track of four to six, then the
      // same step
      step_phase_offset(0);
      restore_base = step_pair_base;
      wait_track(restore_base + 1, 1, reached);
      if (!reached) begin
        case_fault("no third 1 was accepted within 12 pairs of the second PHASE_OFFSET 0");
        continue;
      end
      wait_reverse_slot();
      shift_image(TRACK_MOVE_PIXELS);
      moved_name = image_name;
      count = next_line_id;
      wait (next_line_id > count);
      show_strokes(STROKES_LOSS);
      break_pair = -1;
      for (int n = 0; n < 8 && break_pair < 0; n++) begin
        wait_pairs(1);
        if (pair_record(pairs_finished, record) && record.reverse_content == moved_name)
          break_pair = pairs_finished;
      end
      if (break_pair < 0) begin
        case_fault($sformatf("the moved line %s reached no pair within 8 pairs", moved_name));
        continue;
      end
      if (!record.result.accepted[1]) begin
        case_fault($sformatf("third 1 of the moved line's pair was not accepted, so no new track began (pair %0d)",
                             break_pair));
        continue;
      end
      wait_track(break_pair + 1, TRACK_SHORT - 1, reached);
      if (!reached) begin
        case_fault($sformatf("%0d thirds 1 were not accepted running within 12 pairs of the moved line",
                             TRACK_SHORT - 1));
        continue;
      end
      step_phase_offset(STEP_LOSS);
      status_track(break_pair, step_pair_base, run);
      if (run < TRACK_SHORT || run >= TRACK_TRUSTED)
        case_fault($sformatf("the second step came after %0d accepts of the new track, not %0d to %0d", run,
                             TRACK_SHORT, TRACK_TRUSTED - 1));

      // Until seven accepts run, the peak rules decide, and the side lobes show
      showing = 0;
      for (int k = 1; k <= TRACK_CHECKED_PAIRS; k++) begin
        pair_status(step_pair_base + k, entry);
        note($sformatf("track of %0d, pair %0d: %s", run, k, status_text(entry)));
        if (run < TRACK_TRUSTED && (entry.fields[F_ACCEPTED] != 0 || entry.fields[F_AMBIGUOUS] != 0))
          showing++;
        run = entry.fields[F_ACCEPTED][1] ? run + 1 : 0;
      end
      if (showing == 0)
        case_fault($sformatf("after a track of four to six no pair of %0d showed a third accepted or ambiguous, as if outside",
                             TRACK_CHECKED_PAIRS));
    end
    case_verdict(what, "a step beyond the window reads outside after a track of seven accepted thirds 1 and after a restore that confirms it, and after four to six accepts of a new track the peak rules decide");
  endtask

  // Strokes H at 16 lags and I at 8 lags, at the recommended CTRL, read third 1 ambiguous at
  // the pairing at some phases of the sample grid, so that a settled loop holds about one pair
  // in three. PHASE_OFFSET then steps inside the capture range at 18 kHz, once at 16 lags to
  // 2196 (-3.49 points) and four times at 8 lags to -573, -1762, 182 and 1000 (+0.91, +1.89,
  // -3.09 and -1.30 points), each written HELD_STEP_PAIRS pairs after the one before. A pair
  // counts as held at the pairing when it reads accepted 101 and ambiguous 010 with RESIDUAL
  // unchanged and within CAPTURE_BOUND_Q8. Holds count from the first accepted third 1 after
  // LOCKED, and from the settling pair after a step. By the last pair at each value CORR_PHASE
  // must have moved by minus the step, within HELD_CANCEL_UNITS, from its last value before the
  // step. Without that, pairs that all hold after a step would pass on the RESIDUAL left from
  // before it.
  localparam string STROKES_HELD_PAIRING = (LAGS == 16) ? "H" : "I";
  localparam int HELD_STEPS = (LAGS == 16) ? 1 : 4;
  localparam int HELD_STEP_PAIRS = 41;
  localparam int HELD_TAIL_PAIRS = 8;

  // At either end the lag can sit 16 of decay and 48 of content scatter off the pairing, so the move may miss by 128 in Q8.
  localparam int HELD_CANCEL_UNITS = 128 * INC_RESET / 64 / 4096;

  function automatic int held_offset(int n);
    if (LAGS == 16)
      return 2196;
    case (n)
      0: return -573;
      1: return -1762;
      2: return 182;
      default: return 1000;
    endcase
  endfunction

  task automatic run_held_pairing_step();
    string         what;
    status_entry_t entry;
    int            settle_from;
    int            base;
    int            count;
    int            last;
    int            value;
    bit            stepped;
    bit            anchored;
    int            residual;
    int            residual_before;
    int            holds;
    int            ambiguous;
    int            checked;
    int            outside;
    int            first_outside;
    int            worst;
    int            worst_pair;
    int            value_before;
    int            corr_phase;
    int            corr_before;
    int            expected_move;
    int            move;
    settle_from = settling_pairs(LOOP_GAINS_FAST);
    what = $sformatf("strokes %s at CTRL %04h, %0d PHASE_OFFSET step%s inside the capture range",
                     STROKES_HELD_PAIRING, CTRL_RECOMMENDED, HELD_STEPS, (HELD_STEPS > 1) ? "s" : "");
    show_strokes(STROKES_HELD_PAIRING);
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      reset_case(what, CTRL_RECOMMENDED);
      base = pairs_finished;
      count = base + 1;
      value = 0;
      value_before = 0;
      residual_before = 0;
      corr_phase = 0;
      corr_before = 0;
      anchored = 0;

      // Pairs at each value in turn, from LOCKED at PHASE_OFFSET 0 to the tail of the last step
      for (int n = 0; n <= HELD_STEPS; n++) begin
        if (n == 0)
          last = base + SETTLED_PAIRS;
        else if (n < HELD_STEPS)
          last = base + HELD_STEP_PAIRS;
        else
          last = base + settle_from + HELD_TAIL_PAIRS - 1;
        stepped = (n == HELD_STEPS);
        holds = 0;
        ambiguous = 0;
        checked = 0;
        outside = 0;
        first_outside = 0;
        worst = 0;
        worst_pair = 0;
        while (count <= last) begin
          int k;
          bit held;
          k = count - base;
          pair_status(count, entry);
          residual = signed_word(entry.fields[F_RESIDUAL]);
          held = entry.fields[F_ACCEPTED] == 3'b101 && entry.fields[F_AMBIGUOUS] == 3'b010 &&
                 entry.fields[F_RESIDUAL] == residual_before && residual <= CAPTURE_BOUND_Q8 &&
                 residual >= -CAPTURE_BOUND_Q8;
          note($sformatf("PHASE_OFFSET %0d, pair %0d: %s%s", value, k, status_text(entry),
                         held ? ", held at the pairing" : ""));
          if (held && (n == 0 ? anchored : k >= settle_from))
            holds++;
          if (entry.fields[F_ACCEPTED][1])
            anchored = 1;
          if (n > 0 && k >= settle_from) begin
            checked++;
            if (entry.fields[F_AMBIGUOUS][1])
              ambiguous++;
            if (residual > worst || -residual > worst) begin
              worst = (residual < 0) ? -residual : residual;
              worst_pair = k;
            end
            if (residual > CAPTURE_BOUND_Q8 || residual < -CAPTURE_BOUND_Q8) begin
              if (outside == 0)
                first_outside = k;
              outside++;
            end
          end
          residual_before = entry.fields[F_RESIDUAL];
          corr_phase = entry.fields[F_CORR_PHASE];
          count++;

          // The pairs that finish while the next value is on its way still count for this one
          if (count > last && !stepped) begin
            if (holds == 0)
              case_fault($sformatf("no settled pair at PHASE_OFFSET %0d was held at the pairing before the step to %0d",
                                   value, held_offset(n)));
            else
              note($sformatf("%0d settled pairs at PHASE_OFFSET %0d were held at the pairing", holds, value));
            note($sformatf("PHASE_OFFSET %0d to %0d, a step of %0.2f points", value, held_offset(n),
                           step_points(held_offset(n) - value)));
            step_phase_offset(held_offset(n));
            stepped = 1;
            last = step_pair_base;
          end
        end

        if (n > 0 && outside > 0)
          case_fault($sformatf("at PHASE_OFFSET %0d RESIDUAL was beyond +-%0d in %0d of %0d pairs from pair %0d, first at pair %0d, up to %0d at pair %0d, with third 1 ambiguous in %0d of them",
                               value, CAPTURE_BOUND_Q8, outside, checked, settle_from, first_outside, worst,
                               worst_pair, ambiguous));
        else if (n > 0)
          note($sformatf("at PHASE_OFFSET %0d RESIDUAL stayed within +-%0d over %0d pairs from pair %0d, up to %0d at pair %0d, with third 1 ambiguous in %0d of them",
                         value, CAPTURE_BOUND_Q8, checked, settle_from, worst, worst_pair, ambiguous));

        // Step taken up by CORR_PHASE
        if (n > 0) begin
          expected_move = value_before - value;
          move = signed_word(corr_phase - corr_before);
          note($sformatf("PHASE_OFFSET %0d to %0d: CORR_PHASE moved by %0d (from %0d to %0d) by pair %0d, expected %0d, off by %0d of +-%0d",
                         value_before, value, move, signed_word(corr_before), signed_word(corr_phase), count - 1 - base,
                         expected_move, move - expected_move, HELD_CANCEL_UNITS));
          if (move - expected_move > HELD_CANCEL_UNITS || expected_move - move > HELD_CANCEL_UNITS)
            case_fault($sformatf("at PHASE_OFFSET %0d CORR_PHASE moved by %0d by pair %0d, not %0d within +-%0d, so the step from %0d was not taken up",
                                 value, move, count - 1 - base, expected_move, HELD_CANCEL_UNITS, value_before));
        end
        corr_before = corr_phase;

        if (n < HELD_STEPS) begin
          base = step_pair_base;
          value_before = value;
          value = held_offset(n);
        end
      end
    end
    case_verdict(what, $sformatf("RESIDUAL stays within +-%0d from pair %0d after every step and CORR_PHASE takes up the step within +-%0d, with pairs held at the pairing before each",
                                 CAPTURE_BOUND_Q8, settle_from, HELD_CANCEL_UNITS));
  endtask

  // Strokes H at 16 lags and I at 8 lags in rows of text, with lines 0 and 1 modulo 12 black,
  // counted from the first line sent after LOCKED. Each black line takes one pair, which fails
  // the peak rules in all three thirds, so two pairs in six have no residual and the other four
  // accept. After 24 pairs PHASE_OFFSET steps inside the capture range at 18 kHz, to -573 at 8
  // lags (+0.91 points) and 2196 at 16 (-3.49 points). Every pair before the step that takes
  // a black line must read 000 in both fields, and there must be at least one. From the
  // settling pair to ROWS_TAIL_PAIRS after it RESIDUAL must stay within CAPTURE_BOUND_Q8, a
  // quarter point, under a pixel at the line centre, with third 1 accepted in some pair. By
  // the last pair CORR_PHASE must have moved by minus the step within HELD_CANCEL_UNITS.
  localparam string STROKES_ROWS = STROKES_HELD_PAIRING;
  localparam int ROWS_PERIOD = 12;
  localparam int ROWS_BLACK_PAIRS = 2;
  localparam int ROWS_STEP = (LAGS == 16) ? 2196 : -573;
  localparam int ROWS_TAIL_PAIRS = 12;

  // The filter updates on four pairs in six, so the settling pairs of the capture range
  // (doc/spec.rst, Capture range) stretch by 6/4, to pair 30 at 8 lags and 35 at 16. From the
  // low end of the range the recurrence with two held pairs in six then leaves at most 19 of
  // decay at those pairs, whichever pairs are black.
  function automatic int rows_settling_pairs(int period = ROWS_PERIOD, int black_pairs = ROWS_BLACK_PAIRS);
    int counted;
    counted = period / 2 - black_pairs;
    return (settling_pairs(LOOP_GAINS_FAST) * (period / 2) + counted - 1) / counted;
  endfunction

  task automatic run_text_rows_step();
    run_rows_step(ROWS_PERIOD, '{0, 1}, ROWS_BLACK_PAIRS, 0);
  endtask

  // The same case on thick bands, lines 1 to 6 modulo 18 black. Six black lines take three
  // pairs here (four if the pairs fell one line later), so every band is three black pairs
  // running with six detail pairs between, one short of the seven accepts that trust an
  // anchor. The filter updates on six pairs in nine, so the settling pairs stretch by 9/6 to
  // 30 and 35 as above, where the recurrence leaves at most 14 of decay at 8 lags and 20 at 16.
  // Both the fault and the settling pair rest on bands of three, so every band seen whole
  // before the step must be exactly that.
  localparam int BANDS_PERIOD = 18;
  localparam int BANDS_BLACK_PAIRS = 3;

  task automatic run_text_bands_step();
    run_rows_step(BANDS_PERIOD, '{1, 2, 3, 4, 5, 6}, BANDS_BLACK_PAIRS, 1);
  endtask

  task automatic run_rows_step(int period, int black_lines [$], int black_pairs_per_period, bit bands_checked);
    string         what;
    status_entry_t entry;
    int            settle_from;
    int            last_pair;
    int            base;
    int            count;
    int            last;
    bit            stepped;
    bit            black;
    int            black_pairs;
    int            black_failing;
    string         black_seen;
    int            residual;
    int            checked;
    int            outside;
    int            first_outside;
    int            worst;
    int            worst_pair;
    int            ambiguous;
    int            accepted;
    int            corr_before;
    int            corr_phase;
    int            move;
    int            run;
    int            run_start;
    int            bands;
    int            odd_bands;
    int            shortest;
    int            longest;
    int            detail_run;
    int            detail_most;
    settle_from = rows_settling_pairs(period, black_pairs_per_period);
    last_pair = settle_from + ROWS_TAIL_PAIRS;
    what = $sformatf("strokes %s in rows of %0d lines with %0d black, at CTRL %04h, step %04h (%0.2f points, inside the capture range)",
                     STROKES_ROWS, period, black_lines.size(), CTRL_RECOMMENDED, 16'(ROWS_STEP),
                     step_points(ROWS_STEP));
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      show_strokes(STROKES_ROWS);
      reset_case(what, CTRL_RECOMMENDED);
      show_rows(period, black_lines);

      // Settled rows at PHASE_OFFSET 0, and the pairs that finish while the step is on its way
      base = pairs_finished;
      count = base + 1;
      last = base + SETTLED_PAIRS;
      stepped = 0;
      black_pairs = 0;
      black_failing = 0;
      black_seen = "";
      corr_before = 0;
      run = 0;
      run_start = 0;
      bands = 0;
      odd_bands = 0;
      shortest = 0;
      longest = 0;
      detail_run = 0;
      detail_most = 0;
      while (count <= last) begin
        pair_status(count, entry);
        black = pair_touches(count, "black");
        note($sformatf("PHASE_OFFSET 0, pair %0d: %s%s", count - base, status_text(entry),
                       black ? ", black line" : ""));
        if (black) begin
          black_pairs++;
          if (entry.fields[F_ACCEPTED] == 0 && entry.fields[F_AMBIGUOUS] == 0)
            black_failing++;
          else if (black_seen == "")
            black_seen = $sformatf("pair %0d, %s", count - base, status_text(entry));
        end

        // Bands seen whole, from a detail pair to a detail pair
        if (black) begin
          if (run == 0 && run_start > 0 && detail_run > detail_most)
            detail_most = detail_run;
          if (run == 0)
            run_start = count - base;
          run++;
          detail_run = 0;
        end else begin
          if (run > 0 && run_start > 1) begin
            bands++;
            if (run != black_pairs_per_period)
              odd_bands++;
            if (shortest == 0 || run < shortest)
              shortest = run;
            if (run > longest)
              longest = run;
          end
          run = 0;
          detail_run++;
        end
        corr_before = entry.fields[F_CORR_PHASE];
        count++;
        if (count > last && !stepped) begin
          step_phase_offset(ROWS_STEP);
          stepped = 1;
          last = step_pair_base;
        end
      end
      if (black_failing == 0)
        case_fault($sformatf("no pair before the step read accepted 000 ambiguous 000 on a black line (%0d black pairs of %0d)",
                             black_pairs, step_pair_base - base));
      else
        note($sformatf("%0d of %0d pairs before the step took a black line, %0d of them read 000 in both fields",
                       black_pairs, step_pair_base - base, black_failing));
      if (black_seen != "")
        case_fault($sformatf("a pair with a black line passed the peak rules in a third (%s)", black_seen));
      if (bands_checked && bands == 0)
        case_fault($sformatf("no band of black pairs was seen whole in the %0d pairs before the step", step_pair_base - base));
      else if (bands_checked && odd_bands > 0)
        case_fault($sformatf("%0d of %0d bands before the step were not %0d black pairs running (%0d to %0d)",
                             odd_bands, bands, black_pairs_per_period, shortest, longest));
      else if (bands_checked)
        note($sformatf("%0d bands before the step, each of %0d black pairs running, with at most %0d detail pairs between two",
                       bands, black_pairs_per_period, detail_most));

      // RESIDUAL settles and stays, with third 1 accepted again
      checked = 0;
      outside = 0;
      first_outside = 0;
      worst = 0;
      worst_pair = 0;
      ambiguous = 0;
      accepted = 0;
      corr_phase = corr_before;
      for (int k = 1; k <= last_pair; k++) begin
        pair_status(step_pair_base + k, entry);
        residual = signed_word(entry.fields[F_RESIDUAL]);
        black = pair_touches(step_pair_base + k, "black");
        note($sformatf("PHASE_OFFSET %0d, pair %0d: %s%s", ROWS_STEP, k, status_text(entry),
                       black ? ", black line" : ""));
        corr_phase = entry.fields[F_CORR_PHASE];
        if (k < settle_from)
          continue;
        checked++;
        if (entry.fields[F_AMBIGUOUS][1])
          ambiguous++;
        if (entry.fields[F_ACCEPTED][1])
          accepted++;
        if (residual > worst || -residual > worst) begin
          worst = (residual < 0) ? -residual : residual;
          worst_pair = k;
        end
        if (residual > CAPTURE_BOUND_Q8 || residual < -CAPTURE_BOUND_Q8) begin
          if (outside == 0)
            first_outside = k;
          outside++;
        end
      end
      if (outside > 0)
        case_fault($sformatf("RESIDUAL beyond +-%0d in %0d of %0d pairs from pair %0d, first at pair %0d, up to %0d at pair %0d, with third 1 accepted in %0d and ambiguous in %0d of them",
                             CAPTURE_BOUND_Q8, outside, checked, settle_from, first_outside, worst, worst_pair,
                             accepted, ambiguous));
      else
        note($sformatf("RESIDUAL within +-%0d over %0d pairs from pair %0d, up to %0d at pair %0d, with third 1 accepted in %0d and ambiguous in %0d of them",
                       CAPTURE_BOUND_Q8, checked, settle_from, worst, worst_pair, accepted, ambiguous));
      if (accepted == 0)
        case_fault($sformatf("third 1 was not accepted in any pair from pair %0d to %0d", settle_from, last_pair));

      // Step taken up by CORR_PHASE
      move = signed_word(corr_phase - corr_before);
      note($sformatf("CORR_PHASE moved by %0d (from %0d to %0d) by pair %0d, expected %0d, off by %0d of +-%0d", move,
                     signed_word(corr_before), signed_word(corr_phase), last_pair, -ROWS_STEP, move + ROWS_STEP,
                     HELD_CANCEL_UNITS));
      if (move + ROWS_STEP > HELD_CANCEL_UNITS || -ROWS_STEP - move > HELD_CANCEL_UNITS)
        case_fault($sformatf("CORR_PHASE moved by %0d by pair %0d, not %0d within +-%0d, so the step was not taken up",
                             move, last_pair, -ROWS_STEP, HELD_CANCEL_UNITS));
    end
    case_verdict(what, $sformatf("pairs with a black line fail the peak rules, and after the step RESIDUAL stays within +-%0d from pair %0d to %0d, third 1 is accepted and CORR_PHASE takes up the step within +-%0d",
                                 CAPTURE_BOUND_Q8, settle_from, last_pair, HELD_CANCEL_UNITS));
  endtask

  // The 2-point grating at 8 lags again, now white for a third of its period, after a core reset
  // so that the loop filter has no anchor. PHASE_OFFSET then puts it 5.70 points off, about
  // three periods, which lies beyond the window at 8 lags and inside it at 16. Third 1 must
  // never be accepted on an alias, and CORR_PHASE must hold.
  localparam real ALIAS_GRATING_PIXELS = 6.7557;
  localparam real ALIAS_GRATING_WHITE = 0.3364;
  localparam int STEP_ALIAS = -3585;
  localparam int ALIAS_LOCKED_PAIRS = 3;
  localparam int ALIAS_CHECKED_PAIRS = 16;

  task automatic run_grating_alias();
    string         what;
    status_entry_t entry;
    int            corr_held;
    int            accepted;
    int            first_accepted;
    string         accepted_seen;
    int            corr_moves;
    int            first_corr_move;
    string         corr_seen;
    what = $sformatf("grating of %0.4f pixels white for %0.4f at CTRL %04h after SOFT_RST_CORE, step %04h (%0.2f points)",
                     ALIAS_GRATING_PIXELS, ALIAS_GRATING_WHITE, CTRL_RECOMMENDED, 16'(STEP_ALIAS),
                     step_points(STEP_ALIAS));
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      show_grating(ALIAS_GRATING_PIXELS, ALIAS_GRATING_WHITE);
      reset_case(what, CTRL_RECOMMENDED);

      // SOFT_RST_CORE set in one frame and cleared in the next
      stop_frames();
      mirror_restart_turn = case_start_turn;
      soft_reset(0, 1);
      soft_reset(0, 0);
      wait_core_running();
      mirror_restart_turn = 0.0;
      stream_frames();
      wait_locked(LOCK_BOUND_PERIODS + 1);
      wait_pairs(ALIAS_LOCKED_PAIRS);
      step_phase_offset(STEP_ALIAS);

      accepted = 0;
      first_accepted = 0;
      accepted_seen = "";
      corr_moves = 0;
      first_corr_move = 0;
      corr_seen = "";
      for (int k = 1; k <= ALIAS_CHECKED_PAIRS; k++) begin
        pair_status(step_pair_base + k, entry);
        note($sformatf("pair %0d: %s", k, status_text(entry)));
        if (k == 1)
          corr_held = entry.fields[F_CORR_PHASE];
        if (entry.fields[F_ACCEPTED][1]) begin
          accepted++;
          if (first_accepted == 0) begin
            first_accepted = k;
            accepted_seen = status_text(entry);
          end
        end
        if (entry.fields[F_CORR_PHASE] != corr_held) begin
          corr_moves++;
          if (first_corr_move == 0) begin
            first_corr_move = k;
            corr_seen = status_text(entry);
          end
        end
      end
      if (accepted > 0)
        case_fault($sformatf("third 1 accepted in %0d of %0d pairs, first at pair %0d (%s)", accepted,
                             ALIAS_CHECKED_PAIRS, first_accepted, accepted_seen));
      if (corr_moves > 0)
        case_fault($sformatf("CORR_PHASE moved from %0d in %0d of %0d pairs, first at pair %0d (%s)",
                             signed_word(corr_held), corr_moves, ALIAS_CHECKED_PAIRS, first_corr_move, corr_seen));
    end
    case_verdict(what, $sformatf("a period of 2 points never has third 1 accepted, with no anchor as well, and the loop holds the pairing (%0d pairs checked)",
                                 ALIAS_CHECKED_PAIRS));
  endtask

  // Strokes A settled at the recommended CTRL, one line of them moved right, and from the next
  // line on a grey sine grating of LAGS/2 - 1 points. The moved line is drawn by the reverse
  // sweep of a pair whose forward sweep draws strokes A, so that one pair alone measures a false
  // lag. Its own update may move CORR_PHASE, and from then on CORR_PHASE must hold while the
  // grating is shown. With open, the loop is opened before the moved line and closed a few
  // grating pairs after it, and CORR_PHASE must hold from the closing on.
  //
  // The moved line stands in for the pair of strokes A and the grating that a plain content
  // change draws, because that pair accepts a false third 1 at some mirror phases only.
  localparam int FALSE_LINE_SHIFT = 10;
  localparam real SINE_GRATING_PIXELS = (LAGS == 16) ? 23.64 : 10.13;
  localparam int FALSE_PAIR_ARRIVAL_PAIRS = 8;
  localparam int FALSE_PAIR_OPEN_PAIRS = 3;
  localparam int FALSE_PAIR_CHECKED_PAIRS = 16;

  function automatic void show_sine_grating(real period, real low = 30.0, real swing = 200.0, real phase = 0.0);
    foreach (image_line[x]) begin
      logic [7:0] grey;
      grey = 8'(int'(low + swing * (0.5 + 0.5 * $sin(6.2831853 * x / period + phase))));
      image_line[x] = {grey, grey, grey};
    end
    if (low == 30.0 && swing == 200.0 && phase == 0.0)
      image_name = $sformatf("sine_grating:%0.2f", period);
    else
      image_name = $sformatf("sine_grating:%0.4f:%0.0f:%0.0f:%0.4f", period, low, swing, phase);
    video_pattern = PATTERN_IMAGE;
    note($sformatf("lines of a grey sine grating of %0.4f pixels, grey %0.0f to %0.0f", period, low, low + swing));
  endfunction

  // Pixel x takes pixel x - pixels, and the first pixels are black
  function automatic void shift_image(int pixels);
    for (int x = LINE_PIXELS - 1; x >= 0; x--)
      image_line[x] = (x >= pixels) ? image_line[x - pixels] : 24'h000000;
    image_name = $sformatf("%s+%0d", image_name, pixels);
  endfunction

  // Returns as a line starts, once the line after it will be drawn by a reverse sweep. The store
  // hands each sweep the oldest complete line, one line a sweep, so the direction alternates
  // with the line number from the last line shown.
  task automatic wait_reverse_slot();
    int line_id;
    do begin
      line_id = next_line_id;
      wait (next_line_id > line_id);
    end while (shown_line_id < 0 || (((next_line_id - shown_line_id) % 2 == 0) == shown_forward));
  endtask

  task automatic run_false_pair(bit open);
    string         what;
    string         settled_name;
    string         moved_name;
    string         grating_name;
    string         stage;
    status_entry_t entry;
    pair_record_t  record;
    int            false_pair;
    int            held_from;
    int            count;
    int            corr_held;
    int            corr_moves;
    int            first_corr_move;
    string         corr_seen;
    int            other_content;
    what = open ?
           $sformatf("strokes %s at CTRL %04h, at CTRL %04h one line of them %0d pixels right in a reverse sweep and a sine grating of %0.2f pixels, then CTRL %04h",
                     STROKES_SETTLE, CTRL_RECOMMENDED, CTRL_GRATING_OPEN, FALSE_LINE_SHIFT, SINE_GRATING_PIXELS,
                     CTRL_RECOMMENDED) :
           $sformatf("strokes %s at CTRL %04h, one line of them %0d pixels right in a reverse sweep, then a sine grating of %0.2f pixels",
                     STROKES_SETTLE, CTRL_RECOMMENDED, FALSE_LINE_SHIFT, SINE_GRATING_PIXELS);
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      show_strokes(STROKES_SETTLE);
      settled_name = image_name;
      start_case(what, CTRL_RECOMMENDED);

      if (open) begin
        control_word[0] = CTRL_GRATING_OPEN;
        while (core_control[0] != CTRL_GRATING_OPEN)
          @(negedge clk_core);
        wait_pairs(1);
      end

      // The moved line in a reverse sweep, then the grating
      wait_reverse_slot();
      shift_image(FALSE_LINE_SHIFT);
      moved_name = image_name;
      note($sformatf("one line of %s", moved_name));
      count = next_line_id;
      wait (next_line_id > count);
      show_sine_grating(SINE_GRATING_PIXELS);
      grating_name = image_name;

      // The pair that draws both contents
      false_pair = -1;
      for (int n = 0; n < FALSE_PAIR_ARRIVAL_PAIRS && false_pair < 0; n++) begin
        wait_pairs(1);
        if (pair_record(pairs_finished, record) && record.reverse_content != settled_name)
          false_pair = pairs_finished;
      end
      if (false_pair < 0) begin
        case_fault($sformatf("no pair drew other lines than strokes %s within %0d pairs", STROKES_SETTLE,
                             FALSE_PAIR_ARRIVAL_PAIRS));
        continue;
      end
      if (record.forward_content != settled_name || record.reverse_content != moved_name) begin
        case_fault($sformatf("the first pair after strokes %s drew %s forward and %s reverse", STROKES_SETTLE,
                             record.forward_content, record.reverse_content));
        continue;
      end
      pair_status(false_pair, entry);
      note($sformatf("pair of %s and %s: %s", record.forward_content, record.reverse_content, status_text(entry)));

      // The grating, until FALSE_PAIR_CHECKED_PAIRS pairs after the hold begins
      held_from = open ? -1 : false_pair + 1;
      corr_moves = 0;
      first_corr_move = 0;
      corr_seen = "";
      other_content = 0;
      count = false_pair + 1;
      while (held_from < 0 || count <= held_from + FALSE_PAIR_CHECKED_PAIRS) begin
        pair_status(count, entry);
        stage = (held_from >= 0 && count >= held_from) ? "held" : "loop open";
        note($sformatf("grating pair %0d (%s): %s", count - false_pair, stage, status_text(entry)));
        if (!pair_shows(count, grating_name))
          other_content++;
        if (count == held_from)
          corr_held = entry.fields[F_CORR_PHASE];
        if (held_from >= 0 && count > held_from && entry.fields[F_CORR_PHASE] != corr_held) begin
          corr_moves++;
          if (first_corr_move == 0) begin
            first_corr_move = count - false_pair;
            corr_seen = status_text(entry);
          end
        end
        if (open && held_from < 0 && count == false_pair + FALSE_PAIR_OPEN_PAIRS) begin
          control_word[0] = CTRL_RECOMMENDED;
          while (core_control[0] != CTRL_RECOMMENDED)
            @(negedge clk_core);
          held_from = pairs_finished + 1;
          note($sformatf("CTRL %04h: the loop is closed from grating pair %0d", CTRL_RECOMMENDED,
                         held_from - false_pair));
        end
        count++;
      end
      if (other_content > 0)
        case_fault($sformatf("%0d pairs after the moved line's pair did not draw the grating on both lines",
                             other_content));
      if (corr_moves > 0)
        case_fault($sformatf("CORR_PHASE moved from %0d in %0d of %0d grating pairs, first in grating pair %0d (%s)",
                             signed_word(corr_held), corr_moves, FALSE_PAIR_CHECKED_PAIRS, first_corr_move,
                             corr_seen));
    end
    case_verdict(what, open ?
                 $sformatf("a pair whose lines differ, drawn with the loop open, does not walk the loop once it is closed on the grating (%0d pairs checked)",
                           FALSE_PAIR_CHECKED_PAIRS) :
                 $sformatf("one pair whose lines differ moves the loop by its own update at most, and the loop then holds on the grating (%0d pairs checked)",
                           FALSE_PAIR_CHECKED_PAIRS));
  endtask

  // locked within LOCK_BOUND_PERIODS of the core's first edge with a mirror at either end of
  // the band, from rst_n and then from SOFT_RST_CORE, at several starting phases
  task automatic run_lock_band();
    real   ends [2] = '{16700.0, 19200.0};
    real   turns [BAND_START_TURNS] = '{0.0, 0.35, 0.7};
    int    late;
    string late_text;
    make_edges();
    foreach (ends[e]) begin
      late = 0;
      late_text = "";
      mirror.set_frequency(ends[e]);
      foreach (turns[t]) begin
        realtime limit;
        real     periods;
        mirror_restart_turn = turns[t];
        if (e == 0 && t == 0) begin
          bring_up(PATTERN_PAIRED);
        end else begin
          soft_reset(0, 1);
          soft_reset(0, 0);
          wait_core_running();
        end
        limit = core_start_time + (LOCK_BOUND_PERIODS + 0.5) * mirror_period_ns();
        while (!(core_running && step_now.locked) && $realtime < limit)
          @(negedge clk_core);
        read_status();
        periods = (locked_since_time - core_start_time) / mirror_period_ns();
        if (!step_now.locked || last_status[F_LOCKED] != 1) begin
          late++;
          late_text = {late_text, $sformatf(" turn %0.2f: LOCKED %0d after %0.1f periods;", turns[t],
                                            last_status[F_LOCKED], ($realtime - core_start_time) / mirror_period_ns())};
        end else if (periods > LOCK_BOUND_PERIODS) begin
          late++;
          late_text = {late_text, $sformatf(" turn %0.2f: locked after %0.2f periods;", turns[t], periods)};
        end else begin
          note($sformatf("mirror at %0.1f Hz from turn %0.2f: locked after %0.2f periods", ends[e], turns[t], periods));
        end
      end
      if (late > 0)
        fail($sformatf("mirror at %0.1f Hz: locked later than %0d mirror periods after the core reset ended from %0d of %0d starting phases (%s), where the lock time rule bounds it at any phase from 16.7 to 19.2 kHz",
                       ends[e], LOCK_BOUND_PERIODS, late, BAND_START_TURNS, late_text));
    end
    mirror_restart_turn = 0.0;
  endtask

  // The integration notes' host: loss, restore and search. It keeps the pairing value from
  // readings with third 1 accepted and RESIDUAL within CAPTURE_BOUND_Q8, and judges a restore by
  // the status captured at the first ring_load RESTORE_HOLD_PERIODS after its write. The search
  // measures each value P0 + j * SEARCH_STEP, j = 0, +1, -1, ... out to +-SEARCH_SPAN, after a
  // core reset of its own with the loop open and the ambiguity rule off, by the largest MIN_PEAK
  // at which third 1 reads accepted (each bisection step judged by the status captured
  // SEARCH_STEP_PERIODS after its write). It takes the value with the largest, the first in
  // search order among equals, settles there after a core reset with the rule off for
  // SEARCH_SETTLE_PAIRS, then writes the recommended CTRL.
  localparam int SEARCH_STEP = 32'h0800;
  localparam int SEARCH_SPAN = (LAGS == 16) ? 5 : 3;
  localparam int SEARCH_STEP_PERIODS = 2;
  localparam int SEARCH_SETTLE_PAIRS = 30;
  localparam int SEARCH_RULE_PAIRS = 8;
  localparam int SEARCH_FIRST_PAIRS = 12;
  localparam int RESTORE_HOLD_PERIODS = 4;
  localparam logic [15:0] CTRL_SEARCH_MEASURE = 16'h0101;
  localparam logic [15:0] CTRL_SEARCH_SETTLE = 16'h0103;
  localparam int LOSS_PAIRS = 3;
  localparam int LOSS_LIMIT_PAIRS = 8;
  localparam int RESTORE_SETTLED_PAIRS = 32;
  localparam int PAIRED_BOUND_TRUE_Q8 = 128;
  localparam int HOST_CHECKED_PAIRS = 3;
  localparam int HOST_WRITE_LIMIT_NS = 200000;

  // Search cases: strokes, PHASE_OFFSET jump and the search's first value. A first start has
  // no jump and writes the first value in the control frame before the lock.
  localparam string STROKES_FIRST_START = "J";
  localparam int    FIRST_START_OFFSET = (LAGS == 16) ? 8949 : 5337;

  // Control words in a load of their own
  task automatic host_frame(output realtime load_time);
    logic [63:0] wanted;
    realtime     asked;
    wanted = control_image();
    asked = $realtime;
    load_time = -1.0;
    while (load_time < 0.0 && $realtime < asked + HOST_WRITE_LIMIT_NS) begin
      @(negedge ring_clk);
      if (loads.size() > 0 && loads[loads.size() - 1].load_time > asked &&
          loads[loads.size() - 1].control == wanted)
        load_time = loads[loads.size() - 1].load_time;
    end
    if (load_time < 0.0) begin
      fail($sformatf("control words %016h were not loaded within %0d us", wanted, HOST_WRITE_LIMIT_NS / 1000));
      finish_run();
    end
  endtask

  // The same, and a written PHASE_OFFSET also sets step_pair_base at its first pair
  task automatic host_write(output realtime load_time);
    host_frame(load_time);
    do
      @(negedge clk_core);
    while (!(core_running && step_now.pair_start && position.phase_offset == control_word[3]));
    step_pair_base = pairs_finished;
  endtask

  // First status captured from the given time on
  task automatic host_reading(input realtime from, output status_entry_t entry);
    bit found;
    found = 0;
    entry.capture_time = -1.0;
    entry.fields = last_status;
    while (!found) begin
      foreach (status_log[n])
        if (!found && status_log[n].capture_time >= from) begin
          entry = status_log[n];
          found = 1;
        end
      if (!found && $realtime > from + HOST_WRITE_LIMIT_NS) begin
        fail($sformatf("no status was captured in the %0d us after %0.1f us", HOST_WRITE_LIMIT_NS / 1000,
                       from / 1000.0));
        finish_run();
      end
      if (!found)
        @(status_read_done);
    end
  endtask

  function automatic string reading_text(status_entry_t entry);
    return $sformatf("%s LOCKED %0d", status_text(entry), entry.fields[F_LOCKED]);
  endfunction

  // Core reset with PHASE_OFFSET at the given value: one frame with SOFT_RST_CORE set, the next
  // with the given CTRL, then readings until one shows LOCKED, whose capture time is locked_at
  // (negative where none did within the lock bound)
  task automatic host_core_reset(input logic [15:0] ctrl, input int value, output realtime locked_at);
    status_entry_t entry;
    realtime       load_time;
    realtime       limit;
    control_word[0] = ctrl | 16'h0008;
    control_word[3] = 16'(value);
    host_frame(load_time);
    control_word[0] = ctrl;
    host_frame(load_time);
    limit = load_time + (LOCK_BOUND_PERIODS + 1) * mirror_period_ns();
    host_reading(load_time, entry);
    while (!entry.fields[F_LOCKED] && entry.capture_time < limit)
      host_reading(entry.capture_time + 1.0, entry);
    locked_at = entry.fields[F_LOCKED] ? entry.capture_time : -1.0;
    if (locked_at < 0.0)
      case_fault($sformatf("no reading showed LOCKED within %0d mirror periods of the core reset at PHASE_OFFSET %0d",
                           LOCK_BOUND_PERIODS + 1, value));
  endtask

  // The largest MIN_PEAK, 0 to 255, at which third 1 reads accepted at the value, with the loop
  // open and the ambiguity rule off, by bisection. The first write follows the reading with
  // LOCKED by a mirror period, so that every pair judged was measured whole.
  task automatic host_peak_score(input int value, output int score, output bit ok);
    status_entry_t entry;
    realtime       locked_at;
    realtime       load_time;
    int            low;
    int            high;
    int            level;
    string         steps;
    host_core_reset(CTRL_SEARCH_MEASURE, value, locked_at);
    ok = locked_at >= 0.0;
    score = 0;
    if (!ok)
      return;
    host_reading(locked_at + mirror_period_ns(), entry);
    low = 0;
    high = 256;
    steps = "";
    while (high - low > 1) begin
      level = (low + high) / 2;
      control_word[0][15:8] = 8'(level);
      host_frame(load_time);
      host_reading(load_time + SEARCH_STEP_PERIODS * mirror_period_ns(), entry);
      steps = {steps, $sformatf(" %0d:%0b", level, entry.fields[F_ACCEPTED][1])};
      if (entry.fields[F_ACCEPTED][1])
        low = level;
      else
        high = level;
    end
    score = low;
    control_word[0][15:8] = 8'd1;
    note($sformatf("MIN_PEAK steps at PHASE_OFFSET %0d:%s", value, steps));
  endtask

  // The search from first. found is 0 where no value read third 1 accepted at MIN_PEAK 1.
  task automatic host_compare_search(input int first, output bit found, output int chosen);
    int value;
    int j;
    int score;
    int best;
    bit ok;
    found = 0;
    chosen = first;
    best = 0;
    control_word[2] = LOOP_GAINS_FAST;
    for (int n = 0; n < 2 * SEARCH_SPAN + 1; n++) begin
      j = (n % 2 == 1) ? (n + 1) / 2 : -(n / 2);
      value = first + j * SEARCH_STEP;
      host_peak_score(value, score, ok);
      if (!ok)
        return;
      note($sformatf("search j %0d, PHASE_OFFSET %0d (%0.2f points): score %0d", j, value, step_points(value), score));
      if (score > best) begin
        best = score;
        chosen = value;
      end
    end
    if (best == 0) begin
      case_fault($sformatf("no value of the search from %0d read third 1 accepted at MIN_PEAK 1", first));
      return;
    end
    found = 1;
    note($sformatf("search takes PHASE_OFFSET %0d (%0.2f points), score %0d", chosen, step_points(chosen), best));
  endtask

  // RESIDUAL within CAPTURE_BOUND_Q8 and the lines paired by the true lag of the model's pair on
  // pairs first_pair + from to first_pair + to
  task automatic host_paired(input int first_pair, input int from, input int to, input string stage);
    status_entry_t entry;
    pair_record_t  record;
    int            residual;
    for (int k = from; k <= to; k++) begin
      pair_status(first_pair + k, entry);
      residual = signed_word(entry.fields[F_RESIDUAL]);
      if (!pair_record(first_pair + k, record)) begin
        case_fault($sformatf("pair %0d %s is not in the pair log", k, stage));
        continue;
      end
      note($sformatf("pair %0d %s: %s, true lag %0d (%0.1f pixels apart)", k, stage, status_text(entry),
                     record.true_lag, real'(record.true_lag) / 256.0 * CENTRE_PIXELS_PER_POINT));
      if (residual > CAPTURE_BOUND_Q8 || residual < -CAPTURE_BOUND_Q8)
        case_fault($sformatf("pair %0d %s: %s, expected RESIDUAL within +-%0d", k, stage, status_text(entry),
                             CAPTURE_BOUND_Q8));
      if (record.true_lag > PAIRED_BOUND_TRUE_Q8 || record.true_lag < -PAIRED_BOUND_TRUE_Q8)
        case_fault($sformatf("pair %0d %s: true lag %0d, so the lines are %0.1f pixels apart, not paired within +-%0d",
                             k, stage, record.true_lag, real'(record.true_lag) / 256.0 * CENTRE_PIXELS_PER_POINT,
                             PAIRED_BOUND_TRUE_Q8));
    end
  endtask

  // The search from first, then the value taken: a core reset with the rule off, the settling
  // check counted from its first measured pair, the recommended CTRL after SEARCH_SETTLE_PAIRS,
  // and the lines still paired over the SEARCH_RULE_PAIRS after that write
  task automatic host_search(input int first);
    int chosen;
    host_search_taken(first, chosen);
  endtask

  task automatic host_search_taken(input int first, output int chosen);
    pair_record_t record;
    realtime      locked_at;
    realtime      load_time;
    bit           found;
    bit           measured;
    int           rule_pair;
    host_compare_search(first, found, chosen);
    if (!found)
      return;
    host_core_reset(CTRL_SEARCH_SETTLE, chosen, locked_at);
    if (locked_at < 0.0)
      return;
    measured = 0;
    for (int n = 0; n < SEARCH_FIRST_PAIRS && !measured; n++) begin
      wait_pairs(1);
      measured = pair_record(pairs_finished, record) && record.result.measured;
    end
    if (!measured) begin
      case_fault($sformatf("no pair was measured within %0d pairs of LOCKED at PHASE_OFFSET %0d", SEARCH_FIRST_PAIRS,
                           chosen));
      return;
    end
    step_pair_base = pairs_finished - 1;
    host_settled(step_pair_base);
    wait_pairs(step_pair_base + SEARCH_SETTLE_PAIRS - pairs_finished);
    control_word[0] = CTRL_RECOMMENDED;
    host_frame(load_time);
    rule_pair = pairs_finished + 1;
    note($sformatf("CTRL %04h from pair %0d at the value taken", CTRL_RECOMMENDED, rule_pair - step_pair_base));
    host_paired(rule_pair, 1, SEARCH_RULE_PAIRS, $sformatf("after CTRL %04h", CTRL_RECOMMENDED));
  endtask

  // From the settling pair on, RESIDUAL within CAPTURE_BOUND_Q8 and the lines paired by the true
  // lag of the model's pair. Third 1 may read ambiguous at the pairing of a settled loop, which
  // holds it, so only one of the pairs checked must have it accepted. That keeps a RESIDUAL left
  // over from pairs that were no longer accepted from passing.
  task automatic host_settled(input int first_pair);
    status_entry_t entry;
    pair_record_t  record;
    int            settle;
    int            residual;
    int            accepted;
    settle = settling_pairs(LOOP_GAINS_FAST);
    accepted = 0;
    for (int k = settle; k < settle + HOST_CHECKED_PAIRS; k++) begin
      pair_status(first_pair + k, entry);
      residual = signed_word(entry.fields[F_RESIDUAL]);
      if (!pair_record(first_pair + k, record)) begin
        case_fault($sformatf("pair %0d after the search is not in the pair log", k));
        continue;
      end
      note($sformatf("settling pair %0d: %s, true lag %0d (%0.1f pixels apart)", k, status_text(entry),
                     record.true_lag, real'(record.true_lag) / 256.0 * CENTRE_PIXELS_PER_POINT));
      if (entry.fields[F_ACCEPTED][1])
        accepted++;
      if (residual > CAPTURE_BOUND_Q8 || residual < -CAPTURE_BOUND_Q8)
        case_fault($sformatf("pair %0d at the value found: %s, expected RESIDUAL within +-%0d", k,
                             status_text(entry), CAPTURE_BOUND_Q8));
      if (record.true_lag > PAIRED_BOUND_TRUE_Q8 || record.true_lag < -PAIRED_BOUND_TRUE_Q8)
        case_fault($sformatf("pair %0d at the value found: true lag %0d, so the lines are %0.1f pixels apart, not paired within +-%0d",
                             k, record.true_lag, real'(record.true_lag) / 256.0 * CENTRE_PIXELS_PER_POINT,
                             PAIRED_BOUND_TRUE_Q8));
    end
    if (accepted == 0)
      case_fault($sformatf("third 1 was accepted in none of pairs %0d to %0d at the value found", settle,
                           settle + HOST_CHECKED_PAIRS - 1));
  endtask

  // First start: PHASE_OFFSET in the first control frame, from which the host searches
  task automatic first_start_turn(input string strokes, input int first);
    show_strokes(strokes);
    reset_case($sformatf("strokes %s, first start at PHASE_OFFSET %0d", strokes, first), CTRL_RECOMMENDED, first);
    host_search(first);
  endtask

  // Upper bound of a search and its settling in us, at 70 us a mirror period: per value two
  // frames, the lock, a period, and the bisection's eight steps of a frame and SEARCH_STEP_PERIODS
  function automatic int search_time_us();
    return 70 * ((2 * SEARCH_SPAN + 2) * (LOCK_BOUND_PERIODS + 4 + 8 * (SEARCH_STEP_PERIODS + 1)) +
                 SEARCH_FIRST_PAIRS + SEARCH_SETTLE_PAIRS + SEARCH_RULE_PAIRS + 4);
  endfunction

  function automatic string search_rule();
    return $sformatf("the search takes a value inside the capture range: from pair %0d at it RESIDUAL is within +-%0d and the lines are paired within +-%0d, and so they stay over %0d pairs at CTRL %04h",
                     settling_pairs(LOOP_GAINS_FAST), CAPTURE_BOUND_Q8, PAIRED_BOUND_TRUE_Q8, SEARCH_RULE_PAIRS,
                     CTRL_RECOMMENDED);
  endfunction

  function automatic string first_start_rule();
    return search_rule();
  endfunction

  // The value in use lies outside the capture range: strokes J
  task automatic run_search_first_start();
    string what;
    what = $sformatf("strokes %s at CTRL %04h, first start at PHASE_OFFSET %0d (%0.2f points), the host's search",
                     STROKES_FIRST_START, CTRL_RECOMMENDED, FIRST_START_OFFSET, step_points(FIRST_START_OFFSET));
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      first_start_turn(STROKES_FIRST_START, FIRST_START_OFFSET);
    end
    case_verdict(what, first_start_rule());
  endtask

  // The value in use already lies inside the capture range: strokes N at 16 lags, 5.51 points
  // from the pairing, and strokes O at 8 lags, 1.67 points from it
  localparam string STROKES_FIRST_INSIDE = (LAGS == 16) ? "N" : "O";
  localparam int    FIRST_INSIDE_OFFSET = (LAGS == 16) ? 3469 : 1054;

  task automatic run_search_first_inside();
    string what;
    what = $sformatf("strokes %s at CTRL %04h, first start at PHASE_OFFSET %0d (%0.2f points), the host's search",
                     STROKES_FIRST_INSIDE, CTRL_RECOMMENDED, FIRST_INSIDE_OFFSET, step_points(FIRST_INSIDE_OFFSET));
    if (LAGS != 8 && LAGS != 16) begin
      fail($sformatf("search_first_inside has cases at 8 and 16 lags only, not at %0d", LAGS));
      return;
    end
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      first_start_turn(STROKES_FIRST_INSIDE, FIRST_INSIDE_OFFSET);
    end
    case_verdict(what, first_start_rule());
  endtask

  // Settled at PHASE_OFFSET 0, a jump beyond the capture range, the loss, the restore, then a
  // search from the given value as after a restore that does not bring bit 14 back
  task automatic search_restore_turn(input string strokes, input int jump, input int first);
    status_entry_t entry;
    realtime       load_time;
    int            pairing;
    int            run;
    show_strokes(strokes);
    reset_case("search after a restore", CTRL_RECOMMENDED);
    wait_pairs(RESTORE_SETTLED_PAIRS);
    pair_status(pairs_finished, entry);
    if (entry.fields[F_ACCEPTED][1] != 1 || signed_word(entry.fields[F_RESIDUAL]) > CAPTURE_BOUND_Q8 ||
        signed_word(entry.fields[F_RESIDUAL]) < -CAPTURE_BOUND_Q8) begin
      case_fault($sformatf("strokes %s not settled at PHASE_OFFSET 0 after %0d pairs (%s)", strokes,
                           RESTORE_SETTLED_PAIRS, status_text(entry)));
      return;
    end
    pairing = signed_word(entry.fields[F_CORR_PHASE]) + int'($signed(control_word[3]));
    note($sformatf("strokes %s settled, pairing value %0d (%s)", strokes, pairing, status_text(entry)));

    // Jump and loss
    control_word[3] = 16'(jump);
    host_write(load_time);
    note($sformatf("PHASE_OFFSET %0d (%0.2f points) in use from this pair", jump, step_points(jump)));
    run = 0;
    for (int k = 1; k <= LOSS_LIMIT_PAIRS && run < LOSS_PAIRS; k++) begin
      pair_status(step_pair_base + k, entry);
      note($sformatf("jump, pair %0d: %s", k, reading_text(entry)));
      run = (!entry.fields[F_ACCEPTED][1] && !entry.fields[F_AMBIGUOUS][1] && entry.fields[F_LOCKED]) ? run + 1 : 0;
    end
    if (run < LOSS_PAIRS) begin
      case_fault($sformatf("strokes %s: the jump to %0d gave no loss within %0d pairs", strokes, jump,
                           LOSS_LIMIT_PAIRS));
      return;
    end

    // Restore, then the search
    control_word[3] = 16'(pairing - signed_word(entry.fields[F_CORR_PHASE]));
    host_write(load_time);
    host_reading(load_time + RESTORE_HOLD_PERIODS * mirror_period_ns(), entry);
    note($sformatf("restore to PHASE_OFFSET %0d: %s", int'($signed(control_word[3])), reading_text(entry)));
    host_search(first);
  endtask

  task automatic run_search_restore();
    string what;
    what = (LAGS == 16) ? "strokes M, jump to 6690, search from -5969" :
           "strokes K, jump to 3696, search from -3679, and strokes L, jump to 2694, search from 4334";
    what = {what, $sformatf(" at CTRL %04h", CTRL_RECOMMENDED)};
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      if (LAGS == 16) begin
        search_restore_turn("M", 6690, -5969);
      end else if (LAGS == 8) begin
        search_restore_turn("K", 3696, -3679);
        search_restore_turn("L", 2694, 4334);
      end else begin
        case_fault($sformatf("the case has figures for 8 and 16 lags only, not %0d", LAGS));
      end
    end
    case_verdict(what, {"after the loss and restore, ", search_rule()});
  endtask

  // Alias accepted on a trusted track. With the loop open, gratings paired at PHASE_OFFSET 0
  // give seven or more accepted thirds 1, then one frame writes the alias code and
  // PHASE_OFFSET with a grating whose third 1 takes an alias, and PHASE_OFFSET moves on over
  // the values given. Strokes at PHASE_OFFSET 0 and the recommended CTRL must then be accepted
  // and settle.
  localparam logic [15:0] CTRL_OPEN_RULE_OFF = 16'h0101;
  localparam logic [15:0] CTRL_OPEN_CODE_3 = 16'h0161;
  localparam logic [15:0] CTRL_ALIAS_CODE_7 = 16'h00E1;
  localparam logic [15:0] CTRL_ALIAS_RULE_OFF = 16'h0001;
  localparam int TRUST_FIRST_PAIRS = 4;
  localparam int TRUST_PAIRS = 10;
  localparam int ALIAS_PAIRS = 4;
  localparam int ALIAS_OPEN_PAIRS = 6;
  localparam int ALIAS_ATTEMPTS = 3;
  localparam int OUTSIDE_LOW_Q8 = LAGS * 128 - 64 + 32;
  localparam int OUTSIDE_HIGH_Q8 = LAGS * 128 - 320 + 32;
  localparam real TRUST_GRATING_SHORT = (LAGS == 16) ? 30.40 : 14.02;
  localparam real TRUST_GRATING_LONG = (LAGS == 16) ? 37.16 : 17.19;

  // Grating of each round: 0 is the 4-point sine grating of 12.7564 pixels, 1 the 7-point sine
  // grating and 2 the 2-point grating of ALIAS_GRATING_PIXELS
  function automatic void show_alias_grating(int kind);
    case (kind)
      0: show_sine_grating(12.7564, 21.0, 163.0, 1.1058);
      1: show_sine_grating(7.0 * CENTRE_PIXELS_PER_POINT);
      default: show_grating(ALIAS_GRATING_PIXELS, 0.5);
    endcase
  endfunction

  task automatic alias_round(input int kind, input logic [15:0] ctrl, input int offsets [$], input bit until_far,
                             output bit arose);
    status_entry_t entry;
    bit            far;
    int            offset;
    pair_record_t  record;
    realtime       load_time;
    string         strokes_name;
    int            run;
    int            aliases;
    int            opened;
    int            first_pair;

    // Trust at the pairing, loop open
    show_sine_grating(TRUST_GRATING_SHORT);
    control_word[0] = CTRL_OPEN_RULE_OFF;
    control_word[3] = 16'h0000;
    host_write(load_time);
    wait_pairs(TRUST_FIRST_PAIRS);
    show_sine_grating(TRUST_GRATING_LONG);
    if (LAGS == 8)
      control_word[0] = CTRL_OPEN_CODE_3;
    host_write(load_time);
    wait_pairs(TRUST_PAIRS);
    run = 0;
    for (int count = pairs_finished - TRUST_PAIRS + 1; count <= pairs_finished; count++)
      if (pair_record(count, record) && record.result.measured) begin
        if (record.result.accepted[1] && record.true_lag <= PAIRED_BOUND_TRUE_Q8 &&
            record.true_lag >= -PAIRED_BOUND_TRUE_Q8 && record.result.lag[1] - record.true_lag <= 128 &&
            record.result.lag[1] - record.true_lag >= -128)
          run++;
        else
          run = 0;
      end
    pair_status(pairs_finished, entry);
    note($sformatf("trust: %0d thirds 1 accepted running at the pairing, %s", run, status_text(entry)));
    if (run < TRACK_TRUSTED) begin
      case_fault($sformatf("grating round %0d: %0d thirds 1 accepted running at the pairing before the alias, not %0d",
                           kind, run, TRACK_TRUSTED));
      return;
    end

    // Alias grating, first written with its code in one frame. With until_far the strokes follow
    // as soon as the model accepts an alias that lies beyond the outside bound from the pairing,
    // read from the pair's end rather than its status to lose no pair.
    arose = 0;
    aliases = 0;
    far = 0;
    foreach (offsets[n]) begin
      if (far)
        break;
      if (n == 0) begin
        show_alias_grating(kind);
        control_word[0] = ctrl;
      end
      control_word[3] = 16'(offsets[n]);
      host_write(load_time);
      for (int k = 1; k <= ALIAS_PAIRS && !far; k++) begin
        if (until_far)
          wait_pairs(step_pair_base + k - pairs_finished);
        else
          pair_status(step_pair_base + k, entry);
        if (!pair_record(step_pair_base + k, record))
          continue;
        offset = record.result.lag[1] - record.true_lag;
        if (record.result.accepted[1] && (offset > 256 || offset < -256))
          aliases++;
        far = until_far && record.result.accepted[1] && (offset < -OUTSIDE_LOW_Q8 || offset > OUTSIDE_HIGH_Q8);
        note($sformatf("grating at PHASE_OFFSET %0d, pair %0d: accepted %03b, lag %0d, true lag %0d", offsets[n], k,
                       record.result.accepted, record.result.lag[1], record.true_lag));
      end
    end
    if (until_far && !far) begin
      note($sformatf("grating round %0d: no third 1 was accepted on an alias beyond the outside bound, so the round is repeated",
                     kind));
      return;
    end
    if (aliases == 0) begin
      case_fault($sformatf("grating round %0d: no third 1 was accepted on an alias, so the round tested nothing",
                           kind));
      return;
    end

    // Strokes at the pairing
    strokes_name = STROKES_SETTLE;
    show_strokes(strokes_name);
    control_word[0] = CTRL_RECOMMENDED;
    control_word[3] = 16'h0000;
    host_write(load_time);
    first_pair = step_pair_base;

    // The grating pairs between the far alias and the strokes may accept again and move the
    // anchor, so the round is repeated unless the last accept was still beyond the bound
    if (until_far) begin
      far = 0;
      for (int count = first_pair - 4; count <= first_pair; count++)
        if (pair_record(count, record) && record.result.measured && record.result.accepted[1]) begin
          offset = record.result.lag[1] - record.true_lag;
          far = offset < -OUTSIDE_LOW_Q8 || offset > OUTSIDE_HIGH_Q8;
        end
      if (!far) begin
        note($sformatf("grating round %0d: the last accept before the strokes lay within the outside bound, so the round is repeated",
                       kind));
        return;
      end
    end
    arose = 1;
    opened = 0;
    for (int k = 1; k <= ALIAS_OPEN_PAIRS; k++) begin
      pair_status(first_pair + k, entry);
      note($sformatf("strokes at PHASE_OFFSET 0, pair %0d: %s", k, reading_text(entry)));
      if (entry.fields[F_ACCEPTED][1] && pair_shows(first_pair + k, image_name))
        opened++;
    end
    if (opened == 0) begin
      case_fault($sformatf("grating round %0d, %0d alias accepts: strokes at the pairing had third 1 accepted in none of %0d pairs",
                           kind, aliases, ALIAS_OPEN_PAIRS));
      return;
    end
    host_settled(first_pair);
  endtask

  task automatic run_alias_trusted();
    string what;
    int    offsets_near [$];
    int    offsets_wide [$];
    int    offsets_high [$];
    bit    arose;
    int    turn_faults;
    offsets_near = {-432, -48, 105, 257};
    offsets_high = {629, 755, 880, 1006, 1132};
    offsets_wide = {-2000, -2800, -3600, -2800, -2000};
    what = (LAGS == 16) ? "7-point grating at code 7 and 2-point grating at code 0" :
           "sine grating of 12.7564 pixels at code 7";
    what = {what, " accepted on an alias on a trusted track, then strokes at the pairing"};
    for (int turn = 0; turn < case_turn_count(); turn++) begin
      case_start_turn = case_turn(turn);
      show_sine_grating(TRUST_GRATING_SHORT);
      reset_case(what, CTRL_OPEN_RULE_OFF);
      turn_faults = case_fault_count;
      if (LAGS == 16) begin
        arose = 0;
        for (int n = 0; n < ALIAS_ATTEMPTS && !arose && case_fault_count == turn_faults; n++)
          alias_round(1, CTRL_ALIAS_CODE_7, offsets_high, 1, arose);
        if (!arose && case_fault_count == turn_faults)
          case_fault($sformatf("the 7-point grating gave no far alias as the last accept in %0d rounds", ALIAS_ATTEMPTS));
        arose = 0;
        for (int n = 0; n < ALIAS_ATTEMPTS && !arose && case_fault_count == turn_faults; n++)
          alias_round(2, CTRL_ALIAS_RULE_OFF, offsets_wide, 1, arose);
        if (!arose && case_fault_count == turn_faults)
          case_fault($sformatf("the 2-point grating gave no far alias as the last accept in %0d rounds", ALIAS_ATTEMPTS));
      end else if (LAGS == 8) begin
        alias_round(0, CTRL_ALIAS_CODE_7, offsets_near, 0, arose);
      end else begin
        case_fault($sformatf("the case has figures for 8 and 16 lags only, not %0d", LAGS));
      end
    end
    case_verdict(what, $sformatf("strokes at the pairing have third 1 accepted, and from pair %0d RESIDUAL is within +-%0d and the lines are paired",
                                 settling_pairs(LOOP_GAINS_FAST), CAPTURE_BOUND_Q8));
  endtask

  // ------------------------------------------------------------------
  // Run selection

  task automatic finish_run();
    finished = 1;
    $display("checked: %0d windows, %0d samples (%0d valid), %0d status reads, %0d pairs (%0d measured)",
             windows_checked, samples_checked, valid_samples, status_reads, pairs_finished, pairs_measured);
    $display("lines sent %0d, drops %0d, repeats %0d, discards %0d, guard delays %0d",
             lines_sent, store.drops, store.repeats, store.discards, guard_delays);
    if (error_count == 0 && samples_checked == 0)
      fail("no sample was checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else if (then_name != "")
      $display("BENCH FAIL: %0d errors in tests %s and %s", error_count, test_name, then_name);
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  function automatic int test_timeout_us(string name);
    case (name)
      "lock": return 3500;
      "resets": return 3000;
      "mbist": return 2000;
      "host_slow": return 3000;
      "soft_resets": return 3000;
      "loop": return 5000 + 120 * (settling_pairs(LOOP_GAINS_FAST) + 4);
      "lags": return 2300 + 120 * LAG_SWEEP_STEPS;
      "pair_load": return 2500;
      "loop_gains_load": return 2500;
      "periodic": return 6000 + 240 * settling_pairs(LOOP_GAINS_FAST);
      "grating": return 1680 + 120 * (2 * grating_sweep_limit() / 512 + 1);
      "settle_reset": return 1500 + 70 * (settle_reset_pairs() + SETTLE_RESET_CHECKED);
      "settle_strokes", "settle_text", "settle_strokes_rule_off", "step_held_first", "settle_text_recommended",
      "random_strokes":
        return 500 + case_turn_count() * (1500 + 60 * (SETTLED_PAIRS + settling_pairs(LOOP_GAINS_FAST) +
                                                       STEP_CHECKED_PAIRS + 2));
      "loss_rule_off", "loss_rule_on":
        return 500 + case_turn_count() * (1500 + 60 * (SETTLED_PAIRS + LOSS_CHECKED_PAIRS + 2));
      "grating_hold": return 500 + case_turn_count() * (1500 + 60 * (SETTLED_PAIRS + 32));
      "carried_residual", "carried_after_miss":
        return 500 + case_turn_count() * (1500 + 60 * (SETTLED_PAIRS + CARRY_CHECKED_PAIRS + 4));
      "track_trust": return 500 + case_turn_count() * (1500 + 60 * (SETTLED_PAIRS + 48));
      "held_pairing_step":
        return 500 + case_turn_count() * (1500 + 60 * (SETTLED_PAIRS + (HELD_STEPS - 1) * (HELD_STEP_PAIRS + 2) +
                                                       settling_pairs(LOOP_GAINS_FAST) + HELD_TAIL_PAIRS + 4));
      "text_rows_step":
        return 500 + case_turn_count() * (1500 + 60 * (SETTLED_PAIRS + rows_settling_pairs() + ROWS_TAIL_PAIRS + 4));
      "text_bands_step":
        return 500 + case_turn_count() * (1500 + 60 * (SETTLED_PAIRS + rows_settling_pairs(BANDS_PERIOD, BANDS_BLACK_PAIRS) +
                                                       ROWS_TAIL_PAIRS + 4));
      "grating_reset_alias": return 500 + case_turn_count() * (3000 + 60 * (ALIAS_LOCKED_PAIRS + ALIAS_CHECKED_PAIRS + 4));
      "false_pair_grating", "false_pair_grating_open":
        return 500 + case_turn_count() * (1500 + 60 * (SETTLED_PAIRS + FALSE_PAIR_ARRIVAL_PAIRS + FALSE_PAIR_OPEN_PAIRS +
                                                       FALSE_PAIR_CHECKED_PAIRS + 4));
      "flat_lines":
        return 500 + case_turn_count() * (1500 + 60 * (SETTLED_PAIRS + 2 * FLAT_ARRIVAL_PAIRS + 2 * FLAT_PAIRS + 2));
      "lock_band": return 500 + 2 * BAND_START_TURNS * (LOCK_BOUND_PERIODS * 60 + 200);
      "search_first_start", "search_first_inside", "random_first_start":
        return 500 + case_turn_count() * (1500 + search_time_us());
      "search_restore":
        return 500 + 2 * case_turn_count() * (1500 + 60 * (RESTORE_SETTLED_PAIRS + LOSS_LIMIT_PAIRS + 2 * RESTORE_HOLD_PERIODS) +
                                              search_time_us());
      "alias_trusted":
        return 500 + case_turn_count() * (1500 + 2 * ALIAS_ATTEMPTS * 60 * (TRUST_FIRST_PAIRS + TRUST_PAIRS + 5 * (ALIAS_PAIRS + 2) +
                                                           ALIAS_OPEN_PAIRS + settling_pairs(LOOP_GAINS_FAST) +
                                                           HOST_CHECKED_PAIRS + 8));
      default: return 1500;
    endcase
  endfunction

  // Each test runs in an initial block of its own, which waits for run_test to name it. The
  // bench's compilers then make a routine of each test, where one call site for all tests made a
  // single routine of the whole bench, which the C++ compiler took over half an hour to build.
  typedef enum int {
    TEST_NONE, TEST_WORKLOAD, TEST_RESETS, TEST_SOFT_RESETS, TEST_HOST_FAST, TEST_HOST_SLOW,
    TEST_THIRDS, TEST_LOCK, TEST_PAIRED, TEST_MBIST, TEST_LOOP, TEST_LAGS, TEST_PAIR_LOAD,
    TEST_LOOP_GAINS_LOAD, TEST_PERIODIC, TEST_GRATING, TEST_SETTLE_RESET, TEST_SETTLE_STROKES,
    TEST_SETTLE_TEXT, TEST_SETTLE_STROKES_RULE_OFF, TEST_STEP_HELD_FIRST,
    TEST_SETTLE_TEXT_RECOMMENDED, TEST_RANDOM_STROKES, TEST_RANDOM_FIRST_START, TEST_LOSS_RULE_OFF,
    TEST_LOSS_RULE_ON, TEST_GRATING_HOLD, TEST_FLAT_LINES, TEST_CARRIED_RESIDUAL,
    TEST_CARRIED_AFTER_MISS, TEST_TRACK_TRUST, TEST_HELD_PAIRING_STEP, TEST_TEXT_ROWS_STEP,
    TEST_TEXT_BANDS_STEP, TEST_GRATING_RESET_ALIAS, TEST_FALSE_PAIR_GRATING,
    TEST_FALSE_PAIR_GRATING_OPEN, TEST_LOCK_BAND, TEST_SEARCH_FIRST_START, TEST_SEARCH_FIRST_INSIDE,
    TEST_SEARCH_RESTORE, TEST_ALIAS_TRUSTED
  } test_id_t;
  test_id_t dispatch_test = TEST_NONE;

  function automatic test_id_t test_id(string name);
    case (name)
      "workload": return TEST_WORKLOAD;
      "resets": return TEST_RESETS;
      "soft_resets": return TEST_SOFT_RESETS;
      "host_fast": return TEST_HOST_FAST;
      "host_slow": return TEST_HOST_SLOW;
      "thirds": return TEST_THIRDS;
      "lock": return TEST_LOCK;
      "paired": return TEST_PAIRED;
      "mbist": return TEST_MBIST;
      "loop": return TEST_LOOP;
      "lags": return TEST_LAGS;
      "pair_load": return TEST_PAIR_LOAD;
      "loop_gains_load": return TEST_LOOP_GAINS_LOAD;
      "periodic": return TEST_PERIODIC;
      "grating": return TEST_GRATING;
      "settle_reset": return TEST_SETTLE_RESET;
      "settle_strokes": return TEST_SETTLE_STROKES;
      "settle_text": return TEST_SETTLE_TEXT;
      "settle_strokes_rule_off": return TEST_SETTLE_STROKES_RULE_OFF;
      "step_held_first": return TEST_STEP_HELD_FIRST;
      "settle_text_recommended": return TEST_SETTLE_TEXT_RECOMMENDED;
      "random_strokes": return TEST_RANDOM_STROKES;
      "random_first_start": return TEST_RANDOM_FIRST_START;
      "loss_rule_off": return TEST_LOSS_RULE_OFF;
      "loss_rule_on": return TEST_LOSS_RULE_ON;
      "grating_hold": return TEST_GRATING_HOLD;
      "flat_lines": return TEST_FLAT_LINES;
      "carried_residual": return TEST_CARRIED_RESIDUAL;
      "carried_after_miss": return TEST_CARRIED_AFTER_MISS;
      "track_trust": return TEST_TRACK_TRUST;
      "held_pairing_step": return TEST_HELD_PAIRING_STEP;
      "text_rows_step": return TEST_TEXT_ROWS_STEP;
      "text_bands_step": return TEST_TEXT_BANDS_STEP;
      "grating_reset_alias": return TEST_GRATING_RESET_ALIAS;
      "false_pair_grating": return TEST_FALSE_PAIR_GRATING;
      "false_pair_grating_open": return TEST_FALSE_PAIR_GRATING_OPEN;
      "lock_band": return TEST_LOCK_BAND;
      "search_first_start": return TEST_SEARCH_FIRST_START;
      "search_first_inside": return TEST_SEARCH_FIRST_INSIDE;
      "search_restore": return TEST_SEARCH_RESTORE;
      "alias_trusted": return TEST_ALIAS_TRUSTED;
      default: return TEST_NONE;
    endcase
  endfunction

  task automatic run_test(string name);
    current_test = name;
    if (test_id(name) == TEST_NONE) begin
      fail({"unknown test ", name});
      return;
    end
    dispatch_test = test_id(name);
    wait (dispatch_test == TEST_NONE);
  endtask

  initial forever begin
    wait (dispatch_test == TEST_WORKLOAD);
    run_workload();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_RESETS);
    run_resets();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_SOFT_RESETS);
    run_soft_resets();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_HOST_FAST);
    run_host_rate(1);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_HOST_SLOW);
    run_host_rate(0);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_THIRDS);
    run_thirds();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_LOCK);
    run_lock();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_PAIRED);
    run_paired();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_MBIST);
    run_mbist();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_LOOP);
    run_loop();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_LAGS);
    run_lags();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_PAIR_LOAD);
    run_pair_load();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_LOOP_GAINS_LOAD);
    run_loop_gains_load();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_PERIODIC);
    run_periodic();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_GRATING);
    run_grating();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_SETTLE_RESET);
    run_settle_reset();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_SETTLE_STROKES);
    run_content_step(STROKES_SETTLE, CTRL_RECOMMENDED, STEP_SETTLE_STROKES);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_SETTLE_TEXT);
    run_content_step(STROKES_TEXT, CTRL_RULE_OFF, STEP_SETTLE_TEXT);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_SETTLE_STROKES_RULE_OFF);
    run_content_step(STROKES_SETTLE, CTRL_RULE_OFF, STEP_SETTLE_STROKES);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_STEP_HELD_FIRST);
    if (LAGS == 16)
      run_content_step(STROKES_HELD_FIRST, CTRL_RECOMMENDED, STEP_HELD_FIRST);
    else
      fail($sformatf("step_held_first has a case at 16 lags only, not at %0d", LAGS));
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_SETTLE_TEXT_RECOMMENDED);
    run_content_step(STROKES_TEXT_RECOMMENDED, CTRL_RECOMMENDED, STEP_TEXT_RECOMMENDED);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_RANDOM_STROKES);
    run_random_content();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_RANDOM_FIRST_START);
    run_random_first_start();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_LOSS_RULE_OFF);
    run_loss(CTRL_RULE_OFF);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_LOSS_RULE_ON);
    run_loss(CTRL_RECOMMENDED);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_GRATING_HOLD);
    run_grating_hold();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_FLAT_LINES);
    run_flat_lines();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_CARRIED_RESIDUAL);
    run_carried(0);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_CARRIED_AFTER_MISS);
    run_carried(1);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_TRACK_TRUST);
    run_track_trust();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_HELD_PAIRING_STEP);
    run_held_pairing_step();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_TEXT_ROWS_STEP);
    run_text_rows_step();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_TEXT_BANDS_STEP);
    run_text_bands_step();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_GRATING_RESET_ALIAS);
    run_grating_alias();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_FALSE_PAIR_GRATING);
    run_false_pair(0);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_FALSE_PAIR_GRATING_OPEN);
    run_false_pair(1);
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_LOCK_BAND);
    run_lock_band();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_SEARCH_FIRST_START);
    run_search_first_start();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_SEARCH_FIRST_INSIDE);
    run_search_first_inside();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_SEARCH_RESTORE);
    run_search_restore();
    dispatch_test = TEST_NONE;
  end

  initial forever begin
    wait (dispatch_test == TEST_ALIAS_TRUSTED);
    run_alias_trusted();
    dispatch_test = TEST_NONE;
  end


  initial begin
    // Inputs and bench state before any edge
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    monitor_armed = 0;
    period_ns = 0.0;
    error_count = 0;
    windows_checked = 0;
    samples_checked = 0;
    valid_samples = 0;
    status_reads = 0;
    pairs_finished = 0;
    pairs_measured = 0;
    accepted_thirds_seen = 0;
    finished = 0;
    core_running = 0;
    reset_acted = 0;
    reset_expected = 1;
    tick = 0;
    las_before = 0;
    mirror_restart = 1;
    mirror_restart_turn = 0.0;
    mirror_early = 0;
    mirror_started = 0;
    pair_number = -1;
    core_reset_pair = 0;
    pair_end_polls = 0;
    rst_fall_check = 0;
    release_count_on = 0;
    release_edges = 0;
    release_expected = 3;
    rst_fall_time = 0;
    rst_rise_time = 0;
    sweeps_seen = 0;
    locked_since_tick = -1;
    pair_start_edge = 0;
    reverse_start_edge = 0;
    parameter_judge = 0;
    placed_control_edge = 0;
    lock_fall_cycle = -1;
    locked_before = 0;
    window_watch = 0;
    window_watch_case = "";
    valid_run = 0;
    watched_windows = 0;
    watch_errors = 0;
    watch_last_valid_tick = -1;
    watch_first_valid_tick = -1;
    watch_first_valid_time = 0;
    watch_first_forward = 0;
    core_start_time = 0;
    locked_since_time = 0;
    doubt_active = 0;
    completion_line = -1;
    events_since_completion = 0;
    timed_line_requested = 0;
    timed_line_waiting = 0;
    video_paused = 0;
    timed_line_time = 0;
    timed_line_forced = LINE_JUDGED;
    timed_line_exact = 0;
    timed_line_id = -1;
    release_line_offset = 0;
    planned_load_time = 0;
    expected_load = 0;
    expected_core_first = 0;
    last_vid_rise = 0;
    pad_forward = 0;
    control_word = '{16'h0100, GAIN_RESET, LOOP_GAINS_RESET, PHASE_OFFSET_RESET};
    core_control = control_word;
    pending_control = control_word;
    model_control = control_word;
    pending_valid = 0;
    next_line_id = 0;
    video_pattern = PATTERN_WORKLOAD;
    video_enabled = 0;
    line_total = 1111;
    line_hsync = 16;
    line_back_porch = 96;
    vsync_every = 8;
    video_stop_ns = 0;
    video_resync = 0;
    current_first_launch = 0;
    current_last_launch = 0;
    lines_sent = 0;
    guard_delays = 0;
    ring_busy = 0;
    frame_control = '0;
    landing_offset = 150;
    snapshot_pending = 0;
    mbist_state = MBIST_IDLE;
    mbist_refused = 0;
    mbist_pass = 0;
    mbist_fail = 0;
    last_status_valid = 0;
    window_expected_valid = 0;
    window_seen_valid = 0;
    window_first_strobe = 0;
    window_first_valid = -1;
    window_errors = 0;
    worst_latency = 0;
    lowest_rate = 0.0;
    full_windows = 0;
    verbose = 0;
    foreach (status_now[f]) begin
      status_now[f] = 0;
      status_before[f] = 0;
      status_changed[f] = 0;
      status_dont_care[f] = 0;
    end
    position = new();
    correlator = new();
    store = new();

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fault_bank=%d", fault_bank))
      fault_bank = -1;
    if (!$value$plusargs("fault_profile=%d", fault_profile))
      fault_profile = -1;
    if (!$value$plusargs("fault_profile_address=%d", fault_profile_address))
      fault_profile_address = 200;
    if (!$value$plusargs("fault_profile_bit=%d", fault_profile_bit))
      fault_profile_bit = 5;
    if (!$value$plusargs("fault_profile_value=%d", fault_profile_value))
      fault_profile_value = 1;
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    if (!$value$plusargs("grating_period=%d", grating_points))
      grating_points = PERIODIC_POINTS;
    if (!$value$plusargs("bars=%d", bar_count))
      bar_count = 0;
    if (!$value$plusargs("bar_last=%d", bar_last_percent))
      bar_last_percent = 100;
    ratio_log = $test$plusargs("ratio_log");
    single_turn_given = $value$plusargs("start_turn=%f", single_turn);
    case_start_turn = 0.0;
    case_faults = "";
    case_fault_count = 0;
    if (!$value$plusargs("pair_load_case=%d", pair_load_case))
      pair_load_case = -1;
    split_then();
    if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
      timeout_us = test_timeout_us(test_name);
      foreach (then_tests[n])
        timeout_us += test_timeout_us(then_tests[n]);
    end
    verbose = $test$plusargs("verbose");
    mbist_fail_expected = 0;
    if (fault_bank >= 0)
      mbist_fail_expected[fault_bank] = 1;
    if (fault_profile >= 0)
      mbist_fail_expected[8 + fault_profile] = 1;
    void'($urandom(seed));
    mirror.period_ns = period_ns;
    host.start_offset_ns = 3.0 + $urandom_range(0, 2000) / 100.0;
    ring.start_offset_ns = 11.0 + $urandom_range(0, 8000) / 100.0;
    host.go = 1;
    ring.go = 1;
    make_edges();
    if (then_name != "")
      $display("tests %s then %s, clk_core period %0.3f ns, seed %0d", test_name, then_name, period_ns, seed);
    else
      $display("test %s, clk_core period %0.3f ns, seed %0d", test_name, period_ns, seed);

    fork
      video_stream();
      readback_checker();
      watchdog();
    join_none

    // Each later test starts again from rst_n, so that several tests can share one run. run_test
    // hands each to its own initial block.
    for (int n = 0; n <= then_tests.size(); n++) begin
      if (n > 0)
        note($sformatf("%s done, %s follows", (n == 1) ? test_name : then_tests[n - 2], then_tests[n - 1]));
      run_test((n == 0) ? test_name : then_tests[n - 1]);
    end
    finish_run();
  end

  task automatic watchdog();
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, timeout_us));
    finish_run();
  endtask

endmodule
