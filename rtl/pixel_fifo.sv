// Asynchronous FIFO of 16 pixel words from vid_clk to clk_core.
// Each side keeps a binary pointer and passes it across in Gray code through two synchronizer
// flops, and a write into a full FIFO is dropped. The read side moves the oldest word into an
// output register whenever one is waiting and the register is free or being popped. Both sides
// are reset from one source, so a reset of either domain clears both pointers at once.

module pixel_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [24:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [24:0] rd_data,
  input  logic        scan_en
);

  localparam int DEPTH = 16;

  logic [4:0] rd_gray;
  logic [4:0] wr_gray;

  // Write pointer
  logic [4:0] wr_binary;
  logic [4:0] wr_binary_next;
  logic [4:0] rd_gray_synced;
  logic       full;
  logic       push;

  sync_2ff #(.WIDTH(5)) u_sync_rd_gray (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_synced)
  );

  assign full = wr_gray == {~rd_gray_synced[4:3], rd_gray_synced[2:0]};
  assign push = wr_valid & ~full;
  assign wr_binary_next = wr_binary + {4'd0, push};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Storage, one clock gate per word
  logic [24:0] stored [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [24:0] word;

    clock_gate u_gate (
      .clk(wr_clk),
      .en(push && wr_binary[3:0] == 4'(i)),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    // Written words are read only once the synchronized pointer covers them, so no reset
    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign stored[i] = word;
  end

  // Read pointer and output register
  logic [4:0] rd_binary;
  logic [4:0] rd_binary_next;
  logic [4:0] wr_gray_synced;
  logic       empty;
  logic       load;

  sync_2ff #(.WIDTH(5)) u_sync_wr_gray (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_synced)
  );

  assign empty = rd_gray == wr_gray_synced;
  assign load = ~empty & (~rd_valid | rd_pop);
  assign rd_binary_next = rd_binary + {4'd0, load};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
      rd_valid <= load | (rd_valid & ~rd_pop);
      if (load) begin
        rd_data <= stored[rd_binary[3:0]];
      end
    end
  end

endmodule
