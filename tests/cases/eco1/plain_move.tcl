# Bad case: every sweep-start load but the sweep_start register's buffer
# moves onto the pair-start condition's own net, which then has 17 loads.
# The fanout check of the edit stage must fail.
set eco1_moves {
  _35666_       A    _02700_   _02832_
  _64800_       A    _02700_   _02832_
  _64801_       A2   _02700_   _02832_
  _64803_       A    _02700_   _02832_
  _64804_       A2   _02700_   _02832_
  _64817_       A2   _02700_   _02832_
  rebuffer6118  A    _02700_   _02832_
  _64819_       A2   net7420   _02832_
  fanout7800    A    net7420   _02832_
}
