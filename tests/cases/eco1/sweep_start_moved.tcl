# Bad case: the buffer that feeds the sweep_start register moves with the
# copies' enable, so sweep_start follows the pair start. Equivalence with
# the patched RTL must fail.
set eco1_moves {
  rebuffer7420  A    _02700_   net7422
}
