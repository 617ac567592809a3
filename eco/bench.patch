--- a/tb/fortepiano_tb.sv
+++ b/tb/fortepiano_tb.sv
@@ -159,6 +159,7 @@
   // Run settings
 
   string test_name;
+  string then_name;
   int    seed;
   int    fault_bank;
   int    fault_profile;
@@ -246,6 +247,11 @@
   int             sweeps_seen;
   longint         locked_since_tick;
 
+  // Edges on which the model's phase last entered each sweep, and each pair's start
+  realtime        pair_start_edge;
+  realtime        reverse_start_edge;
+  realtime        pair_start_times [int];
+
   // Control words as written and as the core holds them
   logic [15:0] control_word [4];
   logic [15:0] core_control [4];
@@ -253,6 +259,15 @@
   bit          pending_valid;
   realtime     pending_time;
 
+  // Control loads for the position model, on the third clk_core edge after each ring_load
+  typedef struct {
+    realtime     edge_time;
+    logic [15:0] words [4];
+  } control_load_t;
+
+  control_load_t control_loads [$];
+  logic [15:0]   model_control [4];
+
   function automatic bit core_out_en();
     return core_control[0][0];
   endfunction
@@ -1088,6 +1103,86 @@
     ring_busy = 0;
   endtask
 
+  // Frames placed on a clk_core edge
+
+  localparam int BOUNDARY_PAIR = 0;
+  localparam int BOUNDARY_REVERSE = 1;
+
+  // Next edge on which the phase enters a forward (pair start) or a reverse sweep. The model's
+  // phase and increment give it exactly, unless an edge event comes first.
+  function automatic realtime boundary_next(int boundary);
+    longint distance;
+    distance = ((boundary == BOUNDARY_PAIR ? 64'hC000_0000 : 64'h4000_0000) - longint'(step_now.phase)) &
+               64'hFFFF_FFFF;
+    if (distance == 0)
+      distance = 64'h1_0000_0000;
+    return last_posedge + real'((distance + longint'(step_now.inc) - 1) / longint'(step_now.inc)) * period_ns;
+  endfunction
+
+  // The last such edge seen or the next one, whichever lies nearer the estimate
+  function automatic realtime boundary_near(int boundary, realtime estimate);
+    realtime seen;
+    realtime next;
+    seen = (boundary == BOUNDARY_PAIR) ? pair_start_edge : reverse_start_edge;
+    next = boundary_next(boundary);
+    if (estimate - seen < next - estimate)
+      return seen;
+    return next;
+  endfunction
+
+  // A frame whose control load falls the given number of clk_core edges after a sweep
+  // boundary. It starts where it would load half a ring period to two periods early, and four
+  // periods before its ring_load one half period of ring_clk is stretched by the rest. The
+  // boundary estimated at the start can be a few cycles off when an edge event comes first,
+  // but by the stretch it is either past or predicted exactly. The ring_load edge lies half a
+  // clk_core period from the core edges either side, so no simulator can take it one edge late.
+  realtime placed_control_edge;
+
+  task automatic ring_frame_placed(input int boundary, input int cycles);
+    realtime estimate;
+    realtime natural_load;
+    wait (!ring_busy);
+    ring_busy = 1;
+    forever begin
+      @(negedge ring_clk);
+      natural_load = ring.load_time_from_here();
+      if (!core_running)
+        continue;
+      estimate = boundary_next(boundary);
+      if (natural_load <= estimate + (cycles - 2.5) * period_ns - 0.5 * ring.period_ns &&
+          natural_load > estimate + (cycles - 2.5) * period_ns - 2.0 * ring.period_ns)
+        break;
+    end
+    planned_load_time = natural_load;
+    placed_control_edge = 0;
+    frame_control = control_image();
+    fork
+      begin
+        realtime stretch;
+        @(ring.frame_tail);
+        placed_control_edge = boundary_near(boundary, estimate) + cycles * period_ns;
+        stretch = placed_control_edge - 2.5 * period_ns - natural_load;
+        if (stretch < 0.0 || stretch > 3.0 * ring.period_ns) begin
+          fail($sformatf("no stretch of ring_clk places the control load on %0.3f ns (%0.1f ns)",
+                         placed_control_edge, stretch));
+          stretch = 0.0;
+        end
+        ring.stretch_ns = stretch;
+        planned_load_time = natural_load + stretch;
+        note($sformatf("control load placed %0d edges from the %s sweep start at %0.3f us", cycles,
+                       (boundary == BOUNDARY_PAIR) ? "forward" : "reverse",
+                       (placed_control_edge - cycles * period_ns) / 1000.0));
+      end
+    join_none
+    ring.shift_frame(frame_control);
+    ring_busy = 0;
+    if (loads.size() == 0 || core_edge_after(loads[loads.size() - 1].load_time) + 2.0 * period_ns >
+                             placed_control_edge + 1.0 ||
+        core_edge_after(loads[loads.size() - 1].load_time) + 2.0 * period_ns < placed_control_edge - 1.0)
+      fail($sformatf("the placed frame's control load is not on the clk_core edge at %0.3f ns",
+                     placed_control_edge));
+  endtask
+
   // Edges from the rise of rst_n until ones shifted in from the first edge reach ring_out.
   // The ring leaves reset after two edges of ring_clk, so the third is the first shift
   // and ring_out rises after edge 162.
