# The las_valid pad loses its core-side input, so the pin floats whatever the reset does
/^  sg13g2_IOPadOut30mA u_pad_las_valid (/,/^  );/s/\.c2p([^)]*)/.c2p(las_valid_open)/
