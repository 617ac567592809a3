// Fortepiano-LBS chip: pad ring around the core, in the inherited lead order

`ifndef FORTEPIANO_LAGS
`define FORTEPIANO_LAGS 8  // lags of the correlator, set by each level's design description
`endif

module fortepiano_chip #(
  parameter int LAGS = `FORTEPIANO_LAGS  // even, 8 to 24
) (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        vid_clk,
  input  wire [11:0] vid_data,
  input  wire        vid_de,
  input  wire        vid_hsync,
  input  wire        vid_vsync,
  output wire        las_clk,
  output wire        las_valid,
  output wire [23:0] las_data,
  input  wire        ring_clk,
  input  wire        ring_in,
  input  wire        ring_load,
  output wire        ring_out,
  input  wire        mir_zc,
  input  wire        mir_lock
);

  // core side of the pads
  wire clk_core_core;
  wire rst_n_core;
  wire test_mode_core;
  wire scan_en_core;
  wire vid_clk_core;
  wire [11:0] vid_data_core;
  wire vid_de_core;
  wire vid_hsync_core;
  wire vid_vsync_core;
  wire las_clk_core;
  wire las_valid_core;
  wire [23:0] las_data_core;
  wire ring_clk_core;
  wire ring_in_core;
  wire ring_load_core;
  wire ring_out_core;
  wire mir_zc_core;
  wire mir_lock_core;

  fortepiano_core #(
    .LAGS(LAGS)
  ) u_core (
    .clk_core(clk_core_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .vid_clk(vid_clk_core),
    .vid_data(vid_data_core),
    .vid_de(vid_de_core),
    .vid_hsync(vid_hsync_core),
    .vid_vsync(vid_vsync_core),
    .las_clk(las_clk_core),
    .las_valid(las_valid_core),
    .las_data(las_data_core),
    .ring_clk(ring_clk_core),
    .ring_in(ring_in_core),
    .ring_load(ring_load_core),
    .ring_out(ring_out_core),
    .mir_zc(mir_zc_core),
    .mir_lock(mir_lock_core)
  );

  // west side, leads 1 to 26 from the top
  sg13g2_IOPadIn u_pad_vid_hsync (.pad(vid_hsync), .p2c(vid_hsync_core));
  sg13g2_IOPadIn u_pad_vid_vsync (.pad(vid_vsync), .p2c(vid_vsync_core));
  sg13g2_IOPadIn u_pad_vid_de (.pad(vid_de), .p2c(vid_de_core));
  sg13g2_IOPadIn u_pad_vid_data_11 (.pad(vid_data[11]), .p2c(vid_data_core[11]));
  sg13g2_IOPadIn u_pad_vid_data_10 (.pad(vid_data[10]), .p2c(vid_data_core[10]));
  sg13g2_IOPadIn u_pad_vid_data_9 (.pad(vid_data[9]), .p2c(vid_data_core[9]));
  sg13g2_IOPadIn u_pad_vid_data_8 (.pad(vid_data[8]), .p2c(vid_data_core[8]));
  sg13g2_IOPadIn u_pad_vid_data_7 (.pad(vid_data[7]), .p2c(vid_data_core[7]));
  sg13g2_IOPadIn u_pad_vid_data_6 (.pad(vid_data[6]), .p2c(vid_data_core[6]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_14 ();
  sg13g2_IOPadIn u_pad_vid_clk (.pad(vid_clk), .p2c(vid_clk_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_16 ();
  sg13g2_IOPadIn u_pad_vid_data_5 (.pad(vid_data[5]), .p2c(vid_data_core[5]));
  sg13g2_IOPadIn u_pad_vid_data_4 (.pad(vid_data[4]), .p2c(vid_data_core[4]));
  sg13g2_IOPadIn u_pad_vid_data_3 (.pad(vid_data[3]), .p2c(vid_data_core[3]));
  sg13g2_IOPadIn u_pad_vid_data_2 (.pad(vid_data[2]), .p2c(vid_data_core[2]));
  sg13g2_IOPadIn u_pad_vid_data_1 (.pad(vid_data[1]), .p2c(vid_data_core[1]));
  sg13g2_IOPadIn u_pad_vid_data_0 (.pad(vid_data[0]), .p2c(vid_data_core[0]));

  // south side, leads 27 to 38 from the west
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_30 ();
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_32 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_33 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_34 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_35 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_36 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_37 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_38 ();

  // east side, leads 39 to 64 from the south
  sg13g2_IOPadOut30mA u_pad_las_data_0 (.pad(las_data[0]), .c2p(las_data_core[0]));
  sg13g2_IOPadOut30mA u_pad_las_data_1 (.pad(las_data[1]), .c2p(las_data_core[1]));
  sg13g2_IOPadOut30mA u_pad_las_data_2 (.pad(las_data[2]), .c2p(las_data_core[2]));
  sg13g2_IOPadOut30mA u_pad_las_data_3 (.pad(las_data[3]), .c2p(las_data_core[3]));
  sg13g2_IOPadOut30mA u_pad_las_data_4 (.pad(las_data[4]), .c2p(las_data_core[4]));
  sg13g2_IOPadOut30mA u_pad_las_data_5 (.pad(las_data[5]), .c2p(las_data_core[5]));
  sg13g2_IOPadOut30mA u_pad_las_data_6 (.pad(las_data[6]), .c2p(las_data_core[6]));
  sg13g2_IOPadOut30mA u_pad_las_data_7 (.pad(las_data[7]), .c2p(las_data_core[7]));
  sg13g2_IOPadOut30mA u_pad_las_data_8 (.pad(las_data[8]), .c2p(las_data_core[8]));
  sg13g2_IOPadOut30mA u_pad_las_data_9 (.pad(las_data[9]), .c2p(las_data_core[9]));
  sg13g2_IOPadOut30mA u_pad_las_data_10 (.pad(las_data[10]), .c2p(las_data_core[10]));
  sg13g2_IOPadOut30mA u_pad_las_data_11 (.pad(las_data[11]), .c2p(las_data_core[11]));
  sg13g2_IOPadOut30mA u_pad_las_clk (.pad(las_clk), .c2p(las_clk_core));
  sg13g2_IOPadOut30mA u_pad_las_valid (.pad(las_valid), .c2p(las_valid_core));
  sg13g2_IOPadOut30mA u_pad_las_data_12 (.pad(las_data[12]), .c2p(las_data_core[12]));
  sg13g2_IOPadOut30mA u_pad_las_data_13 (.pad(las_data[13]), .c2p(las_data_core[13]));
  sg13g2_IOPadOut30mA u_pad_las_data_14 (.pad(las_data[14]), .c2p(las_data_core[14]));
  sg13g2_IOPadOut30mA u_pad_las_data_15 (.pad(las_data[15]), .c2p(las_data_core[15]));
  sg13g2_IOPadOut30mA u_pad_las_data_16 (.pad(las_data[16]), .c2p(las_data_core[16]));
  sg13g2_IOPadOut30mA u_pad_las_data_17 (.pad(las_data[17]), .c2p(las_data_core[17]));
  sg13g2_IOPadOut30mA u_pad_las_data_18 (.pad(las_data[18]), .c2p(las_data_core[18]));
  sg13g2_IOPadOut30mA u_pad_las_data_19 (.pad(las_data[19]), .c2p(las_data_core[19]));
  sg13g2_IOPadOut30mA u_pad_las_data_20 (.pad(las_data[20]), .c2p(las_data_core[20]));
  sg13g2_IOPadOut30mA u_pad_las_data_21 (.pad(las_data[21]), .c2p(las_data_core[21]));
  sg13g2_IOPadOut30mA u_pad_las_data_22 (.pad(las_data[22]), .c2p(las_data_core[22]));
  sg13g2_IOPadOut30mA u_pad_las_data_23 (.pad(las_data[23]), .c2p(las_data_core[23]));

  // north side, leads 65 to 76 from the east
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_65 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_66 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_67 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_68 ();
  sg13g2_IOPadIn u_pad_mir_lock (.pad(mir_lock), .p2c(mir_lock_core));
  sg13g2_IOPadIn u_pad_mir_zc (.pad(mir_zc), .p2c(mir_zc_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_71 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_72 ();
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_core));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_core));
  sg13g2_IOPadIn u_pad_ring_load (.pad(ring_load), .p2c(ring_load_core));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));

endmodule