@@ -1125,6 +1220,7 @@
       pending_control[3] = frame_control[15:0];
       pending_valid = 1;
       pending_time = $realtime + CONTROL_DELAY_CYCLES * period_ns;
+      control_loads.push_back('{core_edge_after($realtime) + 2.0 * period_ns, pending_control});
       snapshot_pending = 1;
       snapshot_time = $realtime + SNAPSHOT_DELAY_CYCLES * period_ns;
     end
@@ -1139,10 +1235,6 @@
     core_control = pending_control;
     pending_valid = 0;
 
-    if (core_running && (previous[1] != core_control[1] || previous[2] != core_control[2] ||
-                         previous[3] != core_control[3]))
-      position.set_controls(core_control[1], core_control[3], core_control[2]);
-
     // Soft resets, which test mode gates off
     if (test_mode) begin
       if (previous[0][3:2] != core_control[0][3:2])
@@ -1201,6 +1293,8 @@
     video_resets.push_back(span);
     control_word = '{16'h0100, GAIN_RESET, LOOP_GAINS_RESET, PHASE_OFFSET_RESET};
     core_control = control_word;
+    model_control = control_word;
+    control_loads.delete();
     pending_valid = 0;
     mbist_state = MBIST_IDLE;
     mbist_refused = 0;
@@ -1244,6 +1338,9 @@
     bit          alt_valid;
     logic [23:0] alt_data;
     int          alt_line_id;
+    int          pair;
+    logic [31:0] theta_base;
+    logic [15:0] corr_nl;
   } pad_sample_t;
 
   pad_sample_t pad_queue [$];
@@ -1282,7 +1379,7 @@
     position.reset();
     correlator.reset();
     store.reset();
-    position.set_controls(core_control[1], core_control[3], core_control[2]);
+    position.set_controls(model_control[1], model_control[3], model_control[2]);
     pad_queue.delete();
     sweep_now.blank = 1;
     sweep_now.repeat_line = 0;
@@ -1466,6 +1563,9 @@
     wanted.forward = s.smp.forward;
     wanted.first = s.smp.first;
     wanted.last = s.smp.last;
+    wanted.pair = pair_number;
+    wanted.theta_base = s.smp.theta - ({{16{s.smp.phase_offset[15]}}, s.smp.phase_offset} << 12);
+    wanted.corr_nl = s.smp.corr_nl;
     pad_queue.push_back(wanted);
 
     if (s.smp.first) begin
@@ -1545,6 +1645,133 @@
     return -1;
   endfunction
 
