// Position generator: phase lock, lock flag, sweeps, windows and scan law per clk_core edge

class fortepiano_position_model;

  // Synchronizers and lock
  bit zc1;
  bit zc2;
  int low_cycles;
  bit lock1;
  bit lock2;
  logic [31:0] phase;
  logic [31:0] inc;
  longint half;
  bit locked;
  bit window_lock;
  int good_events;
  int bit31_rises;

  // Sample grid
  bit slot_next;
  longint cycle;

  // Ring values, the scan law's copies taken at pair start and the filter's copies of
  // LOOP_GAINS, MIN_PEAK and AMBIGUITY taken one edge after each sweep start
  logic [15:0] gain_request;
  logic [15:0] phase_offset_request;
  logic [15:0] loop_gains_request;
  logic [7:0]  min_peak_request;
  logic [2:0]  ambiguity_request;
  logic [15:0] gain;
  logic [15:0] phase_offset;
  logic [15:0] loop_gains;
  logic [7:0]  min_peak;
  logic [2:0]  ambiguity;
  bit sweep_started;

  // Corrections: filter output, held copy, applied copy
  logic [27:0] corr_phase_out;
  logic [15:0] corr_nl_out;
  logic [27:0] corr_phase_held;
  logic [15:0] corr_nl_held;
  logic [27:0] corr_phase_applied;
  logic [15:0] corr_nl_applied;

  // Window in progress
  bit in_window;
  int window_sample;
  int window_count;
  bit window_forward;
  longint window_offset;

  // Pair in progress
  bit pair_open;
  bit pair_has_forward;
  bit pair_has_reverse;
  bit pair_lock_fell;
  longint pair_f_forward;
  longint pair_f_reverse;
  bit window_closes_pair;

  // Samples between their slot and their strobe
  window_sample_t pending[$];
  longint pending_due[$];

  function new();
    gain_request = GAIN_RESET;
    phase_offset_request = PHASE_OFFSET_RESET;
    loop_gains_request = LOOP_GAINS_RESET;
    min_peak_request = 8'(MIN_PEAK_RESET);
    ambiguity_request = 3'(AMBIGUITY_RESET);
    reset();
  endfunction

  // Core reset. The ring values are kept because only rst_n clears them, while the copies
  // return to their own reset values until their first load point.
  function void reset();
    zc1 = 0;
    zc2 = 0;
    low_cycles = 0;
    lock1 = 0;
    lock2 = 0;
    phase = 0;
    inc = INC_RESET;
    half = longint'(INC_RESET) * WINDOW_SAMPLES;
    locked = 0;
    window_lock = 0;
    good_events = 0;
    bit31_rises = 0;
    slot_next = 1;
    cycle = 0;
    gain = GAIN_RESET;
    phase_offset = PHASE_OFFSET_RESET;
    loop_gains = 0;
    min_peak = 0;
    ambiguity = 0;
    sweep_started = 0;
    corr_phase_out = 0;
    corr_nl_out = 0;
    corr_phase_held = 0;
    corr_nl_held = 0;
    corr_phase_applied = 0;
    corr_nl_applied = 0;
    in_window = 0;
    window_sample = 0;
    window_count = 0;
    window_forward = 0;
    window_offset = 0;
    pair_open = 0;
    pair_has_forward = 0;
    pair_has_reverse = 0;
    pair_lock_fell = 0;
    pair_f_forward = 0;
    pair_f_reverse = 0;
    pending.delete();
    pending_due.delete();
  endfunction

  // Ring reset (rst_n) also returns the control values to their reset state
  function void reset_controls();
    gain_request = GAIN_RESET;
    phase_offset_request = PHASE_OFFSET_RESET;
    loop_gains_request = LOOP_GAINS_RESET;
    min_peak_request = 8'(MIN_PEAK_RESET);
    ambiguity_request = 3'(AMBIGUITY_RESET);
  endfunction

  function void set_controls(logic [15:0] new_gain, logic [15:0] new_phase_offset,
                             logic [15:0] new_loop_gains, logic [7:0] new_min_peak,
                             logic [2:0] new_ambiguity);
    gain_request = new_gain;
    phase_offset_request = new_phase_offset;
    loop_gains_request = new_loop_gains;
    min_peak_request = new_min_peak;
    ambiguity_request = new_ambiguity;
  endfunction

  function void set_loop_outputs(logic [27:0] corr_phase, logic [15:0] corr_nl);
    corr_phase_out = corr_phase;
    corr_nl_out = corr_nl;
  endfunction

  static function bit forward_of(logic [31:0] value);
    return value[31:30] == 2'd3 || value[31:30] == 2'd0;
  endfunction

  function position_step_t step(bit mir_zc, bit mir_lock);
    position_step_t r;
    bit slot;
    bit edge_event;
    longint err;
    longint magnitude;
    logic [31:0] phase_next;
    logic [31:0] inc_next;
    bit rise;
    bit fall;
    bit locked_next;
    int good_next;
    int rises_next;

    cycle++;
    slot = slot_next;

    // The filter's copies load on the edge after a turnaround
    if (sweep_started) begin
      loop_gains = loop_gains_request;
      min_peak = min_peak_request;
      ambiguity = ambiguity_request;
    end

    edge_event = zc2 && low_cycles >= ZC_LOW_MIN;
    err = longint'($signed(phase));
    magnitude = (err < 0) ? -err : err;

    // Phase accumulator and increment
    if (edge_event) begin
      phase_next = phase + inc - 32'(err >>> 1);
      inc_next = 32'(clamp(longint'(inc) - (err >>> 14), longint'(INC_MIN), longint'(INC_MAX)));
    end else begin
      phase_next = phase + inc;
      inc_next = inc;
    end

    // Lock flag
    // A missed edge or a low mir_lock also clears the count of good events, because the four
    // events must be consecutive and all seen with mir_lock high.
    rise = !phase[31] && phase_next[31];
    rises_next = edge_event ? 0 : (rise ? ((bit31_rises >= 2) ? 2 : bit31_rises + 1) : bit31_rises);
    fall = !lock2 || (edge_event && magnitude >= LOCK_ERR_LOST) || (rise && bit31_rises >= 1);

    good_next = good_events;
    if (edge_event)
      good_next = (magnitude < LOCK_ERR_GOOD && lock2) ? good_events + 1 : 0;
    if (!lock2 || (rise && bit31_rises >= 1))
      good_next = 0;
    if (good_next > LOCK_EVENTS)
      good_next = LOCK_EVENTS;

    locked_next = locked;
    if (locked && fall) begin
      locked_next = 0;
      good_next = 0;
    end else if (!locked && good_next >= LOCK_EVENTS) begin
      locked_next = 1;
    end

    if (locked && !locked_next)
      pair_lock_fell = 1;

    // Windows on sample slots, from the phase before this edge
    if (slot)
      sample_slot();

    // Strobe of a due sample
    r.strobe = 0;
    r.smp = '{default: 0};
    if (pending_due.size() > 0 && pending_due[0] == cycle) begin
      r.smp = pending.pop_front();
      void'(pending_due.pop_front());
      r.strobe = 1;
      if (r.smp.first)
        window_lock = locked;
      r.smp.lock = locked && window_lock;
      if (r.smp.grid_valid)
        r.smp.pair_lock_fell = pair_lock_fell;
    end

    // Sweep and pair starts
    r.sweep_start = forward_of(phase) != forward_of(phase_next);
    r.pair_start = r.sweep_start && forward_of(phase_next);
    sweep_started = r.sweep_start;
    if (r.pair_start) begin
      gain = gain_request;
      phase_offset = phase_offset_request;
      corr_phase_applied = corr_phase_held;
      corr_nl_applied = corr_nl_held;
      corr_phase_held = corr_phase_out;
      corr_nl_held = corr_nl_out;
      pair_open = 1;
      pair_has_forward = 0;
      pair_has_reverse = 0;
      pair_lock_fell = 0;
    end

    // Registers
    half = longint'(inc) * WINDOW_SAMPLES;
    phase = phase_next;
    inc = inc_next;
    locked = locked_next;
    good_events = good_next;
    bit31_rises = rises_next;
    low_cycles = zc2 ? 0 : ((low_cycles >= ZC_LOW_MIN) ? ZC_LOW_MIN : low_cycles + 1);
    zc2 = zc1;
    zc1 = mir_zc;
    lock2 = lock1;
    lock1 = mir_lock;
    slot_next = !slot;

    r.cycle = cycle;
    r.slot = slot;
    r.edge_event = edge_event;
    r.locked = locked;
    r.sweep_dir = forward_of(phase);
    r.phase = phase;
    r.inc = inc;
    r.loop_gains = loop_gains;
    r.min_peak = min_peak;
    r.ambiguity = ambiguity;
    r.corr_phase_applied = corr_phase_applied;
    r.corr_nl_applied = corr_nl_applied;
    return r;
  endfunction

  // One sample slot: open a window or continue it, and queue the sample for its strobe
  function void sample_slot();
    bit forward;
    longint rel;
    window_sample_t smp;
    scan_t scan;

    forward = forward_of(phase);
    rel = longint'($signed(phase - (forward ? 32'h0 : 32'h8000_0000)));

    if (!in_window && rel >= -half && rel < 0) begin
      in_window = 1;
      window_sample = 0;
      window_count++;
      window_forward = forward;
      window_offset = rel + half;
      window_closes_pair = 0;
      if (forward && pair_open && !pair_has_forward) begin
        pair_has_forward = 1;
        pair_f_forward = window_offset;
      end else if (!forward && pair_has_forward && !pair_has_reverse) begin
        pair_has_reverse = 1;
        pair_f_reverse = window_offset;
        window_closes_pair = 1;
      end
    end
    if (!in_window)
      return;

    smp.window = window_count;
    smp.sample = window_sample;
    smp.forward = window_forward;
    smp.first = window_sample == 0;
    smp.last = window_sample == WINDOW_SAMPLES - 1;
    smp.lock = 0;
    smp.theta = scan_theta(phase, corr_phase_applied, phase_offset);
    smp.gain = gain;
    smp.phase_offset = phase_offset;
    smp.corr_nl = corr_nl_applied;
    scan = scan_law(smp.theta, gain, corr_nl_applied, window_forward);
    smp.idx = scan.idx;
    smp.frac = scan.frac;
    smp.start_offset = window_offset;
    smp.pair_lock_fell = 0;
    smp.grid_valid = smp.last && window_closes_pair;
    smp.grid_lag = smp.grid_valid ? grid_lag(longint'(inc), pair_f_forward, pair_f_reverse) : 0;

    pending.push_back(smp);
    pending_due.push_back(cycle + 2 * STROBE_DELAY_SLOTS);

    window_sample++;
    if (window_sample == WINDOW_SAMPLES) begin
      in_window = 0;
      if (window_closes_pair)
        pair_open = 0;
    end
  endfunction

endclass
