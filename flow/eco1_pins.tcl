# ECO 1: the load enable of the GAIN and PHASE_OFFSET copies moves from the
# sweep-start condition to the pair-start condition
#
# In 1.0's routed netlist the sweep-start condition (_02700_, the xnor of
# the phase's top bits) drives the copies' select pins through a tree of
# both polarities, and one buffer of it (net7420) also drives the D pin of
# the sweep_start register. The pair-start condition (_02832_) drives the
# pair_start register through two inverters, with its complement on
# _02885_, _02899_ and _02845_ and its true value on _02836_ and below.
#
# The sweep_start register keeps _02700_ and net7420 to itself. The
# complement branch under _35666_ is turned over: its inverter now takes the
# pair-start complement, so that _02703_ carries the true pair-start value,
# the old tree's true loads move onto _02703_, and the complement loads that
# hung on _02703_ move to the spare loads of the pair-start complement
# nets. Every net ends with at most eight loads, as before.
#
# instance  pin  from net  to net
set eco1_moves {
  _35666_       A    _02700_   _02899_

  rebuffer6119  A    _02703_   _02885_
  rebuffer7116  A    _02703_   _02885_
  _64798_       B2   _02703_   _02885_
  _64805_       A    _02703_   _02899_
  _64809_       B2   _02703_   _02845_
  _64813_       B2   _02703_   _02845_
  _64815_       B2   _02703_   _02845_
  _64817_       B2   _02703_   _02845_

  _64800_       A    _02700_   _02703_
  _64801_       A2   _02700_   _02703_
  _64803_       A    _02700_   _02703_
  _64804_       A2   _02700_   _02703_
  _64817_       A2   _02700_   _02703_
  rebuffer6118  A    _02700_   _02703_
  _64819_       A2   net7420   _02703_
  fanout7800    A    net7420   _02703_
}
