// Position generator
//
// A 32-bit phase accumulator is locked to the rising edges of mir_zc that
// follow a long low run, so that a bouncing comparator adds no edge, and it sets
// the sweep direction, the sweep and pair starts and the 1,320-sample active
// windows. Every sample slot feeds its phase into the six-cycle scan law, so
// the strobe register loaded at a sample slot holds the sample that the
// window logic took three slots (six cycles) earlier, computed from the
// phase, the window state and the four parameter copies as they were before
// that slot's edge. A sequential divider turns the start offsets of each
// pair's two windows into grid_lag.
module position_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mir_zc,
  input  logic        mir_lock,
  input  logic        las_phase,
  input  logic [15:0] gain,
  input  logic [15:0] phase_offset,
  input  logic [27:0] corr_phase,
  input  logic [15:0] corr_nl,
  output logic        strobe,
  output logic [9:0]  idx,
  output logic [7:0]  frac,
  output logic        s_dir,
  output logic        s_first,
  output logic        s_last,
  output logic        s_lock,
  output logic        sweep_start,
  output logic        pair_start,
  output logic        sweep_dir,
  output logic        locked,
  output logic [15:0] grid_lag,
  output logic        grid_valid,
  output logic [27:0] corr_phase_applied,
  output logic [15:0] corr_nl_applied,
  output logic [15:0] offset_applied,
  output logic [19:0] inc_now
);

  localparam logic [19:0] INC_RESET = 20'h9D495;
  localparam logic signed [21:0] INC_MIN = 22'sh091C00;
  localparam logic signed [21:0] INC_MAX = 22'sh0A8000;
  localparam logic [29:0] WINDOW_SAMPLES = 30'd1320;
  localparam logic [29:0] HALF_RESET = {10'd0, INC_RESET} * WINDOW_SAMPLES;
  localparam logic [10:0] WINDOW_REST = 11'd1319;
  localparam logic [15:0] GAIN_RESET = 16'hE000;
  localparam logic [10:0] ZC_LOW_MIN = 11'd1024;

  // Mirror inputs
  logic        zc2;
  logic [10:0] low_cycles;
  logic        lock_sync;
  logic        edge_event;

  sync_2ff u_sync_zc (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (mir_zc),
    .q    (zc2)
  );

  sync_2ff u_sync_lock (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (mir_lock),
    .q    (lock_sync)
  );

  // Edge qualification
  //
  // A rise of zc2 counts only after ZC_LOW_MIN cycles of zc2 low, which is
  // four times the comparator's bounce and a third of the shortest half
  // period. The run clears on every high cycle, so a full run also means
  // that zc2 was low in the cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_cycles <= 11'd0;
    end else if (zc2) begin
      low_cycles <= 11'd0;
    end else if (low_cycles != ZC_LOW_MIN) begin
      low_cycles <= low_cycles + 11'd1;
    end
  end

  assign edge_event = zc2 && low_cycles == ZC_LOW_MIN;

  // Phase and increment
  logic [31:0] phase;
  logic [19:0] inc;
  logic [31:0] phase_correction;
  logic [31:0] phase_next;
  logic signed [21:0] inc_wide;
  logic signed [21:0] inc_correction;
  logic signed [21:0] inc_trial;
  logic [19:0] inc_next;

  always_comb begin
    if (edge_event) begin
      phase_correction = {phase[31], phase[31:1]};
    end else begin
      phase_correction = 32'd0;
    end
    phase_next = phase + {12'd0, inc} - phase_correction;
    inc_wide = {2'b00, inc};
    inc_correction = {{4{phase[31]}}, phase[31:14]};
    inc_trial = inc_wide - inc_correction;
    if (inc_trial < INC_MIN) begin
      inc_next = INC_MIN[19:0];
    end else if (inc_trial > INC_MAX) begin
      inc_next = INC_MAX[19:0];
    end else begin
      inc_next = inc_trial[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
      inc <= INC_RESET;
    end else begin
      phase <= phase_next;
      if (edge_event) begin
        inc <= inc_next;
      end
    end
  end

  // Lock flag
  logic       error_small;
  logic       error_large;
  logic [1:0] rises;
  logic [1:0] rises_next;
  logic [1:0] good_events;
  logic       lock_fall;

  always_comb begin
    error_small = phase[31:22] == 10'h000 || (phase[31:22] == 10'h3FF && phase[21:0] != 22'd0);
    error_large = !(phase[31:24] == 8'h00 || (phase[31:24] == 8'hFF && phase[23:0] != 24'd0));
    if (edge_event) begin
      rises_next = 2'd0;
    end else if (!phase[31] && phase_next[31] && rises != 2'd2) begin
      rises_next = rises + 2'd1;
    end else begin
      rises_next = rises;
    end
    lock_fall = !lock_sync || (edge_event && error_large) || rises_next == 2'd2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rises <= 2'd0;
      good_events <= 2'd0;
      locked <= 1'b0;
    end else begin
      rises <= rises_next;
      if (lock_fall) begin
        good_events <= 2'd0;
        locked <= 1'b0;
      end else if (edge_event && !error_small) begin
        good_events <= 2'd0;
      end else if (edge_event && good_events == 2'd3) begin
        locked <= 1'b1;
      end else if (edge_event) begin
        good_events <= good_events + 2'd1;
      end
    end
  end

  // Sweep direction, sweep and pair starts
  //
  // They are registered with the phase, so sweep_start is high in the first
  // cycle of the new sweep. The copies below load at the edge that sets
  // pair_start, so both sweeps of a pair use the same GAIN and PHASE_OFFSET.
  logic phase_forward;
  logic next_forward;
  logic turnaround;
  logic pair_turnaround;

  always_comb begin
    phase_forward = phase[31] ~^ phase[30];
    next_forward = phase_next[31] ~^ phase_next[30];
    turnaround = phase_forward ^ next_forward;
    pair_turnaround = turnaround && next_forward;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_dir <= 1'b1;
      sweep_start <= 1'b0;
      pair_start <= 1'b0;
    end else begin
      sweep_dir <= next_forward;
      sweep_start <= turnaround;
      pair_start <= pair_turnaround;
    end
  end

  // Parameter copies
  logic [15:0] gain_copy;
  logic [15:0] offset_copy;
  logic [27:0] corr_phase_held;
  logic [15:0] corr_nl_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_copy <= GAIN_RESET;
      offset_copy <= 16'd0;
    end else if (pair_turnaround) begin
      gain_copy <= gain;
      offset_copy <= phase_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_phase_held <= 28'd0;
      corr_nl_held <= 16'd0;
      corr_phase_applied <= 28'd0;
      corr_nl_applied <= 16'd0;
    end else if (pair_turnaround) begin
      corr_phase_held <= corr_phase;
      corr_nl_held <= corr_nl;
      corr_phase_applied <= corr_phase_held;
      corr_nl_applied <= corr_nl_held;
    end
  end

  assign offset_applied = offset_copy;
  assign inc_now = inc;

  // Slot ahead
  //
  // las_phase of the previous cycle says whether the coming edge is a sample
  // slot, because las_clk toggles on every edge. The phase gates and the
  // multiplier turn use this flop to keep the long las_phase net off their
  // paths. It equals slot in every cycle after a reset, since both resets
  // release together.
  logic coming_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coming_slot <= 1'b1;
    end else begin
      coming_slot <= las_phase;
    end
  end

  // Phase clocks of the scan law and the strobe register
  logic slot_enable;
  logic between_slots_enable;
  logic slot_clk;
  logic between_slots_clk;

  assign slot_enable = coming_slot;
  assign between_slots_enable = ~coming_slot;

  clock_gate u_gate_slot (
    .clk    (clk),
    .en     (slot_enable),
    .scan_en(scan_en),
    .gclk   (slot_clk)
  );

  clock_gate u_gate_between_slots (
    .clk    (clk),
    .en     (between_slots_enable),
    .scan_en(scan_en),
    .gclk   (between_slots_clk)
  );

  // Active window
  //
  // rel = signed(phase - centre) is phase[30:0] read as 31-bit two's
  // complement in both directions, so the window opens where phase[30] is set
  // and rel + half is not negative. A start offset f is normally below 2*inc.
  // A larger one, after a phase jump, is held as 2^22 - 1, which still
  // exceeds 4*inc, so grid_lag takes its limit of -64 exactly as it would
  // from the full value.
  logic        slot;
  logic [29:0] half;
  logic [30:0] window_offset;
  logic [10:0] window_left;
  logic        window_forward;
  logic        window_active;
  logic        window_open;
  logic        window_sample;
  logic        window_end;
  logic        sample_forward;
  logic [21:0] start_offset;

  always_comb begin
    slot = !las_phase;
    window_offset = phase[30:0] + {1'b0, half};
    window_active = window_left != 11'd0;
    window_open = slot && !window_active && phase[30] && !window_offset[30];
    window_sample = window_open || (slot && window_active);
    window_end = slot && window_left == 11'd1;
    if (window_open) begin
      sample_forward = phase_forward;
    end else begin
      sample_forward = window_forward;
    end
    if (window_offset[29:22] != 8'd0) begin
      start_offset = 22'h3FFFFF;
    end else begin
      start_offset = window_offset[21:0];
    end
  end

  // Window half width
  //
  // half follows inc one edge later, and inc changes only in reset and on
  // edge events, so half loads only on the edge after one. inc_loaded is set
  // in reset to keep the gate open there: a simulation whose reset is low from
  // time 0 sees no reset edge, and half then takes its reset value on the
  // clock edges in reset.
  logic inc_loaded;
  logic half_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_loaded <= 1'b1;
    end else begin
      inc_loaded <= edge_event;
    end
  end

  clock_gate u_gate_half (
    .clk    (clk),
    .en     (inc_loaded),
    .scan_en(scan_en),
    .gclk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= HALF_RESET;
    end else if (inc_loaded) begin
      half <= {10'd0, inc} * WINDOW_SAMPLES;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_left <= 11'd0;
      window_forward <= 1'b0;
    end else begin
      if (window_open) begin
        window_left <= WINDOW_REST;
        window_forward <= phase_forward;
      end else if (slot && window_active) begin
        window_left <= window_left - 11'd1;
      end
    end
  end

  // Pair progress
  //
  // The first forward window that opens after a pair start and the first
  // reverse window after it give the pair's start offsets, and the end of
  // that reverse window starts the divider. Window events at an edge belong
  // to the phase before it, so a pair start at the same edge acts after them.
  logic pair_open;
  logic pair_forward;
  logic pair_reverse;
  logic window_closes_pair;
  logic forward_taken;
  logic reverse_taken;
  logic grid_start;
  logic [21:0] forward_offset;
  logic [21:0] reverse_offset;

  always_comb begin
    forward_taken = window_open && phase_forward && pair_open && !pair_forward;
    reverse_taken = window_open && !phase_forward && pair_forward && !pair_reverse;
    grid_start = window_end && window_closes_pair;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_open <= 1'b0;
      pair_forward <= 1'b0;
      pair_reverse <= 1'b0;
      window_closes_pair <= 1'b0;
      forward_offset <= 22'd0;
      reverse_offset <= 22'd0;
    end else begin
      if (window_open) begin
        window_closes_pair <= reverse_taken;
      end
      if (pair_turnaround) begin
        pair_open <= 1'b1;
        pair_forward <= 1'b0;
        pair_reverse <= 1'b0;
      end else begin
        if (grid_start) begin
          pair_open <= 1'b0;
        end
        if (forward_taken) begin
          pair_forward <= 1'b1;
        end
        if (reverse_taken) begin
          pair_reverse <= 1'b1;
        end
      end
      if (forward_taken) begin
        forward_offset <= start_offset;
      end
      if (reverse_taken) begin
        reverse_offset <= start_offset;
      end
    end
  end

  // Grid offset
  grid_divider u_grid_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (grid_start),
    .inc           (inc),
    .forward_offset(forward_offset),
    .reverse_offset(reverse_offset),
    .lag           (grid_lag),
    .valid         (grid_valid)
  );

  // Scan law
  logic        law_valid;
  logic        law_first;
  logic        law_last;
  logic        law_forward;
  logic [17:0] law_position;

  scan_law u_scan_law (
    .clk              (clk),
    .rst_n            (rst_n),
    .phase            (phase),
    .corr_phase       (corr_phase_applied),
    .phase_offset     (offset_copy),
    .gain             (gain_copy),
    .corr_nl          (corr_nl_applied),
    .slot_clk         (slot_clk),
    .between_slots_clk(between_slots_clk),
    .coming_slot      (coming_slot),
    .in_valid         (window_sample),
    .in_first         (window_open),
    .in_last          (window_end),
    .in_forward       (sample_forward),
    .out_valid        (law_valid),
    .out_first        (law_first),
    .out_last         (law_last),
    .out_forward      (law_forward),
    .position         (law_position)
  );

  // Position strobe register
  //
  // It loads on sample slots only and holds zeros outside a window. strobe
  // itself is a one-cycle pulse in the cycle after the slot. A sample's lock
  // bit needs the lock flag at its own strobe and at its window's first one.
  // The fields behind the slot gate test coming_slot, the gate's enable, in
  // place of slot.
  logic window_lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= slot && law_valid;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      idx <= 10'd0;
      frac <= 8'd0;
      s_dir <= 1'b0;
      s_first <= 1'b0;
      s_last <= 1'b0;
      s_lock <= 1'b0;
      window_lock <= 1'b0;
    end else begin
      if (coming_slot && law_valid && law_first) begin
        window_lock <= locked;
      end
      if (coming_slot) begin
        s_dir <= law_valid && law_forward;
        s_first <= law_valid && law_first;
        s_last <= law_valid && law_last;
        s_lock <= law_valid && locked && (law_first || window_lock);
        if (law_valid) begin
          idx <= law_position[17:8];
          frac <= law_position[7:0];
        end else begin
          idx <= 10'd0;
          frac <= 8'd0;
        end
      end
    end
  end

  // Checks
  logic in_reset;

  assign in_reset = ~rst_n;

  a_slot_phase: assert property (@(posedge clk) disable iff (in_reset) slot_enable |-> slot);
  a_between_slots_phase: assert property (@(posedge clk) disable iff (in_reset) between_slots_enable |-> !slot);
  a_half_current: assert property (@(posedge clk) disable iff (in_reset) !inc_loaded |-> half == {10'd0, inc} * WINDOW_SAMPLES);

endmodule
