// Four-state reset check of the chip netlist: no control output unknown after reset

`timescale 1ns / 1ps

module reset_x_tb;

  // Reset timing
  // rst_n is held low for the specification's minimum of 400 ns, with every
  // clock running. Reset has acted one ring_clk period after it is asserted:
  // the ring clears at once and the laser group on the next clk_core edges.
  // From then the outputs are watched through the release and for four
  // ring_clk periods after it, which covers the two-edge release of the
  // slowest domain's reset synchronizer and two more of its cycles.
  localparam real RUN_IN_NS = 100.0;
  localparam real RESET_NS = 400.0;
  localparam real ACTED_NS = 100.0;
  localparam real AFTER_NS = 400.0;

  // Clocks at their func periods, at unrelated phases
  logic clk_core = 1'b0;
  logic vid_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(8.333 / 2) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #12.5 vid_clk = ~vid_clk;
  end

  initial begin
    #17.3;
    forever #50.0 ring_clk = ~ring_clk;
  end

  // Quiet inputs
  logic rst_n = 1'b1;
  logic [11:0] vid_data = '0;
  logic vid_de = 1'b0;
  logic vid_hsync = 1'b0;
  logic vid_vsync = 1'b0;
  logic ring_in = 1'b0;
  logic ring_load = 1'b0;
  logic mir_zc = 1'b0;
  logic mir_lock = 1'b0;

  wire las_clk;
  wire las_valid;
  wire [23:0] las_data;
  wire ring_out;

  fortepiano_chip dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .vid_clk(vid_clk),
    .vid_data(vid_data),
    .vid_de(vid_de),
    .vid_hsync(vid_hsync),
    .vid_vsync(vid_vsync),
    .las_clk(las_clk),
    .las_valid(las_valid),
    .las_data(las_data),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .mir_zc(mir_zc),
    .mir_lock(mir_lock)
  );

  // Watched outputs, one bit each
  localparam int OUTPUTS = 27;
  wire [OUTPUTS-1:0] watched = {las_data, ring_out, las_valid, las_clk};

  function automatic string output_name(int index);
    case (index)
      0: return "las_clk";
      1: return "las_valid";
      2: return "ring_out";
      default: return $sformatf("las_data[%0d]", index - 3);
    endcase
  endfunction

  // First unknown time of each output in the window, -1 while none
  real first_unknown[OUTPUTS];
  logic watching = 1'b0;
  int samples = 0;

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(watched[index]) && first_unknown[index] < 0.0) begin
        first_unknown[index] = $realtime;
      end
    end
    samples++;
  endtask

  function automatic int count_unknown();
    int count = 0;
    for (int index = 0; index < OUTPUTS; index++) count += $isunknown(watched[index]);
    return count;
  endfunction

  // las_clk edges after the release, which the specification asks on every clk_core edge
  logic released = 1'b0;
  int las_clk_edges = 0;
  always @(las_clk) begin
    if (watching && released) las_clk_edges++;
  end

  // Every change and every nanosecond, so an output that never changes counts too
  always @(watched) begin
    if (watching) sample();
  end

  // Watching runs in steps of 1 ns
  task automatic watch(real length);
    repeat (int'(length)) begin
      sample();
      #1.0;
    end
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++) first_unknown[index] = -1.0;
    #(RUN_IN_NS);
    $display("NOTE  %0d of %0d outputs unknown before reset", count_unknown(), OUTPUTS);
    rst_n = 1'b0;
    fork
      begin
        wait (!$isunknown(watched));
        $display("NOTE  every output known %0.1f ns after rst_n fell", $realtime - RUN_IN_NS);
      end
    join_none
    #(ACTED_NS);
    watching = 1'b1;
    watch(RESET_NS - ACTED_NS);
    rst_n = 1'b1;
    released = 1'b1;
    watch(AFTER_NS);
    sample();
    watching = 1'b0;
    $display("NOTE  rst_n low from %0.1f ns to %0.1f ns, outputs watched from %0.1f ns to %0.1f ns",
             RUN_IN_NS, RUN_IN_NS + RESET_NS, RUN_IN_NS + ACTED_NS, RUN_IN_NS + RESET_NS + AFTER_NS);
    report();
    $finish;
  end

  // Verdict, one line per output
  task automatic report();
    int failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] < 0.0) begin
        $display("PASS  %s: known in the whole window, %b at its end", output_name(index), watched[index]);
      end else begin
        failed++;
        $display("FAIL  %s: unknown at %0.1f ns (%+0.1f ns from the release), %b at the end of the window",
                 output_name(index), first_unknown[index], first_unknown[index] - RUN_IN_NS - RESET_NS,
                 watched[index]);
      end
    end
    $display("NOTE  %0d samples of %0d outputs, %0d las_clk edges after the release", samples, OUTPUTS,
             las_clk_edges);
    $display("reset_sim: %0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed > 0) $error("%0d outputs unknown after reset", failed);
  endtask

endmodule