+  // GAIN and PHASE_OFFSET as the pins show them. Every valid sample is matched against the
+  // values of each write in the run, so that each window keeps the writes that explain all of
+  // its samples. Both windows of a pair must show exactly the write whose control load came
+  // last before the pair's start edge.
+  typedef struct {
+    logic [15:0] gain;
+    logic [15:0] phase_offset;
+    realtime     load_edge;
+  } parameter_write_t;
+
+  parameter_write_t parameter_writes [$];
+  bit      parameter_judge;
+  bit      window_seen_whole;
+  int      window_writes;
+  int      window_judged;
+  int      forward_writes;
+  int      forward_judged;
+  int      forward_pair;
+  bit      reverse_departed;
+  int      pairs_judged;
+  int      write_pairs [$];
+
+  localparam int JUDGED_SAMPLES_MIN = 200;
+
+  function automatic string write_list(int writes);
+    string text;
+    text = "";
+    foreach (parameter_writes[w])
+      if (writes[w])
+        text = {text, (text == "") ? "" : ", ", $sformatf("write %0d", w)};
+    return (text == "") ? "no write" : text;
+  endfunction
+
+  function automatic int write_in_use(int pair);
+    int chosen;
+    chosen = 0;
+    foreach (parameter_writes[w])
+      if (parameter_writes[w].load_edge < pair_start_times[pair] - 1.0)
+        chosen = w;
+    return chosen;
+  endfunction
+
+  function automatic void start_parameter_judge();
+    parameter_write_t initial_values;
+    initial_values.gain = control_word[1];
+    initial_values.phase_offset = control_word[3];
+    initial_values.load_edge = -1.0;
+    parameter_writes.delete();
+    parameter_writes.push_back(initial_values);
+    write_pairs.delete();
+    write_pairs.push_back(0);
+    window_seen_whole = 0;
+    window_writes = 0;
+    window_judged = 0;
+    forward_pair = -2;
+    pairs_judged = 0;
+    parameter_judge = 1;
+  endfunction
+
+  function automatic void add_parameter_write(realtime load_edge);
+    parameter_write_t write;
+    write.gain = control_word[1];
+    write.phase_offset = control_word[3];
+    write.load_edge = load_edge;
+    parameter_writes.push_back(write);
+    write_pairs.push_back(0);
+    note($sformatf("write %0d: GAIN %04h PHASE_OFFSET %04h, control load on the edge at %0.3f us",
+                   parameter_writes.size() - 1, write.gain, write.phase_offset, load_edge / 1000.0));
+  endfunction
+
+  function automatic void judge_sample(pad_sample_t wanted);
+    if (wanted.first) begin
+      window_seen_whole = 1;
+      window_writes = (1 << parameter_writes.size()) - 1;
+      window_judged = 0;
+      reverse_departed = 0;
+    end
+    if (wanted.valid && !wanted.doubtful && wanted.line_id >= 0 && las_valid === 1'b1) begin
+      foreach (parameter_writes[w])
+        if (window_writes[w]) begin
+          scan_t       scan;
+          logic [31:0] theta;
+          theta = wanted.theta_base + ({{16{parameter_writes[w].phase_offset[15]}}, parameter_writes[w].phase_offset} << 12);
+          scan = scan_law(theta, parameter_writes[w].gain, wanted.corr_nl, wanted.forward);
+          if (judged(expected_sample(wanted.line_id, scan.idx, scan.frac)) !== judged(las_data))
+            window_writes[w] = 0;
+        end
+      window_judged++;
+
+      // The reverse line must go on with the values of its forward line
+      if (!wanted.forward && wanted.pair == forward_pair && $onehot(forward_writes) &&
+          (window_writes & forward_writes) == 0 && !reverse_departed) begin
+        reverse_departed = 1;
+        fail($sformatf("pair %0d: reverse sample %0d is not drawn with the forward line's GAIN and PHASE_OFFSET (%s)",
+                       wanted.pair, wanted.sample, write_list(forward_writes)));
+      end
+    end
+    if (!wanted.last || !window_seen_whole)
+      return;
+
+    if (wanted.forward) begin
+      forward_writes = window_writes;
+      forward_judged = window_judged;
+      forward_pair = wanted.pair;
+      return;
+    end
+    if (wanted.pair != forward_pair || !pair_start_times.exists(wanted.pair))
+      return;
+    if (forward_judged < JUDGED_SAMPLES_MIN || window_judged < JUDGED_SAMPLES_MIN) begin
+      note($sformatf("pair %0d not judged: %0d and %0d valid samples", wanted.pair, forward_judged, window_judged));
+      return;
+    end
+    begin
+      int expected;
+      expected = write_in_use(wanted.pair);
+      pairs_judged++;
+      if (forward_writes != (1 << expected) || window_writes != (1 << expected))
+        fail($sformatf("pair %0d, started at %0.3f us: forward line drawn with %s, reverse line with %s, where the last control load before the start was write %0d's",
+                       wanted.pair, pair_start_times[wanted.pair] / 1000.0, write_list(forward_writes),
+                       write_list(window_writes), expected));
+      else
+        write_pairs[expected]++;
+      if (verbose)
+        note($sformatf("pair %0d drawn with write %0d", wanted.pair, expected));
+    end
+  endfunction
+
   function automatic void check_pads(bit las_fell);
     longint cycle;
     cycle = step_now.cycle;
@@ -1574,6 +1801,8 @@
       if (!las_fell)
         fail($sformatf("sample %0d of window %0d is due on cycle %0d, where las_clk does not fall",
                        wanted.sample, wanted.window, cycle));
+      if (parameter_judge)
+        judge_sample(wanted);
       samples_checked++;
       if (las_valid !== wanted.valid || judged(las_data) !== judged(wanted.data)) begin
         if (!(reset_expected && las_valid === 1'b0 && judged(las_data) === 24'h0)) begin
@@ -1736,9 +1965,15 @@
       if (step_now.sweep_start) begin
         start_sweep();
         sweeps_seen++;
+        if (step_now.pair_start)
+          pair_start_edge = last_posedge;
+        else
+          reverse_start_edge = last_posedge;
       end
-      if (step_now.pair_start)
+      if (step_now.pair_start) begin
         pair_number++;
+        pair_start_times[pair_number] = last_posedge;
+      end
       if (verbose && step_now.edge_event)
         note($sformatf("edge event: phase before %0d, inc %05h, locked %0b", $signed(step_now.phase - step_now.inc),
                        step_now.inc, step_now.locked));
@@ -1767,6 +2002,13 @@
       video_events = video_events.find(e) with (e.arrival > last_posedge);
     end
 
+    // The model takes control values after the step of their load edge
+    while (control_loads.size() > 0 && control_loads[0].edge_time < last_posedge + 1.0) begin
+      model_control = control_loads[0].words;
+      void'(control_loads.pop_front());
+      position.set_controls(model_control[1], model_control[3], model_control[2]);
+    end
+
     update_status();
     if (snapshot_pending && $realtime >= snapshot_time && loads.size() > 0) begin
       loads[loads.size() - 1].snapshot = take_snapshot();
@@ -1848,6 +2090,10 @@
     pair_result_t result;
     int           grid_lag;
     longint       cycle;
+    int           pair;
+    logic [15:0]  loop_gains;
+    pi_t          phase_filter;
+    pi_t          nl_filter;
   } pair_record_t;
 
   pair_record_t pair_log [$];
