// Reset synchronizers of every domain, with the soft resets and the pixel FIFO's shared reset.
// Each synchronizer asserts with its source and releases after two edges of its own clock. The
// laser group's synchronizer asserts on a clk_core edge as well, and the soft resets are gated off in test
// mode. Both FIFO sides are reset from the OR of the video and the datapath resets, and each side
// releases through its own synchronizer.

module resets (
  input  logic clk_core,
  input  logic vid_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_rst_video,
  input  logic soft_rst_core,
  output logic rst_vid_n,
  output logic rst_fifo_wr_n,
  output logic rst_fifo_rd_n,
  output logic rst_dp_n,
  output logic rst_laser_n,
  output logic rst_core_n,
  output logic rst_ring_n
);

  // Sources
  logic video_source_n;
  logic datapath_source_n;
  logic fifo_source_n;

  assign video_source_n = rst_n & ~(soft_rst_video & ~test_mode);
  assign datapath_source_n = rst_n & ~(soft_rst_core & ~test_mode);
  assign fifo_source_n = video_source_n & datapath_source_n;

  // rst_n alone
  reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  reset_sync u_reset_ring (
    .clk(ring_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_ring_n)
  );

  // With the soft resets
  reset_sync u_reset_video (
    .clk(vid_clk),
    .rst_n_in(video_source_n),
    .test_mode(test_mode),
    .rst_n_out(rst_vid_n)
  );

  reset_sync u_reset_datapath (
    .clk(clk_core),
    .rst_n_in(datapath_source_n),
    .test_mode(test_mode),
    .rst_n_out(rst_dp_n)
  );

  // The laser group takes its reset synchronously. A reset that fell next to a
  // clk_core edge would reach the D pins of las_clk_q and the pad flops inside
  // their window, so it is sampled like data and asserts two edges late.
  reset_sync_clocked u_reset_laser (
    .clk(clk_core),
    .rst_n_in(datapath_source_n),
    .test_mode(test_mode),
    .rst_n_out(rst_laser_n)
  );

  // Pixel FIFO, one source for both sides
  reset_sync u_reset_fifo_write (
    .clk(vid_clk),
    .rst_n_in(fifo_source_n),
    .test_mode(test_mode),
    .rst_n_out(rst_fifo_wr_n)
  );

  reset_sync u_reset_fifo_read (
    .clk(clk_core),
    .rst_n_in(fifo_source_n),
    .test_mode(test_mode),
    .rst_n_out(rst_fifo_rd_n)
  );

endmodule
