// Host video source: 40 MHz pixel clock, 12-bit DDR halves, DE, HSYNC and VSYNC

module video_host (
  output logic        vid_clk,
  output logic [11:0] vid_data,
  output logic        vid_de,
  output logic        vid_hsync,
  output logic        vid_vsync
);

  // Settings, which the testbench may change before it sets go
  real      period_ns = 25.0;
  real      ppm = 0.0;
  real      start_offset_ns = 3.0;
  bit       go = 0;
  bit       scan_zero = 0;

  bit       running;
  realtime  next_edge;

  // Pixel launched at the current rising edge
  logic [23:0] pixel;
  logic        de;
  logic        hsync;
  logic        vsync;

  initial begin
    running = 1;
    vid_clk = 0;
    vid_data = 12'h000;
    vid_de = 0;
    vid_hsync = 0;
    vid_vsync = 0;
    pixel = 24'h0;
    de = 0;
    hsync = 0;
    vsync = 0;
  end

  function automatic real half_period();
    return period_ns * (1.0 + ppm * 1.0e-6) / 2.0;
  endfunction

  // Clock, placed on absolute times so that a fractional period does not drift
  initial begin
    wait (go);
    next_edge = $realtime + start_offset_ns;
    forever begin
      if (!running) begin
        wait (running);
        next_edge = $realtime + half_period();
      end
      #(next_edge - $realtime);
      if (running)
        vid_clk = ~vid_clk;
      next_edge = next_edge + half_period();
    end
  end

  // The host drives junk from 1.0 ns to 6.0 ns after each launch edge, where the
  // interface allows the inputs to change, so a capture on the wrong edge is seen.
  always @(posedge vid_clk) begin
    #1.0;
    if (!scan_zero)
      drive_junk();
    #5.0;
    vid_data = pixel[23:12];
    vid_de = de;
    vid_hsync = hsync;
    vid_vsync = vsync;
    if (scan_zero)
      drive_zero();
  end

  always @(negedge vid_clk) begin
    #1.0;
    if (!scan_zero)
      drive_junk();
    #5.0;
    vid_data = pixel[11:0];
    if (scan_zero)
      drive_zero();
  end

  function automatic void drive_junk();
    vid_data = 12'($urandom);
    vid_de = 1'($urandom);
    vid_hsync = 1'($urandom);
    vid_vsync = 1'($urandom);
  endfunction

  // Zeros on every input, as scan-in data while the chains shift
  function automatic void drive_zero();
    vid_data = 12'h000;
    vid_de = 0;
    vid_hsync = 0;
    vid_vsync = 0;
  endfunction

  always @(scan_zero)
    if (scan_zero)
      drive_zero();

  // One pixel period with the given content, launched at the next rising edge
  task automatic launch(input logic [23:0] value, input logic data_enable, input logic horizontal,
                        input logic vertical);
    @(posedge vid_clk);
    pixel = value;
    de = data_enable;
    hsync = horizontal;
    vsync = vertical;
  endtask

  // One low phase stretched, so that the next rising edge falls exactly at rise_time. The
  // clock only notices a stop that outlasts the half period it is in, so the stretch starts on
  // the falling edge that leaves more than one and at most three half periods to go.
  task automatic align(input realtime rise_time);
    do
      @(negedge vid_clk);
    while ($realtime + 4.0 * half_period() < rise_time);
    running = 0;
    #(rise_time - half_period() - $realtime);
    running = 1;
  endtask

  task automatic stop(input realtime duration);
    @(negedge vid_clk);
    running = 0;
    #(duration);
    running = 1;
  endtask

endmodule