@@ -1858,6 +2104,10 @@
     record.result = result;
     record.grid_lag = grid;
     record.cycle = step_now.cycle;
+    record.pair = pair_number;
+    record.loop_gains = step_now.loop_gains;
+    record.phase_filter = correlator.phase_filter;
+    record.nl_filter = correlator.nl_filter;
     pair_log.push_back(record);
     if (pair_log.size() > 64)
       void'(pair_log.pop_front());
@@ -2365,7 +2615,7 @@
     wait_pairs(1);
     configure(1, 1);
 
-    // A narrower scan, taken at the next sweep start
+    // A narrower scan, taken at the next pair start
     if (fast) begin
       control_word[1] = 16'hC800;
       poll_status();
@@ -2673,8 +2923,8 @@
   // A PHASE_OFFSET step, counted in pairs from the first pair whose two sweeps both use it
   int step_pair_base;
 
-  // A write landed after a pair's reverse window takes effect at the next pair start, one
-  // landed early in a forward sweep at the reverse sweep start that follows
+  // A write takes effect at the first pair start after its control load, whether it lands
+  // after a pair's reverse window or early in a forward sweep
   task automatic phase_offset_step(input int step, input bit at_pair_start = 1);
     logic [15:0] value;
     value = 16'(int'($signed(control_word[3])) + step);
