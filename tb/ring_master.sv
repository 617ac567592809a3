// Register ring master: 160-bit frames MSB first, ring_load pulse, readback from ring_out

module ring_master (
  output logic ring_clk,
  output logic ring_in,
  output logic ring_load,
  input  wire  ring_out
);

  // Settings, which the testbench may change before it sets go
  real          period_ns = 100.0;
  real          start_offset_ns = 37.0;
  bit           go = 0;

  // Added once to the half period that starts at the next edge, to place a ring_load between
  // two clk_core edges
  real          stretch_ns = 0.0;

  realtime      next_edge;

  // Readback of the 160 bits that follow each ring_load
  bit           collecting;
  int           collected;
  logic [159:0] shift_image;
  logic [159:0] readback;
  event         readback_done;

  // Four and a half ring_clk periods before the ring_load of a frame
  event         frame_tail;

  initial begin
    ring_clk = 0;
    ring_in = 0;
    ring_load = 0;
    collecting = 0;
    collected = 0;
    shift_image = '0;
    readback = '0;
  end

  initial begin
    wait (go);
    next_edge = $realtime + start_offset_ns;
    forever begin
      #(next_edge - $realtime);
      ring_clk = ~ring_clk;
      next_edge = next_edge + period_ns / 2.0 + stretch_ns;
      stretch_ns = 0.0;
    end
  end

  // ring_out changes on the rising edge, so it is read at the falling edge
  always @(negedge ring_clk) begin
    if (collecting) begin
      shift_image = {shift_image[158:0], ring_out};
      collected++;
      if (collected == 160) begin
        collecting = 0;
        readback = shift_image;
        ->readback_done;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_load) begin
      collecting = 1;
      collected = 0;
    end
  end

  // Load edge of a frame that starts at the falling edge the caller is on
  function automatic realtime load_time_from_here();
    return $realtime + 160.5 * period_ns;
  endfunction

  // Call on a falling edge of ring_clk: the first bit goes out at once
  task automatic shift_frame(input logic [63:0] control);
    for (int bit_index = 159; bit_index >= 0; bit_index--) begin
      ring_in = (bit_index >= 96) ? control[bit_index - 96] : 1'b0;
      if (bit_index == 3)
        ->frame_tail;
      @(negedge ring_clk);
    end
    ring_in = 0;
    ring_load = 1;
    @(negedge ring_clk);
    ring_load = 0;
  endtask

  // A reset of the ring loses the readback in progress
  task automatic abandon_readback();
    collecting = 0;
    collected = 0;
  endtask

endmodule
