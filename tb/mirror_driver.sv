// Mirror comparator and amplitude lock, driven on the falling edge of clk_core

module mirror_driver (
  input  logic clk_core,
  output logic mir_zc,
  output logic mir_lock
);

  // Settings
  real  frequency_hz = 18000.0;
  real  period_ns = 8.333;

  real  turn;
  real  restart_turn;
  bit   restart;
  bit   parked;
  bit   held;
  bit   release_pending;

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
    mir_zc = 0;
    mir_lock = 1;
    zc_at_edge = 0;
    lock_at_edge = 1;
  end

  // A turn of 0 is the centre of the forward sweep, where mir_zc rises
  always @(negedge clk_core) begin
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
    end
    if (parked)
      mir_zc <= 0;
    else if (!held)
      mir_zc <= (turn < 0.5);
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

  task automatic set_lock(input bit level);
    @(negedge clk_core);
    mir_lock <= level;
  endtask

  function automatic void set_frequency(input real hz);
    frequency_hz = hz;
  endfunction

endmodule