@@ -2695,13 +2945,21 @@
   endtask
 
   // Outside the capture range no third is accepted from the first pair at the new value, and
-  // the correction and residual hold, as the host reads them
-  task automatic capture_outside(input int step);
+  // the correction and residual hold, as the host reads them. A step loaded in a forward sweep
+  // leaves the rest of that pair at the old value, so its third 1 is still accepted.
+  task automatic capture_outside(input int step, input bit at_pair_start = 1);
     int corr_held;
     int residual_held;
 
+    phase_offset_step(step, at_pair_start);
+    if (!at_pair_start) begin
+      read_status();
+      if (last_status[F_ACCEPTED][1] != 1)
+        fail($sformatf("step %0d loaded in a forward sweep: the pair of the load read accepted %03b, expected third 1 accepted",
+                       step, last_status[F_ACCEPTED]));
+    end
+
     // Read during pair 2, with the correction of the last pair before the step applied
-    phase_offset_step(step);
     wait_step_pairs(1);
     read_status();
     corr_held = last_status[F_CORR_PHASE];
@@ -2775,22 +3033,10 @@
     capture_outside(CAPTURE_OUTSIDE_HIGH);
     restore_pairing();
 
-    // The same low step landed so that the pair in which it takes effect sees half of it. The
-    // first whole pair at the new value accepts nothing, but the half step was accepted and
-    // its correction, applied two pairs on, brings the peak back inside the window.
-    phase_offset_step(CAPTURE_OUTSIDE_LOW, 0);
-    wait_step_pairs(1);
-    read_status();
-    if (last_status[F_ACCEPTED] != 0)
-      fail($sformatf("step %0d from a reverse sweep: accepted %03b in the first whole pair, expected 000",
-                     CAPTURE_OUTSIDE_LOW, last_status[F_ACCEPTED]));
-    for (int n = 0; n < 2; n++) begin
-      wait_pairs(1);
-      read_status();
-      note($sformatf("step %0d from a reverse sweep, pair %0d: accepted %03b RESIDUAL %0d CORR_PHASE %0d", CAPTURE_OUTSIDE_LOW,
-                     pairs_finished - step_pair_base, last_status[F_ACCEPTED], signed_word(last_status[F_RESIDUAL]),
-                     signed_word(last_status[F_CORR_PHASE])));
-    end
+    // The same low step loaded early in a forward sweep. No pair sees half of it, so nothing
+    // brings the peak back and the loop holds as after a step at a pair start.
+    capture_outside(CAPTURE_OUTSIDE_LOW, 0);
+    restore_pairing();
 
     // Black lines leave the corrections where they are, once the last lines with
     // content have left the store and their estimate has been applied (n+2)
@@ -2870,6 +3116,132 @@
     poll_status(2);
   endtask
 
