# One loop-filter flop at 1 mW, its own figures still adding up
s/^\(u_core\.u_loop_filter\.accept\$_DFFE_PN0P_\tsg13g2_sdfrbpq_1\)\t.*$/\1\t1.0e-3\t0.0\t0.0\t1.0e-3/
