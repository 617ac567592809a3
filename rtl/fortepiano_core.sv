// Fortepiano-LBS core, the units with their resets and the scan-out placeholders

`ifndef FORTEPIANO_LAGS
`define FORTEPIANO_LAGS 8  // lags of the correlator, set by each level's design description
`endif

module fortepiano_core #(
  parameter int LAGS = `FORTEPIANO_LAGS  // even, 8 to 24
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        vid_clk,
  input  logic [11:0] vid_data,
  input  logic        vid_de,
  input  logic        vid_hsync,
  input  logic        vid_vsync,
  output logic        las_clk,
  output logic        las_valid,
  output logic [23:0] las_data,
  input  logic        ring_clk,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,
  input  logic        mir_zc,
  input  logic        mir_lock
);

  // Resets
  logic rst_vid_n;
  logic rst_fifo_wr_n;
  logic rst_fifo_rd_n;
  logic rst_dp_n;
  logic rst_laser_n;
  logic rst_core_n;
  logic rst_ring_n;

  // Control and status
  logic        out_en;
  logic        loop_en;
  logic        soft_rst_video;
  logic        soft_rst_core;
  logic        mbist_start;
  logic [7:0]  min_peak;
  logic [2:0]  ambiguity;
  logic [15:0] gain;
  logic [15:0] loop_gains;
  logic [15:0] phase_offset;
  logic [7:0]  drops;
  logic [7:0]  repeats;
  logic [7:0]  discards;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic        mbist_refused;
  logic [9:0]  mbist_fail;

  // Memory BIST bundle
  logic         bist_en;
  logic         bist_hold;
  logic         bist_men;
  logic         bist_men_prof;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [31:0]  bist_din;
  logic [255:0] bank_dout;
  logic [63:0]  prof_dout;

  // Video and FIFO
  logic        pix_valid;
  logic [23:0] pix_data;
  logic        pix_start;
  logic        fifo_valid;
  logic [24:0] fifo_data;
  logic        fifo_pop;

  // Position
  logic        strobe;
  logic [9:0]  idx;
  logic [7:0]  frac;
  logic        s_dir;
  logic        s_first;
  logic        s_last;
  logic        s_lock;
  logic        sweep_start;
  logic        pair_start;
  logic        sweep_dir;
  logic        locked;
  logic [15:0] grid_lag;
  logic        grid_valid;
  logic [27:0] corr_phase_applied;
  logic [15:0] offset_applied;
  logic [19:0] inc_now;
  logic [15:0] corr_nl_applied;
  logic        las_phase;

  // Taps
  logic        tap_strobe;
  logic [7:0]  tap_frac;
  logic        tap_dir;
  logic        tap_first;
  logic        tap_last;
  logic        tap_lock;
  logic        tap_blank;
  logic [23:0] tap_lo;
  logic [23:0] tap_hi;

  // Samples
  logic        smp_valid;
  logic [23:0] smp_rgb;
  logic        smp_dir;
  logic        smp_first;
  logic        smp_last;
  logic        smp_lock;
  logic        smp_blank;

  // Correlator and loop
  logic        third_done;
  logic [1:0]  third_index;
  logic        pair_valid;
  logic        middle_detail;
  logic [31:0] hold_data;
  logic [4:0]  hold_addr;
  logic [27:0] corr_phase;
  logic [15:0] corr_nl;
  logic [2:0]  accepted;
  logic [2:0]  ambiguous;
  logic [15:0] residual;

  // Position outputs that no unit reads
  logic unused_position;

  assign unused_position = sweep_dir;

  // Scan-out placeholders
  logic [11:0] scan_out;

  for (genvar i = 0; i < 12; i++) begin : g_scan
    scan_tie u_tail (
      .out(scan_out[i])
    );
  end

  resets u_resets (
    .clk_core(clk_core),
    .vid_clk(vid_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .soft_rst_video(soft_rst_video),
    .soft_rst_core(soft_rst_core),
    .rst_vid_n(rst_vid_n),
    .rst_fifo_wr_n(rst_fifo_wr_n),
    .rst_fifo_rd_n(rst_fifo_rd_n),
    .rst_dp_n(rst_dp_n),
    .rst_laser_n(rst_laser_n),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n)
  );

  video_in u_video_in (
    .vid_clk(vid_clk),
    .rst_n(rst_vid_n),
    .vid_data(vid_data),
    .vid_de(vid_de),
    .vid_hsync(vid_hsync),
    .vid_vsync(vid_vsync),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_start(pix_start)
  );

  pixel_fifo u_pixel_fifo (
    .wr_clk(vid_clk),
    .wr_rst_n(rst_fifo_wr_n),
    .wr_valid(pix_valid),
    .wr_data({pix_start, pix_data}),
    .rd_clk(clk_core),
    .rd_rst_n(rst_fifo_rd_n),
    .rd_pop(fifo_pop),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .scan_en(scan_en)
  );

  line_store u_line_store (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .sweep_start(sweep_start),
    .strobe(strobe),
    .idx(idx),
    .frac(frac),
    .s_dir(s_dir),
    .s_first(s_first),
    .s_last(s_last),
    .s_lock(s_lock),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .tap_strobe(tap_strobe),
    .tap_frac(tap_frac),
    .tap_dir(tap_dir),
    .tap_first(tap_first),
    .tap_last(tap_last),
    .tap_lock(tap_lock),
    .tap_blank(tap_blank),
    .tap_lo(tap_lo),
    .tap_hi(tap_hi),
    .drops(drops),
    .repeats(repeats),
    .discards(discards),
    .bank_dout(bank_dout)
  );

  position_gen u_position_gen (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .mir_zc(mir_zc),
    .mir_lock(mir_lock),
    .las_phase(las_phase),
    .gain(gain),
    .phase_offset(phase_offset),
    .corr_phase(corr_phase),
    .corr_nl(corr_nl),
    .strobe(strobe),
    .idx(idx),
    .frac(frac),
    .s_dir(s_dir),
    .s_first(s_first),
    .s_last(s_last),
    .s_lock(s_lock),
    .sweep_start(sweep_start),
    .pair_start(pair_start),
    .sweep_dir(sweep_dir),
    .locked(locked),
    .grid_lag(grid_lag),
    .grid_valid(grid_valid),
    .corr_phase_applied(corr_phase_applied),
    .corr_nl_applied(corr_nl_applied),
    .offset_applied(offset_applied),
    .inc_now(inc_now)
  );

  resampler u_resampler (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .tap_strobe(tap_strobe),
    .tap_frac(tap_frac),
    .tap_dir(tap_dir),
    .tap_first(tap_first),
    .tap_last(tap_last),
    .tap_lock(tap_lock),
    .tap_blank(tap_blank),
    .tap_lo(tap_lo),
    .tap_hi(tap_hi),
    .smp_valid(smp_valid),
    .smp_rgb(smp_rgb),
    .smp_dir(smp_dir),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_lock(smp_lock),
    .smp_blank(smp_blank)
  );

  laser_out u_laser_out (
    .clk(clk_core),
    .rst_n(rst_laser_n),
    .smp_valid(smp_valid),
    .smp_rgb(smp_rgb),
    .smp_lock(smp_lock),
    .smp_blank(smp_blank),
    .out_en(out_en),
    .test_mode(test_mode),
    .scan_out(scan_out),
    .las_clk(las_clk),
    .las_valid(las_valid),
    .las_data(las_data),
    .las_phase(las_phase)
  );

  correlator #(
    .LAGS(LAGS)
  ) u_correlator (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_rgb(smp_rgb),
    .smp_dir(smp_dir),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_lock(smp_lock),
    .pair_start(pair_start),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men_prof(bist_men_prof),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din),
    .hold_addr(hold_addr),
    .third_done(third_done),
    .third_index(third_index),
    .pair_valid(pair_valid),
    .middle_detail(middle_detail),
    .hold_data(hold_data),
    .prof_dout(prof_dout)
  );

  loop_filter #(
    .LAGS(LAGS)
  ) u_loop_filter (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .third_done(third_done),
    .third_index(third_index),
    .pair_valid(pair_valid),
    .middle_detail(middle_detail),
    .hold_data(hold_data),
    .grid_lag(grid_lag),
    .grid_valid(grid_valid),
    .pair_start(pair_start),
    .sweep_start(sweep_start),
    .locked(locked),
    .applied_corr(corr_phase_applied),
    .applied_offset(offset_applied),
    .inc(inc_now),
    .loop_en(loop_en),
    .min_peak(min_peak),
    .ambiguity(ambiguity),
    .loop_gains(loop_gains),
    .hold_addr(hold_addr),
    .corr_phase(corr_phase),
    .corr_nl(corr_nl),
    .accepted(accepted),
    .ambiguous(ambiguous),
    .residual(residual)
  );

  reg_ring u_reg_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .out_en(out_en),
    .loop_en(loop_en),
    .soft_rst_video(soft_rst_video),
    .soft_rst_core(soft_rst_core),
    .mbist_start(mbist_start),
    .min_peak(min_peak),
    .ambiguity(ambiguity),
    .gain(gain),
    .loop_gains(loop_gains),
    .phase_offset(phase_offset),
    .drops(drops),
    .repeats(repeats),
    .discards(discards),
    .locked(locked),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .mbist_refused(mbist_refused),
    .accepted(accepted),
    .ambiguous(ambiguous),
    .mbist_fail(mbist_fail),
    .corr_phase_applied(corr_phase_applied[27:12]),
    .corr_nl_applied(corr_nl_applied),
    .residual(residual)
  );

  mbist u_mbist (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .mbist_start(mbist_start),
    .soft_rst_video(soft_rst_video),
    .soft_rst_core(soft_rst_core),
    .bank_dout(bank_dout),
    .prof_dout(prof_dout),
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

endmodule