+  // GAIN and PHASE_OFFSET written with their control loads in mid forward sweep, in mid
+  // reverse sweep, one edge before, on and one edge after a pair start, and one edge before a
+  // reverse sweep start. Each write must be in use from the first pair start strictly after
+  // its control load, for both lines of the pair.
+  int pair_load_case;
+
+  task automatic run_pair_load();
+    logic [15:0] gains [6] = '{16'hD800, 16'hE600, 16'hDC00, 16'hE300, 16'hD900, 16'hE100};
+    logic [15:0] offsets [6] = '{16'h0180, 16'hFF00, 16'h0240, 16'hFE40, 16'h0090, 16'hFFA0};
+    int          boundaries [6] = '{BOUNDARY_PAIR, BOUNDARY_REVERSE, BOUNDARY_PAIR, BOUNDARY_PAIR,
+                                    BOUNDARY_PAIR, BOUNDARY_REVERSE};
+    int          offsets_cycles [6] = '{1200, 1200, -1, 0, 1, -1};
+    bring_up(PATTERN_WORKLOAD);
+    wait_locked();
+    wait_pairs(1);
+    start_parameter_judge();
+    for (int n = 0; n < 6; n++) begin
+      if (pair_load_case >= 0 && n != pair_load_case)
+        continue;
+      control_word[1] = gains[n];
+      control_word[3] = offsets[n];
+      ring_frame_placed(boundaries[n], offsets_cycles[n]);
+      add_parameter_write(placed_control_edge);
+
+      // The next write waits until this one is in use
+      do
+        @(negedge clk_core);
+      while (!(core_running && step_now.pair_start && last_posedge > placed_control_edge));
+    end
+    wait_pairs(2);
+    parameter_judge = 0;
+    poll_status(2);
+
+    for (int w = 1; w < parameter_writes.size(); w++)
+      if (write_pairs[w] == 0)
+        fail($sformatf("no judged pair showed write %0d", w));
+    note($sformatf("%0d pairs judged for GAIN and PHASE_OFFSET over %0d writes", pairs_judged,
+                   parameter_writes.size() - 1));
+    if (pairs_judged < parameter_writes.size())
+      fail($sformatf("only %0d pairs were judged", pairs_judged));
+  endtask
+
+  // LOOP_GAINS written with its control load in mid forward sweep, in mid reverse sweep, and on
+  // and one edge after a reverse sweep start. The filter's copy loads on the edge after each
+  // turnaround, and a pair's update uses the copy of its reverse sweep, so the new gains act
+  // from the first pair whose reverse sweep starts on or after the control load. The model
+  // follows that rule, and the status reads and sample positions compare the chip with it.
+  // Each case must also be one that the wrong pair would show, so a PHASE_OFFSET step inside
+  // the capture range keeps the phase residuals away from zero, and the gains alternate
+  // between the reset value and larger ones.
+  localparam logic [15:0] LOOP_GAINS_LARGE = 16'h02BC;
+
+  task automatic run_loop_gains_load();
+    logic [15:0] values [4] = '{LOOP_GAINS_LARGE, LOOP_GAINS_RESET, LOOP_GAINS_LARGE, LOOP_GAINS_RESET};
+    int          boundaries [4] = '{BOUNDARY_PAIR, BOUNDARY_REVERSE, BOUNDARY_REVERSE, BOUNDARY_REVERSE};
+    int          offsets_cycles [4] = '{1200, 1200, 0, 1};
+    make_edges();
+    bring_up(PATTERN_PAIRED);
+    wait_locked();
+    wait_pairs(1);
+    control_word[3] = 16'h0300;
+    poll_pair_end();
+    wait_pairs(1);
+    for (int n = 0; n < 4; n++) begin
+      logic [15:0] old_gains;
+      int          first_pair;
+      old_gains = control_word[2];
+      control_word[2] = values[n];
+      ring_frame_placed(boundaries[n], offsets_cycles[n]);
+      if (reverse_start_edge < pair_start_edge || reverse_start_edge > placed_control_edge - 1.0)
+        first_pair = pair_number;
+      else
+        first_pair = pair_number + 1;
+      note($sformatf("LOOP_GAINS %04h, control load on the edge at %0.3f us, for the update of pair %0d on",
+                     values[n], placed_control_edge / 1000.0, first_pair));
+
+      // Status read in every sweep until the update of the first pair has been applied
+      while (pair_number < first_pair + 2)
+        poll_status();
+      poll_status();
+      check_gains_case(first_pair, old_gains, values[n]);
+    end
+    poll_status(2);
+  endtask
+
+  // The updates of the first pair and the one before it must differ between the two gains,
+  // so that a copy taken a pair early or late shows in the corrections
+  function automatic pi_t filter_with(pi_t state, bit valid, int r, logic [15:0] gains, bit phase);
+    if (!valid)
+      return state;
+    if (phase)
+      return pi_update(state, r, int'(gains[3:0]), int'(gains[7:4]), 28);
+    return pi_update(state, r, int'(gains[11:8]), int'(gains[15:12]), 16);
+  endfunction
+
+  function automatic void check_gains_case(int first_pair, logic [15:0] old_gains, logic [15:0] new_gains);
+    int found;
+    found = 0;
+    for (int n = 1; n < pair_log.size(); n++) begin
+      pair_record_t previous;
+      pair_record_t current;
+      pi_t          phase_a;
+      pi_t          phase_b;
+      pi_t          nl_a;
+      pi_t          nl_b;
+      previous = pair_log[n - 1];
+      current = pair_log[n];
+      if (current.pair != first_pair && current.pair != first_pair - 1)
+        continue;
+      if (previous.pair != current.pair - 1)
+        continue;
+      if (current.loop_gains != ((current.pair == first_pair) ? new_gains : old_gains))
+        fail($sformatf("the model updated pair %0d with LOOP_GAINS %04h", current.pair, current.loop_gains));
+      phase_a = filter_with(previous.phase_filter, current.result.rp_valid, current.result.rp, old_gains, 1);
+      phase_b = filter_with(previous.phase_filter, current.result.rp_valid, current.result.rp, new_gains, 1);
+      nl_a = filter_with(previous.nl_filter, current.result.rn_valid, current.result.rn, old_gains, 0);
+      nl_b = filter_with(previous.nl_filter, current.result.rn_valid, current.result.rn, new_gains, 0);
+      if ((phase_a.out >>> 12) == (phase_b.out >>> 12) && nl_a.out == nl_b.out)
+        fail($sformatf("LOOP_GAINS %04h and %04h give pair %0d the same CORR_PHASE and CORR_NL, so the case shows nothing",
+                       old_gains, new_gains, current.pair));
+      found++;
+    end
+    if (found != 2)
+      fail($sformatf("pairs %0d and %0d were not both in the pair log", first_pair - 1, first_pair));
+  endfunction
+
   // ------------------------------------------------------------------
   // Run selection
 
