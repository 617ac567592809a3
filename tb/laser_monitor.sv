// Laser port rules that hold in every run: no runt las_clk phase, data moves only as las_clk falls

module laser_monitor (
  input  logic        clk_core,
  input  logic        armed,
  input  logic        test_mode,
  input  real         period_ns,
  input  wire         las_clk,
  input  wire         las_valid,
  input  wire  [23:0] las_data
);

  realtime last_change;
  bit      seen_change;
  int      runt_count;

  initial begin
    last_change = 0;
    seen_change = 0;
    runt_count = 0;
  end

  // Every high and low phase lasts at least one clk_core period
  always @(las_clk) begin
    if (armed && seen_change && $realtime - last_change < period_ns - 0.002) begin
      runt_count++;
      $error("las_clk phase of %0.3f ns at %0.3f ns, shorter than one clk_core period",
             $realtime - last_change, $realtime);
    end
    last_change = $realtime;
    seen_change = armed;
  end

  // In test mode las_data[11:0] carry the scan outputs, which follow their own flops
  wire [23:0] data_judged = test_mode ? {las_data[23:12], 12'h000} : las_data;

  // Sampled one edge later: a change at an edge must leave las_clk low after it,
  // which is an edge where las_clk falls or one in reset with las_clk held low
  a_data_on_falling_edge: assert property (
    @(posedge clk_core) disable iff (!armed)
      $changed({las_valid, data_judged}) |-> !las_clk
  ) else $error("las_data or las_valid changed on an edge that left las_clk high");

  a_data_zero_when_invalid: assert property (
    @(posedge clk_core) disable iff (!armed)
      !las_valid |-> data_judged == 24'h0
  ) else $error("las_data is not 0 while las_valid is 0");

endmodule
