# las_valid is driven by a 4 mA pad, so it switches far later than las_clk into the board load
s/^\( *- u_pad_las_valid \)sg13g2_IOPadOut30mA /\1sg13g2_IOPadOut4mA /
