// Correlator of forward and reverse luminance gradients
//
// Each window sample gives a luminance, and each group of four gives a gradient
// point. Forward points are written two to a word into the pair's profile bank,
// and after the last one the lag window is preloaded from that bank. Each reverse
// point is then multiplied by the LAGS forward points of the window at once, the
// products are summed per third of the line, and each third's sums are copied to
// a holding bank that the loop filter reads by lag.

module correlator #(
  parameter int LAGS = 16  // even, 8 to 24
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
  output logic        pair_valid
);

  localparam int WINDOW_SAMPLES = 1320;
  localparam int LAST_POINT = 329;
  localparam int THIRD_POINTS = 110;
  localparam logic signed [9:0] LAST_FETCH = 10'(LAST_POINT);
  localparam logic signed [9:0] FIRST_FETCH = 10'(LAST_POINT + LAGS / 2 - 1);

  // Sample input registers
  logic        in_valid;
  logic [23:0] in_rgb;
  logic        in_dir;
  logic        in_first;
  logic        in_last;
  logic        in_lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_rgb <= '0;
      in_dir <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_lock <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_rgb <= smp_rgb;
      in_dir <= smp_dir;
      in_first <= smp_first;
      in_last <= smp_last;
      in_lock <= smp_lock;
    end
  end

  // Window tracking
  // An unlocked sample closes the window for good, so its last point never comes.
  logic        window_open;
  logic [10:0] sample_count;
  logic        take;
  logic [10:0] sample_index;

  assign take = in_valid & in_lock & (in_first | window_open);
  assign sample_index = in_first ? 11'd0 : sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      sample_count <= '0;
    end else if (in_valid) begin
      if (in_first) begin
        window_open <= in_lock & ~in_last;
        sample_count <= 11'd1;
      end else if (window_open) begin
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
  logic [7:0]  y_luma;
  logic [10:0] y_index;
  logic        y_dir;

  assign luma_sum = 16'd77 * 16'(in_rgb[23:16]) + 16'd150 * 16'(in_rgb[15:8])
                  + 16'd29 * 16'(in_rgb[7:0]) + 16'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_take <= 1'b0;
      y_luma <= '0;
      y_index <= '0;
      y_dir <= 1'b0;
    end else begin
      y_take <= take;
      y_luma <= 8'(luma_sum >> 8);
      y_index <= sample_index;
      y_dir <= in_dir;
    end
  end

  // Gradient points
  // A point is kept as its value / 64, because its six low bits are always 0.
  logic signed [9:0] luma_term;
  logic signed [9:0] group_sum;
  logic signed [9:0] group_next;
  logic              point_valid;
  logic signed [9:0] point_value;
  logic [8:0]        point_index;
  logic              point_forward;

  assign luma_term = (y_index[1] == y_dir) ? $signed({2'b00, y_luma}) : -$signed({2'b00, y_luma});
  assign group_next = (y_index[1:0] == 2'd0) ? luma_term : group_sum + luma_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= '0;
      point_valid <= 1'b0;
      point_value <= '0;
      point_index <= '0;
      point_forward <= 1'b0;
    end else begin
      point_valid <= y_take & (y_index[1:0] == 2'd3);
      if (y_take) begin
        group_sum <= group_next;
      end
      if (y_take && y_index[1:0] == 2'd3) begin
        point_value <= group_next;
        point_index <= y_index[10:2];
        point_forward <= y_dir;
      end
    end
  end

  // Pair bank and validity
  // The bank alternates at every pair start, so the first pair after reset uses bank 0.
  logic       bank;
  logic       write_start;
  logic       last_write;
  logic [9:0] even_value;

  assign write_start = point_valid & point_forward & point_index[0];
  assign last_write = write_start & (point_index == 9'(LAST_POINT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b1;
      pair_valid <= 1'b0;
      even_value <= '0;
    end else begin
      if (pair_start) begin
        bank <= ~bank;
      end
      if (pair_start) begin
        pair_valid <= 1'b0;
      end else if (last_write) begin
        pair_valid <= 1'b1;
      end
      if (point_valid && point_forward && !point_index[0]) begin
        even_value <= point_value;
      end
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
  logic              fetch_in_line;
  logic              read_start;
  logic              shift;
  logic [9:0]        shift_value;
  logic              issue;
  logic [19:0]       capture [2];

  assign fetch_busy = fetch_credit != '0;
  assign fetch_in_line = fetch_index >= 10'sd0 && fetch_index <= LAST_FETCH;
  assign read_start = fetch_busy & (fetch_step == 2'd0) & fetch_in_line & ~write_start;
  assign shift = fetch_busy & (((fetch_step == 2'd0) & ~fetch_in_line) | (fetch_step == 2'd3));

  always_comb begin
    shift_value = '0;
    if (fetch_in_line) begin
      shift_value = fetch_index[0] ? capture[bank][19:10] : capture[bank][9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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
  // Read data go straight into flops at the pins, which keep the bits in use.
  logic [1:0]  mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [31:0] mem_din;
  logic [31:0] mem_dout [2];

  assign mem_din = {point_value, 6'd0, even_value, 6'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= '0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_men[0] <= (write_start | read_start) & ~bank;
      mem_men[1] <= (write_start | read_start) & bank;
      mem_wen <= write_start;
      mem_ren <= read_start;
      if (write_start) begin
        mem_addr <= point_index[8:1];
      end else if (read_start) begin
        mem_addr <= fetch_index[8:1];
      end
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
        capture[b] <= {mem_dout[b][31:22], mem_dout[b][15:6]};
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
  // Lag l holds F(k + l - LAGS/2) while reverse point k is multiplied. Both
  // operands are multiples of 64, so every product and sum is one as well. The
  // sums keep bits 31:6 only, and the product registers have no reset, so that
  // synthesis can drop the bits that the zero operand bits hold constant.
  logic [9:0]  window [LAGS];
  logic [31:0] product_sum [LAGS];
  logic [31:0] product_carry [LAGS];
  logic [25:0] lag_sum [LAGS];
  logic [25:0] hold [LAGS];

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
      .a({window[l], 6'd0}),
      .b({point_value, 6'd0}),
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
        lag_sum[l] <= lag_sum[l] + product_sum[l][31:6] + product_carry[l][31:6];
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
  logic [25:0] hold_pick;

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
      hold_data <= '0;
    end else begin
      hold_data <= {hold_pick, 6'd0};
    end
  end

endmodule
