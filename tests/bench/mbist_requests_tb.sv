// Memory BIST requests: two refusals, then two accepted tests

module mbist_requests_tb;

  localparam int TEST_LIMIT = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mbist_start = 1'b0;
  logic         soft_rst_video = 1'b0;
  logic         soft_rst_core = 1'b0;
  logic         bist_en;
  logic         bist_hold;
  logic         bist_men;
  logic         bist_men_prof;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [31:0]  bist_din;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_pass;
  logic         mbist_refused;
  logic [9:0]   mbist_fail;

  always #4.1665 clk = ~clk;

  // SRAMs that read 0 at every address, so every read of ones fails
  mbist dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mbist_start(mbist_start),
    .soft_rst_video(soft_rst_video),
    .soft_rst_core(soft_rst_core),
    .bank_dout(256'd0),
    .prof_dout(64'd0),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_men_prof(bist_men_prof),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .mbist_refused(mbist_refused),
    .mbist_fail(mbist_fail)
  );

  int passed = 0;
  int failed = 0;

  task automatic expect_status(input string what, input logic busy, input logic done, input logic refused);
    if (mbist_busy === busy && mbist_done === done && mbist_refused === refused) begin
      passed++;
      $display("PASS  %s", what);
    end else begin
      failed++;
      $display("FAIL  %s: busy %b done %b refused %b, expected %b %b %b", what, mbist_busy, mbist_done,
               mbist_refused, busy, done, refused);
    end
  endtask

  task automatic set_start(input logic value);
    @(negedge clk);
    mbist_start = value;
    repeat (8) @(negedge clk);
  endtask

  task automatic wait_done(input string what);
    int cycles;

    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < TEST_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    expect_status(what, 1'b0, 1'b1, 1'b0);
    if (mbist_pass === 1'b0 && mbist_fail === 10'h3FF) begin
      passed++;
      $display("PASS  %s: MBIST_FAIL 3ff after %0d cycles", what, cycles);
    end else begin
      failed++;
      $display("FAIL  %s: MBIST_PASS %b MBIST_FAIL %03h, expected 0 3ff", what, mbist_pass, mbist_fail);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_status("idle after reset", 1'b0, 1'b0, 1'b0);

    // Refused with the datapath running
    set_start(1'b1);
    expect_status("first request refused", 1'b0, 1'b0, 1'b1);
    set_start(1'b0);

    // Refused with only the video side held
    soft_rst_video = 1'b1;
    set_start(1'b1);
    expect_status("second request refused", 1'b0, 1'b0, 1'b1);
    set_start(1'b0);

    // Accepted with both soft resets held
    soft_rst_core = 1'b1;
    set_start(1'b1);
    expect_status("third request accepted", 1'b1, 1'b0, 1'b0);
    wait_done("first test");

    // Withdrawn and asked again
    set_start(1'b0);
    set_start(1'b1);
    expect_status("fourth request accepted", 1'b1, 1'b0, 1'b0);
    wait_done("second test");

    $display("mbist_requests: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("mbist_requests failed");
    end
    $finish;
  end

endmodule