@@ -2883,11 +3255,47 @@
       fail("no sample was checked");
     if (error_count == 0)
       $display("BENCH PASS");
+    else if (then_name != "")
+      $display("BENCH FAIL: %0d errors in tests %s and %s", error_count, test_name, then_name);
     else
       $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
     $finish;
   endtask
 
+  function automatic int test_timeout_us(string name);
+    case (name)
+      "lock": return 3500;
+      "resets": return 3000;
+      "mbist": return 2000;
+      "host_slow": return 3000;
+      "soft_resets": return 3000;
+      "loop": return 6500;
+      "lags": return 3000;
+      "pair_load": return 2500;
+      "loop_gains_load": return 2500;
+      default: return 1500;
+    endcase
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": run_workload();
+      "resets": run_resets();
+      "soft_resets": run_soft_resets();
+      "host_fast": run_host_rate(1);
+      "host_slow": run_host_rate(0);
+      "thirds": run_thirds();
+      "lock": run_lock();
+      "paired": run_paired();
+      "mbist": run_mbist();
+      "loop": run_loop();
+      "lags": run_lags();
+      "pair_load": run_pair_load();
+      "loop_gains_load": run_loop_gains_load();
+      default: fail({"unknown test ", name});
+    endcase
+  endtask
+
   initial begin
     // Inputs and bench state before any edge
     rst_n = 0;
@@ -2924,6 +3332,10 @@
     rst_rise_time = 0;
     sweeps_seen = 0;
     locked_since_tick = -1;
+    pair_start_edge = 0;
+    reverse_start_edge = 0;
+    parameter_judge = 0;
+    placed_control_edge = 0;
     lock_fall_cycle = -1;
     locked_before = 0;
     window_watch = 0;
@@ -2955,6 +3367,7 @@
     control_word = '{16'h0100, GAIN_RESET, LOOP_GAINS_RESET, PHASE_OFFSET_RESET};
     core_control = control_word;
     pending_control = control_word;
