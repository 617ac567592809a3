--- a/rtl/position_gen.sv
+++ b/rtl/position_gen.sv
@@ -168,7 +168,8 @@
   // Sweep direction, sweep and pair starts
   //
   // They are registered with the phase, so sweep_start is high in the first
-  // cycle of the new sweep, and the copies below load at that same edge.
+  // cycle of the new sweep. The copies below load at the edge that sets
+  // pair_start, so both sweeps of a pair use the same GAIN and PHASE_OFFSET.
   logic phase_forward;
   logic next_forward;
   logic turnaround;
@@ -203,7 +204,7 @@
     if (!rst_n) begin
       gain_copy <= GAIN_RESET;
       offset_copy <= 16'd0;
-    end else if (turnaround) begin
+    end else if (pair_turnaround) begin
       gain_copy <= gain;
       offset_copy <= phase_offset;
     end
