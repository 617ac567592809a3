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
  localparam int      CAPTURE_INSIDE_LOW = 32'sh0700;
  localparam int      CAPTURE_OUTSIDE_LOW = 32'sh0A00;
  localparam int      CAPTURE_OUTSIDE_HIGH = -32'sh0800;
  localparam int      CAPTURE_SETTLE_PAIRS = 20;
  localparam int      CAPTURE_BOUND_Q8 = 64;
  localparam logic [15:0] LOOP_GAINS_FAST = 16'h01BB;
  localparam int      CONTROL_DELAY_CYCLES = 8;
  localparam int      SNAPSHOT_DELAY_CYCLES = 16;
  localparam int      STATUS_SETTLE_CYCLES = 64;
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
  localparam int RAMP_PIXELS = 6;

  localparam int LAND_NOW = 0;
  localparam int LAND_SWEEP = 1;
  localparam int LAND_MID_LINE = 2;
  localparam int LAND_PAIR_END = 3;
  localparam int LAND_MID_REVERSE = 4;
  localparam int LAND_RELEASE_LINE = 5;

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
  localparam int FIELDS = 13;

  // ------------------------------------------------------------------
  // Run settings

  string test_name;
  int    seed;
  int    fault_bank;
  int    fault_profile;
  int    fault_profile_address;
  int    fault_profile_bit;
  int    fault_profile_value;
  int    timeout_us;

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

  // Control words as written and as the core holds them
  logic [15:0] control_word [4];
  logic [15:0] core_control [4];
  logic [15:0] pending_control [4];
  bit          pending_valid;
  realtime     pending_time;

  function automatic bit core_out_en();
    return core_control[0][0];
  endfunction

  function automatic bit core_loop_en();
    return core_control[0][1];
  endfunction

  function automatic int core_min_peak();
    return int'(core_control[0][15:8]);
  endfunction

  // ------------------------------------------------------------------
  // Lines sent by the host

  logic [23:0] sent_lines [HISTORY][LINE_PIXELS];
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

  function automatic logic [23:0] pixel_value(int pattern, int line_id, int x);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    bit         high;
    int         ramp;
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
  int      timed_line_forced;
  int      timed_line_id;

  task automatic send_timed_line();
    int          line_id;
    realtime     video_period;
    video_event_t start_event;
    video_event_t end_event;
    video_period = 2.0 * host.half_period();
    line_id = next_line_id;
    next_line_id++;
    timed_line_id = line_id;
    for (int x = 0; x < LINE_PIXELS; x++)
      sent_lines[line_id % HISTORY][x] = pixel_value(video_pattern, line_id, x);
    while ($realtime + 1.5 * video_period < timed_line_time)
      host.launch(24'h0, 0, 0, 0);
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
    lines_sent++;
  endtask

  task automatic video_stream();
    forever begin
      int      extra;
      int      line_id;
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
      for (int x = 0; x < LINE_PIXELS; x++)
        sent_lines[line_id % HISTORY][x] = pixel_value(video_pattern, line_id, x);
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
    read_fields[F_CORR_PHASE] = int'(read_words[7]);
    read_fields[F_CORR_NL] = int'(read_words[8]);
    read_fields[F_RESIDUAL] = int'(read_words[9]);
  endfunction

  // Last status read, for the tests' own checks
  int   last_status [FIELDS];
  bit   last_status_valid;
  event status_read_done;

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

    if (core_running && (previous[1] != core_control[1] || previous[2] != core_control[2] ||
                         previous[3] != core_control[3]))
      position.set_controls(core_control[1], core_control[3], core_control[2]);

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
    position.set_controls(core_control[1], core_control[3], core_control[2]);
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

  function automatic void feed_correlator(logic [23:0] rgb, held_sample_t held);
    correlator.add_sample(rgb, held.forward, held.first, held.last, held.lock);
  endfunction

  function automatic void finish_window(position_step_t s);
    if (s.smp.last && !s.smp.forward) begin
      pair_result_t result;
      plant_profile_fault();
      result = correlator.finish_pair(s.smp.grid_lag, s.smp.grid_valid, s.smp.pair_lock_fell,
                                      core_loop_en(), core_min_peak(), s.loop_gains);
      position.set_loop_outputs(result.corr_phase, result.corr_nl);
      pairs_finished++;
      if (result.measured)
        pairs_measured++;
      accepted_thirds_seen += int'(result.accepted[0]) + int'(result.accepted[1]) + int'(result.accepted[2]);
      pair_finished(result, s.smp.grid_lag);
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
        tick > 2 && !las_now)
      fail($sformatf("las_valid %0b las_data %06h while the core is in reset", las_valid, las_data));

    if (reset_acted && !core_running && !las_before && las_now) begin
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
      end
      if (step_now.pair_start)
        pair_number++;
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

  // rst_n at the laser pins. Its synchronizer asserts at once, so the first clk_core edge
  // after rst_n falls already holds las_clk low and clears the data. On release las_clk
  // first rises on the third edge (two in the synchronizer), or on the first in test mode,
  // where rst_n reaches every flop directly.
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
    if (rst_fall_check && last_posedge > rst_fall_time) begin
      rst_fall_check = 0;
      if (las_clk !== 1'b0 || las_valid !== 1'b0 || judged(las_data) !== 24'h0)
        fail($sformatf("first clk_core edge after rst_n fell left las_clk %0b las_valid %0b las_data %06h",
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
  } pair_record_t;

  pair_record_t pair_log [$];
  event         pair_done;

  function automatic void pair_finished(pair_result_t result, int grid);
    pair_record_t record;
    record.result = result;
    record.grid_lag = grid;
    record.cycle = step_now.cycle;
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

  task automatic probe_sweep_edge(input realtime offset_ns);
    realtime starts [4];
    realtime first_launch;
    int      count;
    int      probes_before;
    probes_before = edge_offsets.size();
    timed_line_requested = 1;
    wait (timed_line_waiting);
    count = predicted_sweep_starts(starts);
    for (int n = 0; n < count; n++) begin
      first_launch = starts[n] + offset_ns - VIDEO_NOMINAL_NS - (LINE_PIXELS - 1) * 2.0 * host.half_period();
      if (first_launch > $realtime + 2.0 * VIDEO_PERIOD_NS)
        break;
    end
    timed_line_forced = LINE_JUDGED;
    timed_line_time = video_edge_after(first_launch - host.half_period());
    wait (timed_line_time == 0);
    wait_sweeps(1);
    while (doubt_active)
      @(negedge clk_core);
    if (edge_offsets.size() == probes_before)
      note($sformatf("the line aimed %0.1f ns from a sweep start gave no doubtful sweep start", offset_ns));
  endtask

  task automatic sweep_edge_lines();
    real shown_last;
    real later_first;
    int  jitter;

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
      jitter = $urandom_range(0, 100);
      probe_sweep_edge((shown_last + later_first) / 2.0 * period_ns + (jitter - 50) / 10.0);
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

    // A narrower scan, taken at the next sweep start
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

    // The largest gains saturate the nonlinearity filter on its first residual. Its
    // correction then pulls the directions apart, so no third is accepted after that
    // and the filters hold at their limits.
    control_word[2] = 16'hFFFF;
    configure(1, 1);
    wait_pairs(3);
    poll_status(2);
    if (correlator.nl_filter.out != 32767 && correlator.nl_filter.out != -32768)
      fail($sformatf("the nonlinearity filter did not saturate (%0d)", correlator.nl_filter.out));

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

  // A write landed after a pair's reverse window takes effect at the next pair start, one
  // landed early in a forward sweep at the reverse sweep start that follows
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

  task automatic wait_step_pairs(input int count);
    if (pairs_finished - step_pair_base < count)
      wait_pairs(count - (pairs_finished - step_pair_base));
  endtask

  // Outside the capture range no third is accepted from the first pair at the new value, and
  // the correction and residual hold, as the host reads them
  task automatic capture_outside(input int step);
    int corr_held;
    int residual_held;

    // Read during pair 2, with the correction of the last pair before the step applied
    phase_offset_step(step);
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

  // Inside the range at LOOP_GAINS_FAST, RESIDUAL must be within a quarter point from the
  // 20th pair on
  task automatic capture_inside(input int step);
    phase_offset_step(step);
    wait_step_pairs(CAPTURE_SETTLE_PAIRS);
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
    poll_status();
    wait_pairs(2);
    read_status();
    note_pairing();

    // Just outside below, the host's recovery, just inside below, and beyond the uncertain
    // band above from the loop settled there
    capture_outside(CAPTURE_OUTSIDE_LOW);
    restore_pairing();
    capture_inside(CAPTURE_INSIDE_LOW);
    capture_outside(CAPTURE_OUTSIDE_HIGH);
    restore_pairing();

    // The same low step landed so that the pair in which it takes effect sees half of it. The
    // first whole pair at the new value accepts nothing, but the half step was accepted and
    // its correction, applied two pairs on, brings the peak back inside the window.
    phase_offset_step(CAPTURE_OUTSIDE_LOW, 0);
    wait_step_pairs(1);
    read_status();
    if (last_status[F_ACCEPTED] != 0)
      fail($sformatf("step %0d from a reverse sweep: accepted %03b in the first whole pair, expected 000",
                     CAPTURE_OUTSIDE_LOW, last_status[F_ACCEPTED]));
    for (int n = 0; n < 2; n++) begin
      wait_pairs(1);
      read_status();
      note($sformatf("step %0d from a reverse sweep, pair %0d: accepted %03b RESIDUAL %0d CORR_PHASE %0d", CAPTURE_OUTSIDE_LOW,
                     pairs_finished - step_pair_base, last_status[F_ACCEPTED], signed_word(last_status[F_RESIDUAL]),
                     signed_word(last_status[F_CORR_PHASE])));
    end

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
    for (int offset = -2560; offset <= 2560; offset += 512) begin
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
    // residual is added until the filter saturates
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
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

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
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      case (test_name)
        "lock": timeout_us = 3500;
        "resets": timeout_us = 3000;
        "mbist": timeout_us = 2000;
        "host_slow": timeout_us = 3000;
        "soft_resets": timeout_us = 3000;
        "loop": timeout_us = 5500;
        "lags": timeout_us = 3000;
        default: timeout_us = 1500;
      endcase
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
    $display("test %s, clk_core period %0.3f ns, seed %0d", test_name, period_ns, seed);

    fork
      video_stream();
      readback_checker();
      watchdog();
    join_none

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "soft_resets": run_soft_resets();
      "host_fast": run_host_rate(1);
      "host_slow": run_host_rate(0);
      "thirds": run_thirds();
      "lock": run_lock();
      "paired": run_paired();
      "mbist": run_mbist();
      "loop": run_loop();
      "lags": run_lags();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic watchdog();
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, timeout_us));
    finish_run();
  endtask

endmodule
