--- a/model/fortepiano_model_pkg.sv
+++ b/model/fortepiano_model_pkg.sv
@@ -19,14 +19,18 @@
 //
 //   fortepiano_position_model, cycle-exact per clk_core rising edge:
 //     reset()                                  core reset state; the next edge is a sample slot
-//     set_controls(gain, phase_offset, loop_gains)   taken at the next sweep start
+//     set_controls(gain, phase_offset, loop_gains)   at the control load, after that edge's step
+//       GAIN and PHASE_OFFSET are copied at the next pair start, LOOP_GAINS at the edge that
+//       ends the first cycle of the next sweep. Both copies take the request from before their
+//       edge, so a request made at the edge of a load point waits for the next one.
 //     reset_controls()                         control values back to reset (rst_n only)
 //     set_loop_outputs(corr_phase, corr_nl)    held at the next pair start, applied at the one after
 //     step(mir_zc, mir_lock) -> position_step_t
 //       Call once per edge from the first edge after the core reset ends (las_clk rises there),
 //       with mir_zc and mir_lock as sampled at that edge. Fields are the state after the edge.
 //       strobe = 1 when a window sample's strobe register loads at this edge, with the sample
-//       in smp (idx, frac, forward, first, last, lock, window, sample, theta, start_offset).
+//       in smp (idx, frac, forward, first, last, lock, window, sample, theta, start_offset, and
+//       the gain, phase_offset and corr_nl that its scan law used).
 //       The pad flops load that sample PAD_DELAY_CYCLES edges later. On the last strobe of a
 //       pair's reverse window smp.grid_valid, smp.grid_lag and smp.pair_lock_fell are set.
 //
@@ -112,6 +116,9 @@
     int idx;
     int frac;
     logic [31:0] theta;
+    logic [15:0] gain;
+    logic [15:0] phase_offset;
+    logic [15:0] corr_nl;
     longint start_offset;
     bit grid_valid;
     int grid_lag;
--- a/model/fortepiano_position_model.svh
+++ b/model/fortepiano_position_model.svh
@@ -20,13 +20,15 @@
   bit slot_next;
   longint cycle;
 
-  // Ring values and the copies taken at sweep start
+  // Ring values, the scan law's copies taken at pair start and the filter's copy of LOOP_GAINS
+  // taken one edge after each sweep start
   logic [15:0] gain_request;
   logic [15:0] phase_offset_request;
   logic [15:0] loop_gains_request;
   logic [15:0] gain;
   logic [15:0] phase_offset;
   logic [15:0] loop_gains;
+  bit sweep_started;
 
   // Corrections: filter output, held copy, applied copy
   logic [27:0] corr_phase_out;
@@ -63,7 +65,8 @@
     reset();
   endfunction
 
-  // Core reset; the ring values are kept because only rst_n clears them
+  // Core reset. The ring values are kept because only rst_n clears them, while the copies
+  // return to their own reset values until their first load point.
   function void reset();
     zc1 = 0;
     zc2 = 0;
@@ -79,9 +82,10 @@
     bit31_rises = 0;
     slot_next = 1;
     cycle = 0;
-    gain = gain_request;
-    phase_offset = phase_offset_request;
-    loop_gains = loop_gains_request;
+    gain = GAIN_RESET;
+    phase_offset = PHASE_OFFSET_RESET;
+    loop_gains = 0;
+    sweep_started = 0;
     corr_phase_out = 0;
     corr_nl_out = 0;
     corr_phase_held = 0;
@@ -142,6 +146,11 @@
 
     cycle++;
     slot = slot_next;
+
+    // The filter's copy loads on the edge after a turnaround
+    if (sweep_started)
+      loop_gains = loop_gains_request;
+
     edge_event = zc2 && low_cycles >= ZC_LOW_MIN;
     err = longint'($signed(phase));
     magnitude = (err < 0) ? -err : err;
@@ -202,12 +211,10 @@
     // Sweep and pair starts
     r.sweep_start = forward_of(phase) != forward_of(phase_next);
     r.pair_start = r.sweep_start && forward_of(phase_next);
-    if (r.sweep_start) begin
+    sweep_started = r.sweep_start;
+    if (r.pair_start) begin
       gain = gain_request;
       phase_offset = phase_offset_request;
-      loop_gains = loop_gains_request;
-    end
-    if (r.pair_start) begin
       corr_phase_applied = corr_phase_held;
       corr_nl_applied = corr_nl_held;
       corr_phase_held = corr_phase_out;
@@ -281,6 +288,9 @@
     smp.last = window_sample == WINDOW_SAMPLES - 1;
     smp.lock = 0;
     smp.theta = scan_theta(phase, corr_phase_applied, phase_offset);
+    smp.gain = gain;
+    smp.phase_offset = phase_offset;
+    smp.corr_nl = corr_nl_applied;
     scan = scan_law(smp.theta, gain, corr_nl_applied, window_forward);
     smp.idx = scan.idx;
     smp.frac = scan.frac;