+    model_control = control_word;
     pending_valid = 0;
     next_line_id = 0;
     video_pattern = PATTERN_WORKLOAD;
@@ -3014,17 +3427,12 @@
       fault_profile_bit = 5;
     if (!$value$plusargs("fault_profile_value=%d", fault_profile_value))
       fault_profile_value = 1;
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
+    if (!$value$plusargs("pair_load_case=%d", pair_load_case))
+      pair_load_case = -1;
     if (!$value$plusargs("timeout_us=%d", timeout_us))
-      case (test_name)
-        "lock": timeout_us = 3500;
-        "resets": timeout_us = 3000;
-        "mbist": timeout_us = 2000;
-        "host_slow": timeout_us = 3000;
-        "soft_resets": timeout_us = 3000;
-        "loop": timeout_us = 5500;
-        "lags": timeout_us = 3000;
-        default: timeout_us = 1500;
-      endcase
+      timeout_us = test_timeout_us(test_name) + ((then_name != "") ? test_timeout_us(then_name) : 0);
     verbose = $test$plusargs("verbose");
     mbist_fail_expected = 0;
     if (fault_bank >= 0)
@@ -3038,7 +3446,10 @@
     host.go = 1;
     ring.go = 1;
     make_edges();
-    $display("test %s, clk_core period %0.3f ns, seed %0d", test_name, period_ns, seed);
+    if (then_name != "")
+      $display("tests %s then %s, clk_core period %0.3f ns, seed %0d", test_name, then_name, period_ns, seed);
+    else
+      $display("test %s, clk_core period %0.3f ns, seed %0d", test_name, period_ns, seed);
 
     fork
       video_stream();
@@ -3046,20 +3457,13 @@
       watchdog();
     join_none
 
-    case (test_name)
-      "workload": run_workload();
-      "resets": run_resets();
-      "soft_resets": run_soft_resets();
-      "host_fast": run_host_rate(1);
-      "host_slow": run_host_rate(0);
-      "thirds": run_thirds();
-      "lock": run_lock();
-      "paired": run_paired();
-      "mbist": run_mbist();
-      "loop": run_loop();
-      "lags": run_lags();
-      default: fail({"unknown test ", test_name});
-    endcase
+    // A second test starts again from rst_n, so that two tests can share one run. Both go
+    // through one call, which the bench's compilers expand once.
+    for (int n = 0; n < ((then_name != "") ? 2 : 1); n++) begin
+      if (n == 1)
+        note($sformatf("%s done, %s follows", test_name, then_name));
+      run_test((n == 0) ? test_name : then_name);
+    end
     finish_run();
   end
 
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -12,6 +12,10 @@
   real          start_offset_ns = 37.0;
   bit           go = 0;
 
+  // Added once to the half period that starts at the next edge, to place a ring_load between
+  // two clk_core edges
+  real          stretch_ns = 0.0;
+
   realtime      next_edge;
 
   // Readback of the 160 bits that follow each ring_load
@@ -21,6 +25,9 @@
   logic [159:0] readback;
   event         readback_done;
 
+  // Four and a half ring_clk periods before the ring_load of a frame
+  event         frame_tail;
+
   initial begin
     ring_clk = 0;
     ring_in = 0;
@@ -37,7 +44,8 @@
     forever begin
       #(next_edge - $realtime);
       ring_clk = ~ring_clk;
-      next_edge = next_edge + period_ns / 2.0;
+      next_edge = next_edge + period_ns / 2.0 + stretch_ns;
+      stretch_ns = 0.0;
     end
   end
 
@@ -70,6 +78,8 @@
   task automatic shift_frame(input logic [63:0] control);
     for (int bit_index = 159; bit_index >= 0; bit_index--) begin
       ring_in = (bit_index >= 96) ? control[bit_index - 96] : 1'b0;
+      if (bit_index == 3)
+        ->frame_tail;
       @(negedge ring_clk);
     end
     ring_in = 0;
