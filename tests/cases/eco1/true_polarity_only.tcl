# Bad case: only some true-polarity selects move to the pair-start
# condition, and the complement branch stays on the sweep start, so some
# copy bits load a mix of both. Equivalence with the patched RTL must fail.
set eco1_moves {
  _64800_       A    _02700_   net7422
  _64801_       A2   _02700_   net7422
  _64803_       A    _02700_   net6123
  _64804_       A2   _02700_   net6123
}
