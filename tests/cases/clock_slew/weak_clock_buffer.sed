# The first 16x buffer of the clock trees, swapped for the 1x one
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- clkbuf_[^ ]* sg13g2_buf_16 /{
    x
    /weakened/{
      x
      b
    }
    s/.*/weakened/
    x
    s/ sg13g2_buf_16 / sg13g2_buf_1 /
  }
}
