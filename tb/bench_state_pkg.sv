// Bench state that the memory models also read

package bench_state_pkg;

  // Set while the scan chains shift, when the memories' pins carry chain data
  bit scan_shifting = 0;

  // Set from the fall of rst_n until a few cycles after its rise, since rst_n clears the
  // memory test's enables at once, with no hold cycles
  bit chip_reset_active = 0;

endpackage
