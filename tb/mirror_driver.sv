// Mirror comparator and amplitude lock, driven on the falling edge of clk_core

module mirror_driver (
  input  logic clk_core,
  output logic mir_zc,
  output logic mir_lock
);

  // Settings
  real  frequency_hz = 18000.0;
  real  period_ns = 8.333;

  // Bounce after each crossing: level changes on distinct clk_core cycles, the last one at
  // most bounce_cycles after the crossing, so every level lasts at least one cycle
  bit   bounce_on = 0;
  int   bounce_cycles = 240;
  int   bounce_pairs_max = 6;

  real  turn;
  real  restart_turn;
  bit   restart;
  bit   parked;
  bit   held;
  bit   release_pending;

  // Level without bounce, and the cycles after the last crossing at which the pin toggles
  logic clean_level;
  int   since_crossing;
  int   toggle_at [$];
  bit   inverted;

  // Real crossings, for the bench's checks
  realtime last_rise_time;
  realtime last_fall_time;
  int      rises;
  int      bounced_crossings;
  int      bounce_toggles;

  // Levels seen by the design at the last rising edge
  logic zc_at_edge;
  logic lock_at_edge;

  initial begin
    turn = 0.25;
    restart_turn = 0.0;
    restart = 0;
    parked = 1;
    held = 0;
    release_pending = 0;
    clean_level = 0;
    since_crossing = 0;
    inverted = 0;
    last_rise_time = -1.0e18;
    last_fall_time = -1.0e18;
    rises = 0;
    bounced_crossings = 0;
    bounce_toggles = 0;
    mir_zc = 0;
    mir_lock = 1;
    zc_at_edge = 0;
    lock_at_edge = 1;
  end

  function automatic bit taken(input int offset);
    foreach (toggle_at[n])
      if (toggle_at[n] == offset)
        return 1;
    return 0;
  endfunction

  // Offsets 1 to bounce_cycles, sorted, an even number of them so the pin ends at the new level.
  // One crossing in four bounces right up to the bound, one in four toggles on every cycle.
  function automatic void plan_bounce();
    int count;
    int offset;
    int style;
    toggle_at.delete();
    inverted = 0;
    since_crossing = 0;
    if (!bounce_on)
      return;
    count = 2 * $urandom_range(1, bounce_pairs_max);
    style = $urandom_range(0, 3);
    if (style == 0) begin
      for (int n = 1; n <= count; n++)
        toggle_at.push_back(n);
    end else begin
      while (toggle_at.size() < count) begin
        offset = $urandom_range(1, bounce_cycles);
        if (style == 1 && toggle_at.size() == 0)
          offset = bounce_cycles;
        if (!taken(offset))
          toggle_at.push_back(offset);
      end
      toggle_at.sort();
    end
    bounced_crossings++;
    bounce_toggles += count;
  endfunction

  // A turn of 0 is the centre of the forward sweep, where mir_zc rises
  always @(negedge clk_core) begin
    logic level;
    if (restart)
      turn = restart_turn;
    else
      turn = turn + frequency_hz * period_ns * 1.0e-9;
    restart = 0;
    if (turn >= 1.0)
      turn = turn - 1.0;
    // A held level is let go only where the running level matches it, so the
    // release itself makes no edge
    if (release_pending && (turn < 0.5) == mir_zc) begin
      held = 0;
      release_pending = 0;
      clean_level = mir_zc;
    end
    if (held) begin
      clean_level = mir_zc;
      toggle_at.delete();
      inverted = 0;
    end
    if (parked) begin
      level = 0;
    end else if (held) begin
      level = clean_level;
    end else begin
      level = (turn < 0.5);
    end

    if (level != clean_level) begin
      clean_level = level;
      if (level)
        last_rise_time = $realtime;
      else
        last_fall_time = $realtime;
      if (level)
        rises++;
      plan_bounce();
    end else begin
      since_crossing++;
      while (toggle_at.size() > 0 && toggle_at[0] <= since_crossing) begin
        void'(toggle_at.pop_front());
        inverted = ~inverted;
      end
    end
    if (parked) begin
      toggle_at.delete();
      inverted = 0;
    end
    mir_zc <= clean_level ^ inverted;
  end

  always @(posedge clk_core) begin
    zc_at_edge = mir_zc;
    lock_at_edge = mir_lock;
  end

  // Hold mir_zc low, for example while the core is in reset
  function automatic void park();
    parked = 1;
  endfunction

  // Run from the given turn at the next falling edge; 0 gives a rise there
  function automatic void start(input real initial_turn);
    restart_turn = initial_turn;
    restart = 1;
    parked = 0;
    held = 0;
    release_pending = 0;
  endfunction

  function automatic void hold(input bit on);
    if (on)
      held = 1;
    else
      release_pending = held;
  endfunction

  function automatic void set_bounce(input bit on);
    bounce_on = on;
  endfunction

  task automatic set_lock(input bit level);
    @(negedge clk_core);
    mir_lock <= level;
  endtask

  function automatic void set_frequency(input real hz);
    frequency_hz = hz;
  endfunction

endmodule
