# Every 16x buffer of the clock trees swapped for the 1x one
/^COMPONENTS /,/^END COMPONENTS/{
  s/^\( *- clkbuf_[^ ]*\) sg13g2_buf_16 /\1 sg13g2_buf_1 /
}
