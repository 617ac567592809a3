// Memory BIST, March C- on all ten SRAMs at once through their BIST ports.
// A rising edge of mbist_start starts the test only while both soft resets hold the datapath,
// and is refused otherwise. We switch the BIST port in and out with an idle cycle on each side
// of the change of bist_en. Each read is reduced per SRAM in the cycle after it and checked
// against its background in the next, and the profile banks take part for addresses 0 to 255.
// All but the read reduction run on a clock gated off while no test runs and mbist_start is
// unchanged, so the edge detector and the refusal flag still see every change of the request.

module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mbist_start,
  input  logic         soft_rst_video,
  input  logic         soft_rst_core,
  input  logic [255:0] bank_dout,
  input  logic [63:0]  prof_dout,
  output logic         bist_en,
  output logic         bist_hold,
  output logic         bist_men,
  output logic         bist_men_prof,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic [31:0]  bist_din,
  output logic         mbist_busy,
  output logic         mbist_done,
  output logic         mbist_pass,
  output logic         mbist_refused,
  output logic [9:0]   mbist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER_IDLE,
    ENTER_HOLD,
    MARCH,
    LEAVE_HOLD,
    LEAVE_IDLE
  } state_t;

  // March C- is up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  state_t     state_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic       second;
  logic       second_next;
  logic [8:0] address;
  logic [8:0] address_next;

  // Request
  logic start_previous;
  logic start_edge;
  logic both_held;
  logic accept;
  logic refuse;

  assign start_edge = mbist_start & ~start_previous;
  assign both_held = soft_rst_video & soft_rst_core;
  assign accept = start_edge & both_held & (state == IDLE);
  assign refuse = start_edge & ~both_held;

  // Engine clock
  logic running;
  logic start_change;
  logic march_enable;
  logic march_clk;

  assign running = state != IDLE;
  assign start_change = mbist_start != start_previous;
  assign march_enable = running | start_change;

  clock_gate u_gate_march (
    .clk(clk),
    .en(march_enable),
    .scan_en(scan_en),
    .gclk(march_clk)
  );

  // March sequencing
  logic two_operations;
  logic downward;
  logic last_address;
  logic last_operation;
  logic write_next;
  logic access_next;
  logic write_ones;

  assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
  assign downward = element == 3'd3 || element == 3'd4;
  assign last_address = downward ? address == 9'd0 : address == 9'd511;
  assign last_operation = element == LAST_ELEMENT && last_address;

  always_comb begin
    state_next = state;
    element_next = element;
    second_next = second;
    address_next = address;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = ENTER_IDLE;
        end
      end
      ENTER_IDLE: begin
        state_next = ENTER_HOLD;
      end
      ENTER_HOLD: begin
        state_next = MARCH;
        element_next = 3'd0;
        second_next = 1'b0;
        address_next = 9'd0;
      end
      MARCH: begin
        if (last_operation) begin
          state_next = LEAVE_HOLD;
        end else if (two_operations && !second) begin
          second_next = 1'b1;
        end else if (last_address) begin
          second_next = 1'b0;
          element_next = element + 3'd1;
          address_next = (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
        end else begin
          second_next = 1'b0;
          address_next = downward ? address - 9'd1 : address + 9'd1;
        end
      end
      LEAVE_HOLD: begin
        state_next = LEAVE_IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Registered operation, with a read first and a write second in each pair
  assign access_next = state_next == MARCH;
  assign write_next = element_next == 3'd0 || second_next;

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      start_previous <= 1'b0;
      bist_en <= 1'b0;
      bist_hold <= 1'b0;
      bist_men <= 1'b0;
      bist_men_prof <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      write_ones <= 1'b0;
    end else begin
      if (start_change) begin
        start_previous <= mbist_start;
      end
      if (running || accept) begin
        state <= state_next;
        element <= element_next;
        second <= second_next;
        address <= address_next;
        bist_en <= state_next == ENTER_HOLD || state_next == MARCH || state_next == LEAVE_HOLD;
        bist_hold <= state_next != IDLE && state_next != MARCH;
        bist_men <= access_next;
        bist_men_prof <= access_next & ~address_next[8];
        bist_wen <= access_next & write_next;
        bist_ren <= access_next & ~write_next;
        write_ones <= element_next[0];
      end
    end
  end

  assign bist_addr = address;
  assign bist_din = {32{write_ones}};

  // Read data reduced per SRAM at the pins, so the macro's late output meets only a short tree
  logic [9:0] any_one;
  logic [9:0] all_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_one <= '0;
      all_one <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        any_one[n] <= |bank_dout[32*n +: 32];
        all_one[n] <= &bank_dout[32*n +: 32];
      end
      for (int n = 0; n < 2; n++) begin
        any_one[8 + n] <= |prof_dout[32*n +: 32];
        all_one[8 + n] <= &prof_dout[32*n +: 32];
      end
    end
  end

  // Read check, two cycles after the read edge
  // A read expects the complement of what its element writes.
  logic       read_done;
  logic       read_profile;
  logic       read_ones;
  logic       check;
  logic       check_profile;
  logic       expect_ones;
  logic [9:0] mismatch;
  logic [9:0] fail_next;

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_profile <= 1'b0;
      read_ones <= 1'b0;
      check <= 1'b0;
      check_profile <= 1'b0;
      expect_ones <= 1'b0;
    end else if (running) begin
      read_done <= bist_ren;
      read_profile <= bist_men_prof & bist_ren;
      read_ones <= ~write_ones;
      check <= read_done;
      check_profile <= read_profile;
      expect_ones <= read_ones;
    end
  end

  assign mismatch = expect_ones ? ~all_one : any_one;
  assign fail_next = mbist_fail | ({10{check}} & {{2{check_profile}}, 8'hFF} & mismatch);

  // Results
  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
      mbist_refused <= 1'b0;
      mbist_fail <= '0;
    end else if (accept) begin
      mbist_busy <= 1'b1;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
      mbist_refused <= 1'b0;
      mbist_fail <= '0;
    end else begin
      if (refuse) begin
        mbist_refused <= 1'b1;
      end
      if (running) begin
        mbist_fail <= fail_next;
        if (state == LEAVE_IDLE) begin
          mbist_busy <= 1'b0;
          mbist_done <= 1'b1;
          mbist_pass <= fail_next == '0;
        end
      end
    end
  end

  // Checks
  // Outside a test the gated registers hold what a free clock would load into them again.
  logic in_reset;

  assign in_reset = ~rst_n;

  a_idle_at_rest: assert property (@(posedge clk) disable iff (in_reset) state == IDLE |-> (!bist_en && !bist_hold && !bist_men && !bist_men_prof && !bist_wen && !bist_ren && !read_done && !read_profile && !check && !check_profile && write_ones == element[0]));
  a_start_followed: assert property (@(posedge clk) disable iff (in_reset) 1'b1 |=> start_previous == $past(mbist_start));
  a_refusal_kept: assert property (@(posedge clk) disable iff (in_reset) refuse |=> mbist_refused);
  a_march_clock: assert property (@(posedge march_clk) disable iff (in_reset) march_enable || scan_en);

endmodule
