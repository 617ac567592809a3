// DDR video capture into whole pixels, and line framing.
// The falling edge of vid_clk takes {R, G[7:4]} with DE, HSYNC and VSYNC, and the next rising
// edge takes {G[3:0], B} and completes the pixel. The flags of a pixel act in the order VSYNC,
// HSYNC, DE, so a DE pixel that also carries HSYNC starts a line. A DE pixel with the line start
// armed is pushed with its flag set, and later DE pixels with it clear until VSYNC ends the line.

module video_in (
  input  logic        vid_clk,
  input  logic        rst_n,
  input  logic [11:0] vid_data,
  input  logic        vid_de,
  input  logic        vid_hsync,
  input  logic        vid_vsync,
  output logic        pix_valid,
  output logic [23:0] pix_data,
  output logic        pix_start
);

  // First half, falling edge
  logic [11:0] first_half;
  logic        first_de;
  logic        first_hsync;
  logic        first_vsync;

  always_ff @(negedge vid_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half <= '0;
      first_de <= 1'b0;
      first_hsync <= 1'b0;
      first_vsync <= 1'b0;
    end else begin
      first_half <= vid_data;
      first_de <= vid_de;
      first_hsync <= vid_hsync;
      first_vsync <= vid_vsync;
    end
  end

  // Line framing
  logic armed;
  logic in_line;
  logic armed_now;
  logic in_line_now;
  logic line_first;

  assign armed_now = (armed & ~first_vsync) | first_hsync;
  assign in_line_now = in_line & ~first_vsync;
  assign line_first = first_de & armed_now;

  // Pixel register, second half taken straight from the pins
  always_ff @(posedge vid_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      in_line <= 1'b0;
      pix_valid <= 1'b0;
      pix_start <= 1'b0;
      pix_data <= '0;
    end else begin
      armed <= armed_now & ~first_de;
      in_line <= in_line_now | line_first;
      pix_valid <= first_de & (armed_now | in_line_now);
      pix_start <= line_first;
      pix_data <= {first_half, vid_data};
    end
  end

endmodule
