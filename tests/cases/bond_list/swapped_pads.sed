# The las_clk and las_valid pads trade places, leads 51 and 52, while their bond pads stay
/^ *- u_pad_las_clk sg13g2_/{
  s/u_pad_las_clk/u_pad_las_valid/
  b
}
/^ *- u_pad_las_valid sg13g2_/s/u_pad_las_valid/u_pad_las_clk/
