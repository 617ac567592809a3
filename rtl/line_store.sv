// Four-line store: slot protocol, write addressing, tap reads and tap transport.
// Each FIFO word is written to the slot that is writing, and the reader hands the oldest
// complete slot to the display at each sweep start. A strobe reads its four taps from the
// displayed slot's two banks in two cycles, with the first pair's address taken straight
// from the strobe register, and one register stage carries each pair to the resampler.

module line_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Pixel FIFO
  input  logic         fifo_valid,
  input  logic [24:0]  fifo_data,
  output logic         fifo_pop,

  // Position strobe
  input  logic         sweep_start,
  input  logic         strobe,
  input  logic [9:0]   idx,
  input  logic [7:0]   frac,
  input  logic         s_dir,
  input  logic         s_first,
  input  logic         s_last,
  input  logic         s_lock,

  // Tap stream to the resampler
  output logic         tap_strobe,
  output logic [7:0]   tap_frac,
  output logic         tap_dir,
  output logic         tap_first,
  output logic         tap_last,
  output logic         tap_lock,
  output logic         tap_blank,
  output logic [23:0]  tap_lo,
  output logic [23:0]  tap_hi,

  // Status counters
  output logic [7:0]   drops,
  output logic [7:0]   repeats,
  output logic [7:0]   discards,

  // BIST
  input  logic         bist_en,
  input  logic         bist_hold,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [31:0]  bist_din,
  output logic [255:0] bank_dout
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_WRITING,
    SLOT_COMPLETE,
    SLOT_DISPLAYED
  } slot_state_t;

  localparam logic [9:0] LAST_PIXEL = 10'd847;
  localparam logic [8:0] LAST_WORD = 9'd423;

  // Slot states and the order in which slots completed
  slot_state_t [3:0] slot_state;
  slot_state_t [3:0] slot_next;
  logic [3:0][1:0] complete_order;
  logic [3:0][1:0] complete_order_next;

  logic [3:0] is_free;
  logic [3:0] is_writing;
  logic [3:0] is_complete;
  logic [3:0] is_displayed;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      is_free[s] = slot_state[s] == SLOT_FREE;
      is_writing[s] = slot_state[s] == SLOT_WRITING;
      is_complete[s] = slot_state[s] == SLOT_COMPLETE;
      is_displayed[s] = slot_state[s] == SLOT_DISPLAYED;
    end
  end

  logic [1:0] writing_slot;
  logic [1:0] lowest_free_slot;
  logic [2:0] complete_count;

  always_comb begin
    writing_slot = 2'd0;
    lowest_free_slot = 2'd0;
    complete_count = 3'd0;
    for (int s = 3; s >= 0; s--) begin
      if (is_writing[s])
        writing_slot = 2'(s);
      if (is_free[s])
        lowest_free_slot = 2'(s);
      complete_count = complete_count + 3'(is_complete[s]);
    end
  end

  // Writer
  logic [9:0] write_pixel;
  logic       line_start;
  logic       restart_line;
  logic       take_slot;
  logic       drop_line;
  logic       next_pixel;
  logic       finish_line;
  logic       write_word;
  logic [1:0] write_slot;
  logic [9:0] write_x;

  assign fifo_pop = fifo_valid;
  assign line_start = fifo_data[24];

  assign restart_line = fifo_valid & line_start & (|is_writing);
  assign take_slot = fifo_valid & line_start & ~(|is_writing) & (|is_free);
  assign drop_line = fifo_valid & line_start & ~(|is_writing) & ~(|is_free);
  assign next_pixel = fifo_valid & ~line_start & (|is_writing);
  assign finish_line = next_pixel & (write_pixel == LAST_PIXEL);
  assign write_word = restart_line | take_slot | next_pixel;
  assign write_slot = take_slot ? lowest_free_slot : writing_slot;
  assign write_x = line_start ? 10'd0 : write_pixel;

  // Writer and slot clock
  // The writer acts only on a FIFO word and the reader only at a sweep start, so the slot
  // states, the write registers and the pixel count load on nothing else.
  logic slot_event;
  logic write_clk;

  assign slot_event = fifo_valid | sweep_start;

  clock_gate u_gate_write (
    .clk(clk),
    .en(slot_event),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pixel <= 10'd0;
    end else if (restart_line || take_slot) begin
      write_pixel <= 10'd1;
    end else if (next_pixel) begin
      write_pixel <= write_pixel + 10'd1;
    end
  end

  // Reader
  logic show_next;
  logic repeat_line;

  assign show_next = sweep_start & (|is_complete);
  assign repeat_line = sweep_start & ~(|is_complete) & (|is_displayed);

  // Slot state update
  // Writer and reader both act on the states at the start of the cycle. They never touch
  // the same slot, because the writer only moves free and writing slots and the reader
  // only complete and displayed ones.
  logic [1:0] push_position;

  assign push_position = 2'(complete_count - 3'(show_next));

  always_comb begin
    slot_next = slot_state;
    complete_order_next = complete_order;

    if (show_next) begin
      for (int s = 0; s < 4; s++) begin
        if (is_displayed[s])
          slot_next[s] = SLOT_FREE;
      end
      slot_next[complete_order[0]] = SLOT_DISPLAYED;
      complete_order_next[0] = complete_order[1];
      complete_order_next[1] = complete_order[2];
      complete_order_next[2] = complete_order[3];
    end

    if (take_slot)
      slot_next[lowest_free_slot] = SLOT_WRITING;

    if (finish_line) begin
      slot_next[writing_slot] = SLOT_COMPLETE;
      complete_order_next[push_position] = writing_slot;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= {4{SLOT_FREE}};
      complete_order <= '0;
    end else if (slot_event) begin
      slot_state <= slot_next;
      complete_order <= complete_order_next;
    end
  end

  // Status counters, saturating
  // A drop or a discard needs a line start from the FIFO, and a repeat a sweep start.
  logic count_event;
  logic count_clk;

  assign count_event = (fifo_valid & line_start) | sweep_start;

  clock_gate u_gate_count (
    .clk(clk),
    .en(count_event),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 8'd0;
      repeats <= 8'd0;
      discards <= 8'd0;
    end else if (count_event) begin
      if (drop_line && drops != 8'hFF)
        drops <= drops + 8'd1;
      if (repeat_line && repeats != 8'hFF)
        repeats <= repeats + 8'd1;
      if (restart_line && discards != 8'hFF)
        discards <= discards + 8'd1;
    end
  end

  // Write register in front of the banks
  logic [7:0]  write_bank_q;
  logic [8:0]  write_addr_q;
  logic [23:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank_q <= 8'd0;
    end else begin
      write_bank_q <= write_word ? 8'b1 << {write_slot, write_x[0]} : 8'd0;
    end
  end

  // The address and data are used only with a bank write, which needs a FIFO word
  always_ff @(posedge write_clk) begin
    if (fifo_valid) begin
      write_addr_q <= write_x[9:1];
      write_data_q <= fifo_data[23:0];
    end
  end

  // First tap pair (idx-1, idx), addressed straight from the strobe register
  // Taps beyond the line's ends take the edge pixel, so both word addresses stay in 0 to 423
  // and the lo and hi selects pick the bank that holds each tap.
  logic [8:0] idx_word;
  logic       idx_odd;
  logic       idx_first_word;
  logic       idx_last_word;

  assign idx_word = idx[9:1];
  assign idx_odd = idx[0];
  assign idx_first_word = idx_word == 9'd0;
  assign idx_last_word = idx_word == LAST_WORD;

  logic [8:0] first_even_addr;
  logic [8:0] first_odd_addr;
  logic       first_lo_odd;
  logic       first_hi_odd;

  assign first_even_addr = idx_word;
  assign first_odd_addr = (idx_odd || idx_first_word) ? idx_word : idx_word - 9'd1;
  assign first_lo_odd = ~idx_odd & ~idx_first_word;
  assign first_hi_odd = idx_odd;

  // Second tap pair (idx+1, idx+2), read one cycle later
  logic [8:0] second_even_addr;
  logic [8:0] second_odd_addr;
  logic       second_lo_odd;
  logic       second_hi_odd;

  assign second_even_addr = idx_last_word ? idx_word : idx_word + 9'd1;
  assign second_odd_addr = idx_odd ? second_even_addr : idx_word;
  assign second_lo_odd = ~idx_odd | idx_last_word;
  assign second_hi_odd = idx_odd | idx_last_word;

  logic       second_valid_q;
  logic [3:0] second_slot_q;
  logic [8:0] second_even_addr_q;
  logic [8:0] second_odd_addr_q;
  logic       second_lo_odd_q;
  logic       second_hi_odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid_q <= 1'b0;
      second_slot_q <= 4'd0;
    end else begin
      second_valid_q <= strobe;
      second_slot_q <= strobe ? is_displayed : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      second_even_addr_q <= second_even_addr;
      second_odd_addr_q <= second_odd_addr;
      second_lo_odd_q <= second_lo_odd;
      second_hi_odd_q <= second_hi_odd;
    end
  end

  // Sample fields to the resampler, one cycle after the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_strobe <= 1'b0;
    end else begin
      tap_strobe <= strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      tap_frac <= frac;
      tap_dir <= s_dir;
      tap_first <= s_first;
      tap_last <= s_last;
      tap_lock <= s_lock;
      tap_blank <= ~(|is_displayed);
    end
  end

  // Read request of this cycle
  logic       read_valid;
  logic [3:0] read_slot;
  logic [8:0] read_even_addr;
  logic [8:0] read_odd_addr;
  logic       read_lo_odd;
  logic       read_hi_odd;

  assign read_valid = strobe | second_valid_q;
  assign read_slot = strobe ? is_displayed : second_slot_q;
  assign read_even_addr = strobe ? first_even_addr : second_even_addr_q;
  assign read_odd_addr = strobe ? first_odd_addr : second_odd_addr_q;
  assign read_lo_odd = strobe ? first_lo_odd : second_lo_odd_q;
  assign read_hi_odd = strobe ? first_hi_odd : second_hi_odd_q;

  // Read request while the banks are accessed, then while the data are captured
  logic       access_valid_q;
  logic [3:0] access_slot_q;
  logic       access_lo_odd_q;
  logic       access_hi_odd_q;
  logic       capture_valid_q;
  logic [3:0] capture_slot_q;
  logic       capture_lo_odd_q;
  logic       capture_hi_odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_slot_q <= 4'd0;
      capture_valid_q <= 1'b0;
      capture_slot_q <= 4'd0;
    end else begin
      access_valid_q <= read_valid;
      access_slot_q <= read_slot;
      capture_valid_q <= access_valid_q;
      capture_slot_q <= access_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    access_lo_odd_q <= read_lo_odd;
    access_hi_odd_q <= read_hi_odd;
    capture_lo_odd_q <= access_lo_odd_q;
    capture_hi_odd_q <= access_hi_odd_q;
  end

  // Banks, read capture at the pins
  // The read data arrive late in the cycle, so the capture flops take the macro's output
  // with no logic in front. Their clock runs only in the cycle after a read of their bank.
  logic [7:0][23:0] captured;
  logic [7:0]       read_bank;

  for (genvar n = 0; n < 8; n++) begin : g_bank
    logic        bank_write;
    logic        bank_read;
    logic [8:0]  bank_addr;
    logic [31:0] bank_read_data;
    logic        capture_clk;

    assign bank_write = write_bank_q[n];
    assign read_bank[n] = read_slot[n / 2];
    assign bank_read = read_bank[n];
    assign bank_addr = bank_write ? write_addr_q : ((n % 2) == 1 ? read_odd_addr : read_even_addr);

    sram_512x32 u_ram (
      .clk(clk),
      .men(bank_write | bank_read),
      .wen(bank_write),
      .ren(bank_read),
      .addr(bank_addr),
      .din({8'd0, write_data_q}),
      .dout(bank_read_data),
      .bist_en(bist_en),
      .bist_hold(bist_hold),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din)
    );

    assign bank_dout[32 * n +: 32] = bank_read_data;

    clock_gate u_capture_gate (
      .clk(clk),
      .en(access_slot_q[n / 2]),
      .scan_en(scan_en),
      .gclk(capture_clk)
    );

    logic [23:0] capture_q;

    always_ff @(posedge capture_clk) begin
      capture_q <= bank_read_data[23:0];
    end

    assign captured[n] = capture_q;
  end

  // Tap transport
  // The slot select is zero on a blanked sweep, so the taps and the samples are 0.
  logic [23:0] even_pixel;
  logic [23:0] odd_pixel;
  logic        transport_clk;

  always_comb begin
    even_pixel = 24'd0;
    odd_pixel = 24'd0;
    for (int s = 0; s < 4; s++) begin
      even_pixel = even_pixel | (capture_slot_q[s] ? captured[2 * s] : 24'd0);
      odd_pixel = odd_pixel | (capture_slot_q[s] ? captured[2 * s + 1] : 24'd0);
    end
  end

  clock_gate u_transport_gate (
    .clk(clk),
    .en(capture_valid_q),
    .scan_en(scan_en),
    .gclk(transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    tap_lo <= capture_lo_odd_q ? odd_pixel : even_pixel;
    tap_hi <= capture_hi_odd_q ? odd_pixel : even_pixel;
  end

  // Checks
  logic in_reset;

  assign in_reset = ~rst_n;

  a_strobe_spacing: assert property (@(posedge clk) disable iff (in_reset) strobe |=> !strobe);
  a_idx_in_line: assert property (@(posedge clk) disable iff (in_reset) strobe |-> idx <= LAST_PIXEL);
  a_no_bank_conflict: assert property (@(posedge clk) disable iff (in_reset) (write_bank_q & read_bank) == 8'd0);
  a_one_writing: assert property (@(posedge clk) disable iff (in_reset) $onehot0(is_writing));
  a_one_displayed: assert property (@(posedge clk) disable iff (in_reset) $onehot0(is_displayed));
  a_write_phase: assert property (@(posedge clk) disable iff (in_reset) !slot_event |=> $stable({write_pixel, write_addr_q, write_data_q, slot_state, complete_order}));
  a_write_current: assert property (@(posedge clk) disable iff (in_reset) write_bank_q != 8'd0 |-> {write_addr_q, write_data_q} == $past({write_x[9:1], fifo_data[23:0]}));
  a_count_phase: assert property (@(posedge clk) disable iff (in_reset) !count_event |=> $stable({drops, repeats, discards}));

endmodule
