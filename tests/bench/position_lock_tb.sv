// Lock time of the position generator at both ends of the mirror band, from many starting phases

module position_lock_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int FREQUENCIES = 4;
  localparam int PHASES = 16;
  localparam int LANES = FREQUENCIES * PHASES;
  localparam int LOCK_BOUND_PERIODS = 23;
  localparam int TIMEOUT_PERIODS = 40;
  // The band's ends, and the same 0.1% further out for a clk_core that far off 120 MHz
  localparam real BAND_HZ [FREQUENCIES] = '{16700.0, 19200.0, 16683.3, 19219.2};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // 120 MHz exactly, which the picosecond grid cannot give
  always #(1.0e3 / 240.0) clk = ~clk;

  // Core reset release
  realtime core_start = 0.0;

  initial begin
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_start = $realtime;
  end

  // las_clk toggle flop, as laser_out drives las_phase
  logic las_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      las_phase <= 1'b0;
    end else begin
      las_phase <= ~las_phase;
    end
  end

  logic     locked [LANES];
  realtime  locked_time [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam real FREQUENCY_HZ = BAND_HZ[lane / PHASES];
    localparam real START_TURN = real'(lane % PHASES) / real'(PHASES) + 0.013;

    // Clean comparator, high on the right half of the swing and driven on the falling edge
    logic mir_zc = 1'b0;
    real  turn;

    always @(negedge clk) begin
      turn = START_TURN + FREQUENCY_HZ * $realtime * 1.0e-9;
      mir_zc <= turn - $floor(turn) < 0.5;
    end

    logic        strobe;
    logic [9:0]  idx;
    logic [7:0]  frac;
    logic        s_dir;
    logic        s_first;
    logic        s_last;
    logic        s_lock;
    logic        sweep_start;
    logic        pair_start;
    logic        sweep_dir;
    logic [15:0] grid_lag;
    logic        grid_valid;
    logic [27:0] corr_phase_applied;
    logic [15:0] corr_nl_applied;

    position_gen u_position_gen (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .mir_zc            (mir_zc),
      .mir_lock          (1'b1),
      .las_phase         (las_phase),
      .gain              (16'hE000),
      .phase_offset      (16'h0000),
      .corr_phase        (28'd0),
      .corr_nl           (16'd0),
      .strobe            (strobe),
      .idx               (idx),
      .frac              (frac),
      .s_dir             (s_dir),
      .s_first           (s_first),
      .s_last            (s_last),
      .s_lock            (s_lock),
      .sweep_start       (sweep_start),
      .pair_start        (pair_start),
      .sweep_dir         (sweep_dir),
      .locked            (locked[lane]),
      .grid_lag          (grid_lag),
      .grid_valid        (grid_valid),
      .corr_phase_applied(corr_phase_applied),
      .corr_nl_applied   (corr_nl_applied)
    );

    initial begin
      locked_time[lane] = -1.0;
      wait (rst_n);
      @(posedge locked[lane]);
      locked_time[lane] = $realtime;
    end
  end

  // Verdict
  int passed = 0;
  int failed = 0;

  initial begin
    real periods;
    real worst [FREQUENCIES];
    wait (rst_n);
    #(TIMEOUT_PERIODS * 1.0e9 / BAND_HZ[0]);
    foreach (worst[n]) worst[n] = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (locked_time[lane] < 0.0) begin
        failed++;
        $display("FAIL  %0.1f Hz, start turn %0.3f: no lock in %0d periods", BAND_HZ[lane / PHASES],
                 real'(lane % PHASES) / real'(PHASES) + 0.013, TIMEOUT_PERIODS);
        continue;
      end
      periods = (locked_time[lane] - core_start) * BAND_HZ[lane / PHASES] * 1.0e-9;
      if (periods > worst[lane / PHASES]) worst[lane / PHASES] = periods;
      if (periods > LOCK_BOUND_PERIODS) begin
        failed++;
        $display("FAIL  %0.1f Hz, start turn %0.3f: lock after %0.2f periods, over %0d", BAND_HZ[lane / PHASES],
                 real'(lane % PHASES) / real'(PHASES) + 0.013, periods, LOCK_BOUND_PERIODS);
      end else begin
        passed++;
      end
    end
    foreach (worst[n])
      $display("%0.1f Hz: latest lock %0.2f periods after the core reset", BAND_HZ[n], worst[n]);
    $display("position_lock: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("position_lock failed");
    end
    $finish;
  end

endmodule
