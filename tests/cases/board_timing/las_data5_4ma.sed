# las_data[5] is driven by a 4 mA pad, too weak for the 8 pF board load within the budget
s/^\( *- u_pad_las_data_5 \)sg13g2_IOPadOut30mA /\1sg13g2_IOPadOut4mA /
