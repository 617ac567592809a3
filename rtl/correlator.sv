// Correlator of forward and reverse luminance gradients
//
// Each window sample gives a luminance, and every fourth sample completes a
// gradient point over the eight samples around it. Forward points are written two to a word into the pair's profile bank,
// and after the last one the lag window is preloaded from that bank. Each reverse
// point is then multiplied by the LAGS forward points of the window at once, the
// products are summed per third of the line, and each third's sums are copied to
// a holding bank that the loop filter reads by lag.

`ifndef FORTEPIANO_LAGS
`define FORTEPIANO_LAGS 8  // lags of the correlator, set by each level's design description
`endif

module correlator #(
  parameter int LAGS = `FORTEPIANO_LAGS  // even, 8 to 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [23:0] smp_rgb,
  input  logic        smp_dir,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic        smp_lock,
  input  logic        pair_start,

  input  logic        bist_en,
  input  logic        bist_hold,
  input  logic        bist_men_prof,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [63:0] prof_dout,

  input  logic [4:0]  hold_addr,
  output logic [31:0] hold_data,
  output logic        third_done,
  output logic [1:0]  third_index,
  output logic        pair_valid,
  output logic        middle_detail
);

  localparam int WINDOW_SAMPLES = 1320;
  localparam int LAST_POINT = 329;
  localparam int THIRD_POINTS = 110;
  localparam logic signed [9:0] LAST_FETCH = 10'(LAST_POINT);
  localparam logic signed [9:0] FIRST_FETCH = 10'(LAST_POINT + LAGS / 2 - 1);

  // Sample input registers
  // The fields are read only while in_valid is high, so they load on the sample phase alone.
  logic        in_valid;
  logic [23:0] in_rgb;
  logic        in_dir;
  logic        in_first;
  logic        in_last;
  logic        in_lock;
  logic        input_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  clock_gate u_gate_input (
    .clk(clk),
    .en(smp_valid),
    .scan_en(scan_en),
    .gclk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_rgb <= '0;
      in_dir <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_lock <= 1'b0;
    end else if (smp_valid) begin
      in_rgb <= smp_rgb;
      in_dir <= smp_dir;
      in_first <= smp_first;
      in_last <= smp_last;
      in_lock <= smp_lock;
    end
  end

  // Window tracking
  // An unlocked sample closes the window for good, so its last point never comes.
  // The window registers and the luminance stage load only on samples that open or continue
  // a window. The luminance stage is read only under y_take, which needs such a sample.
  logic        window_open;
  logic [10:0] sample_count;
  logic        window_step;
  logic        take;
  logic [10:0] sample_index;
  logic        luma_clk;

  assign window_step = in_valid & (in_first | window_open);
  assign take = window_step & in_lock;
  assign sample_index = in_first ? 11'd0 : sample_count;

  clock_gate u_gate_luma (
    .clk(clk),
    .en(window_step),
    .scan_en(scan_en),
    .gclk(luma_clk)
  );

  always_ff @(posedge luma_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      sample_count <= '0;
    end else if (window_step) begin
      if (in_first) begin
        window_open <= in_lock & ~in_last;
        sample_count <= 11'd1;
      end else begin
        if (!in_lock || in_last || sample_count == 11'(WINDOW_SAMPLES - 1)) begin
          window_open <= 1'b0;
        end
        sample_count <= sample_count + 11'd1;
      end
    end
  end

  // Luminance
  logic [15:0] luma_sum;
  logic        y_take;
  logic [15:0] y_luma;
  logic [10:0] y_index;
  logic        y_dir;

  assign luma_sum = 16'd77 * 16'(in_rgb[23:16]) + 16'd150 * 16'(in_rgb[15:8])
                  + 16'd29 * 16'(in_rgb[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_take <= 1'b0;
    end else begin
      y_take <= take;
    end
  end

  always_ff @(posedge luma_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_luma <= '0;
      y_index <= '0;
      y_dir <= 1'b0;
    end else if (window_step) begin
      y_luma <= luma_sum;
      y_index <= sample_index;
      y_dir <= in_dir;
    end
  end

  // Gradient points
  // Point n is the sum of the four luminances after its centre minus the four
  // before it, so it spans eight samples and overlaps each neighbour by half. A
  // narrow feature then moves its weight to the next point as the line shifts,
  // instead of changing the sign of one point. With group sums taken over
  // samples 4m-2 to 4m+1, point n is group n+1 minus group n, complete with
  // sample 4n+5. The first group and the last one are cut short by the window
  // to two samples each, which count twice, so that a flat line gives points of
  // 0 at its ends too. Point 329 comes with the last sample. A group sum lies
  // within 261,120, and the floor shift by three leaves a point within +-32,640.
  logic [17:0]        group_sum;
  logic [17:0]        group_next;
  logic [17:0]        group_last;
  logic               last_sample;
  logic               group_end;
  logic               point_due;
  logic [17:0]        right_group;
  logic signed [18:0] rising;
  logic signed [18:0] oriented;
  logic               point_valid;
  logic signed [15:0] point_value;
  logic [8:0]         point_index;
  logic               point_forward;
  logic               point_clk;

  assign last_sample = y_index == 11'(WINDOW_SAMPLES - 1);
  assign group_next = (y_index[1:0] == 2'd2 || y_index == 11'd0) ? 18'(y_luma) : group_sum + 18'(y_luma);
  assign group_end = y_index[1:0] == 2'd1 || last_sample;
  assign point_due = group_end && y_index != 11'd1;
  assign right_group = last_sample ? {group_next[16:0], 1'b0} : group_next;
  assign rising = $signed({1'b0, right_group}) - $signed({1'b0, group_last});
  assign oriented = y_dir ? rising : -rising;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= y_take & point_due;
    end
  end

  clock_gate u_gate_point (
    .clk(clk),
    .en(y_take),
    .scan_en(scan_en),
    .gclk(point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= '0;
      group_last <= '0;
      point_value <= '0;
      point_index <= '0;
      point_forward <= 1'b0;
    end else if (y_take) begin
      group_sum <= group_next;
      if (group_end) begin
        group_last <= (y_index == 11'd1) ? {group_next[16:0], 1'b0} : group_next;
      end
      if (point_due) begin
        point_value <= 16'(oriented >>> 3);
        point_index <= last_sample ? y_index[10:2] : y_index[10:2] - 9'd1;
        point_forward <= y_dir;
      end
    end
  end

  // Pair bank and validity
  // The bank alternates at every pair start, so the first pair after reset uses bank 0.
  logic        bank;
  logic        write_start;
  logic        last_write;
  logic        even_load;
  logic [15:0] even_value;
  logic        even_clk;

  assign write_start = point_valid & point_forward & point_index[0];
  assign last_write = write_start & (point_index == 9'(LAST_POINT));
  assign even_load = point_valid & point_forward & ~point_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b1;
      pair_valid <= 1'b0;
    end else begin
      if (pair_start) begin
        bank <= ~bank;
      end
      if (pair_start) begin
        pair_valid <= 1'b0;
      end else if (last_write) begin
        pair_valid <= 1'b1;
      end
    end
  end

  clock_gate u_gate_even (
    .clk(clk),
    .en(even_load),
    .scan_en(scan_en),
    .gclk(even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_value <= '0;
    end else if (even_load) begin
      even_value <= point_value;
    end
  end

  // Lag window fetch
  // The last forward write loads the window with F(329 + LAGS/2 - 1) down to
  // F(329 - LAGS/2), and each multiply asks for the next lower point. Points
  // outside the line shift in as 0 without a read. A read takes four cycles
  // (command, macro edge, capture at the pins, shift).
  logic signed [9:0] fetch_index;
  logic [4:0]        fetch_credit;
  logic [1:0]        fetch_step;
  logic              fetch_busy;
  logic              fetch_active;
  logic              fetch_clk;
  logic              fetch_in_line;
  logic              read_start;
  logic              shift;
  logic [15:0]       shift_value;
  logic              issue;
  logic [31:0]       capture [2];

  assign fetch_busy = fetch_credit != '0;
  assign fetch_in_line = fetch_index >= 10'sd0 && fetch_index <= LAST_FETCH;
  assign read_start = fetch_busy & (fetch_step == 2'd0) & fetch_in_line & ~write_start;
  assign shift = fetch_busy & (((fetch_step == 2'd0) & ~fetch_in_line) | (fetch_step == 2'd3));

  // Every load of the fetch registers and of mem_addr needs a point, a waiting issue,
  // fetch credit or a read in progress.
  assign fetch_active = point_valid | issue_wait | fetch_busy | (fetch_step != 2'd0);

  clock_gate u_gate_fetch (
    .clk(clk),
    .en(fetch_active),
    .scan_en(scan_en),
    .gclk(fetch_clk)
  );

  always_comb begin
    shift_value = '0;
    if (fetch_in_line) begin
      shift_value = fetch_index[0] ? capture[bank][31:16] : capture[bank][15:0];
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_credit <= '0;
      fetch_step <= '0;
    end else begin
      if (last_write) begin
        fetch_index <= FIRST_FETCH;
      end else if (shift && fetch_index >= 10'sd0) begin
        fetch_index <= fetch_index - 10'sd1;
      end

      if (last_write) begin
        fetch_credit <= 5'(LAGS);
      end else if (issue) begin
        fetch_credit <= fetch_credit + 5'd1;
      end else if (shift) begin
        fetch_credit <= fetch_credit - 5'd1;
      end

      if (read_start || fetch_step != 2'd0) begin
        fetch_step <= fetch_step + 2'd1;
      end
    end
  end

  // Profile banks
  // Read data go straight into flops at the pins.
  logic [1:0]  mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [31:0] mem_din;
  logic [31:0] mem_dout [2];

  assign mem_din = {point_value, even_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= '0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_men[0] <= (write_start | read_start) & ~bank;
      mem_men[1] <= (write_start | read_start) & bank;
      mem_wen <= write_start;
      mem_ren <= read_start;
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else if (write_start) begin
      mem_addr <= point_index[8:1];
    end else if (read_start) begin
      mem_addr <= fetch_index[8:1];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_profile
    sram_256x32 u_ram (
      .clk(clk),
      .men(mem_men[b]),
      .wen(mem_wen),
      .ren(mem_ren),
      .addr(mem_addr),
      .din(mem_din),
      .dout(mem_dout[b]),
      .bist_en(bist_en),
      .bist_hold(bist_hold),
      .bist_men(bist_men_prof),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din)
    );

    assign prof_dout[32 * b +: 32] = mem_dout[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[b] <= '0;
      end else begin
        capture[b] <= mem_dout[b];
      end
    end
  end

  // Multiply issue, once the window is complete
  logic       point_reverse;
  logic       issue_wait;
  logic       issue_request;
  logic       third_last;
  logic [1:0] point_third;

  assign point_reverse = point_valid & ~point_forward;
  assign issue_request = point_reverse | issue_wait;
  assign issue = issue_request & ~fetch_busy;

  assign third_last = point_index == 9'(THIRD_POINTS - 1) || point_index == 9'(2 * THIRD_POINTS - 1)
                      || point_index == 9'(LAST_POINT);

  always_comb begin
    if (point_index < 9'(THIRD_POINTS)) begin
      point_third = 2'd2;
    end else if (point_index < 9'(2 * THIRD_POINTS)) begin
      point_third = 2'd1;
    end else begin
      point_third = 2'd0;
    end
  end

  // Detail in the middle third
  // A black or flat line gives middle points of 0 alone, so a pair with such a
  // line tells the loop filter nothing of the pairing through its third 1.
  logic forward_detail;
  logic reverse_detail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_detail <= 1'b0;
      reverse_detail <= 1'b0;
    end else if (pair_start) begin
      forward_detail <= 1'b0;
      reverse_detail <= 1'b0;
    end else if (point_valid && point_third == 2'd1 && point_value != '0) begin
      if (point_forward) begin
        forward_detail <= 1'b1;
      end else begin
        reverse_detail <= 1'b1;
      end
    end
  end

  assign middle_detail = forward_detail & reverse_detail;

  // Accumulate and copy control
  // The sums clear as they are copied, and after each pair start in case a window
  // broke off. The pair start is registered first, so that no input of the gated
  // sums changes on the edge that loads them.
  logic       pair_start_q;
  logic       sum_enable;
  logic       sum_clear;
  logic       sum_last;
  logic [1:0] sum_third;
  logic       copy_enable;
  logic [1:0] copy_third;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_start_q <= 1'b0;
      issue_wait <= 1'b0;
      sum_enable <= 1'b0;
      sum_last <= 1'b0;
      sum_third <= '0;
      copy_enable <= 1'b0;
      copy_third <= '0;
      third_done <= 1'b0;
      third_index <= '0;
    end else begin
      pair_start_q <= pair_start;
      issue_wait <= issue_request & ~issue;
      sum_enable <= issue;
      if (issue) begin
        sum_last <= third_last;
        sum_third <= point_third;
      end
      copy_enable <= sum_enable & sum_last;
      if (sum_enable) begin
        copy_third <= sum_third;
      end
      third_done <= copy_enable;
      if (copy_enable) begin
        third_index <= copy_third;
      end
    end
  end

  assign sum_clear = copy_enable | pair_start_q;

  // Clock gates of the lag registers
  logic window_clk;
  logic product_clk;
  logic sum_clk;
  logic hold_clk;

  clock_gate u_gate_window (
    .clk(clk),
    .en(shift),
    .scan_en(scan_en),
    .gclk(window_clk)
  );

  clock_gate u_gate_product (
    .clk(clk),
    .en(issue),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  clock_gate u_gate_sum (
    .clk(clk),
    .en(sum_enable | sum_clear),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  clock_gate u_gate_hold (
    .clk(clk),
    .en(copy_enable),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  // Lags
  // Lag l holds F(k + l - LAGS/2) while reverse point k is multiplied. The
  // product is kept in carry-save form for one cycle, and the accumulator adds
  // both rows, so the array and the carry-propagate add each get a cycle. The
  // product registers need no reset, because only issued products are summed.
  logic [15:0] window [LAGS];
  logic [31:0] product_sum [LAGS];
  logic [31:0] product_carry [LAGS];
  logic [31:0] lag_sum [LAGS];
  logic [31:0] hold [LAGS];

  for (genvar l = 0; l < LAGS; l++) begin : g_lag
    logic [31:0] array_sum;
    logic [31:0] array_carry;

    if (l == 0) begin : g_entry
      always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
          window[l] <= '0;
        end else begin
          window[l] <= shift_value;
        end
      end
    end else begin : g_shift
      always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
          window[l] <= '0;
        end else begin
          window[l] <= window[l - 1];
        end
      end
    end

    bw_mul_trunc u_mul (
      .a(window[l]),
      .b(point_value),
      .sum(array_sum),
      .carry(array_carry)
    );

    always_ff @(posedge product_clk) begin
      product_sum[l] <= array_sum;
      product_carry[l] <= array_carry;
    end

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        lag_sum[l] <= '0;
      end else if (sum_clear) begin
        lag_sum[l] <= '0;
      end else begin
        lag_sum[l] <= lag_sum[l] + product_sum[l] + product_carry[l];
      end
    end

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold[l] <= '0;
      end else begin
        hold[l] <= lag_sum[l];
      end
    end
  end

  // Holding bank read, one cycle after the address
  // The loop filter reads hold_data only in its scan. The scan addresses word 0 in the cycle
  // after third_done, then counts hold_addr up from 0, so the read register loads only in
  // that cycle and while hold_addr is not 0.
  logic [31:0] hold_pick;
  logic        third_done_q;
  logic        hold_read;
  logic        hold_data_clk;

  always_comb begin
    hold_pick = '0;
    for (int l = 0; l < LAGS; l++) begin
      if (hold_addr == 5'(l)) begin
        hold_pick = hold[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third_done_q <= 1'b0;
    end else begin
      third_done_q <= third_done;
    end
  end

  assign hold_read = third_done_q | (hold_addr != 5'd0);

  clock_gate u_gate_hold_data (
    .clk(clk),
    .en(hold_read),
    .scan_en(scan_en),
    .gclk(hold_data_clk)
  );

  always_ff @(posedge hold_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
    end else if (hold_read) begin
      hold_data <= hold_pick;
    end
  end

  // Checks
  logic in_reset;

  assign in_reset = ~rst_n;

  a_input_phase: assert property (@(posedge clk) disable iff (in_reset) !smp_valid |=> $stable({in_rgb, in_dir, in_first, in_last, in_lock}));
  a_input_current: assert property (@(posedge clk) disable iff (in_reset) in_valid |-> {in_rgb, in_dir, in_first, in_last, in_lock} == $past({smp_rgb, smp_dir, smp_first, smp_last, smp_lock}));
  a_luma_phase: assert property (@(posedge clk) disable iff (in_reset) !window_step |=> $stable({window_open, sample_count, y_luma, y_index, y_dir}));
  a_luma_current: assert property (@(posedge clk) disable iff (in_reset) y_take |-> {y_luma, y_index, y_dir} == $past({luma_sum, sample_index, in_dir}));
  a_point_phase: assert property (@(posedge clk) disable iff (in_reset) !y_take |=> $stable({group_sum, group_last, point_value, point_index, point_forward}));
  a_point_current: assert property (@(posedge clk) disable iff (in_reset) point_valid |-> {point_value, point_forward} == $past({16'(oriented >>> 3), y_dir}));
  a_even_phase: assert property (@(posedge clk) disable iff (in_reset) !even_load |=> $stable(even_value));
  a_fetch_phase: assert property (@(posedge clk) disable iff (in_reset) !fetch_active |=> $stable({fetch_index, fetch_credit, fetch_step, mem_addr}));
  a_hold_data_phase: assert property (@(posedge clk) disable iff (in_reset) !hold_read |=> $stable(hold_data));
  a_hold_data_current: assert property (@(posedge clk) disable iff (in_reset) hold_addr != 5'd0 |-> hold_data == $past(hold_pick));

endmodule
