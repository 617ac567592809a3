Release 2.2 of both levels, run release-2.2
===========================================

Run ``release-2.2`` is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` from a
clean clone of commit f7870b5 into an empty build folder. It built and
signed off both levels one after the other: the main product at LAGS = 8
(``signoff/fortepiano.toml``) and the derivative fortepiano_lags16 at
LAGS = 16 (``signoff/fortepiano_lags16.toml``). For each level it
synthesized the RTL, built the layout to GDS, proved the hold ECO's netlist
equal to the RTL, ran the sign-off, every own check of the layout (``make
layout-checks``), the gating proofs of the chip and of each unit with their
bad cases, the reduction paths and the unit benches. The whole run took 87
min 34 s. In the same checkout ``signoff run --release`` was then run once
on each level, the hand-off views of both levels were built and read back,
and the integration tables and power records were written.

The RTL is 2.1's, and both levels' synthesized netlists are byte-identical
to run ``release-2.1``'s. The final DEFs are byte-identical to those of run
``l22-final`` (commit 05d155c, the same flow), whose figures
runs/signoff.csv holds; the record check of each level compared them.

Verdicts
--------

.. code-block:: text

   signoff/fortepiano.toml: SIGNOFF OPEN, own checks passed, gating proofs with their bad cases, reduction paths and unit benches passed
   signoff/fortepiano_lags16.toml: SIGNOFF OPEN, own checks passed, gating proofs with their bad cases, reduction paths and unit benches passed

.. code-block:: text

   SIGNOFF OPEN fortepiano (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fortepiano_lags16 (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The one open item at each level is its top-layer row of signoff/pending,
which counts the 52 bond-pad port nets on TopMetal2; the own top-layer check
passes at both. The lock check is not applicable in the clone, which has no
lock folder beside it; ``signoff lock`` passes in the project's own
checkout and CI runs it at every landing.

Sign-off groups of the 8-lag level (times from its start):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  clocks       22 of 22 items passed, 354 s
   PASS  lvs          24 of 24 items passed, 746 s
   OPEN  routing      5 of 6 items passed, 836 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 ...
   PASS  rtl          7 of 7 items passed, 1010 s
           note: not a full proof: 437 of 16370 compare points rest on 20000 random cycles
   PASS  bench        17 of 17 items passed, 1234 s
   PASS  coverage     3 of 3 items passed, 1272 s
   PASS  power        5 of 5 items passed, 1312 s
   PASS  ir           2 of 2 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  gatesim      24 of 24 items passed, 1547 s
   PASS  mutants      2 of 2 items passed, 1680 s
           note: survivor 92 (control): rtl/scan_law.sv:183: u_core.u_position_gen.coming_slot
                 stuck at 1 as the condition of 'negative_4 <= negative_3;'
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The derivative passed the same groups, its record check 18 of 18, and its
mutants left survivors 6 (the good_events mutant) and 92, as at 2.1; both
are proved equal to the unchanged netlist by ``make mutant-equivalence``
(tests/cases/mutants), on netlists that this run rebuilt byte-identical.

Main figures
------------

========================================  ======================  ======================
Figure                                    8 lags                  16 lags
========================================  ======================  ======================
Cells synthesized (sign-off's count)      40,535                  54,792
Cells placed                              45,278                  60,619
Die                                       1,960 x 2,720 um        2,152 x 2,720 um
Routed utilization                        56.85%                  56.59%
Setup slack, worst (ns)                   +0.180 (all_one[7])     +0.153 (all_one[6])
Hold slack, worst (ns)                    +0.084 (fast)           +0.093 (fast)
Fill timing, func slow setup (ns)         0.163 / 0.153           0.141 / 0.132
(without / with the fill)
Core power, workload, typical (mW)        19.802                  20.868
Pad power (mW)                            19.666                  19.665
Static IR drop                            0.24% (2.9 mV)          0.26% (3.1 mV)
Wire length (mm)                          1,977                   2,714
clk_core sink spread, clock_skew_ns       0.708                   0.742
Bench, RTL and both netlists              12 of 12 each           12 of 12 each
Coverage, lines / branches                99.53% / 99.11%         99.53% / 99.11%
Mutants                                   30 of 30, 19 of 20      29 of 30, 19 of 20
RTL check, points on random cycles        437 of 16,370           445 of 19,826
========================================  ======================  ======================

Release 2.1 (run ``release-2.1``) had setup +0.079 ns at all_one[3] at 8
lags and +0.167 ns at 16, hold +0.093 and +0.081 ns, 56.72% and 56.45%
routed, and core power 19.796 and 21.092 mW. Both worst setup paths of 2.2
are SRAM reads into a reduction flop on its SRAM's leaf. The laser
outputs' worst margin to their 7.5 ns board budget is 0.185 ns at 8 lags
(las_data[20], slow corner, own board timing check). The flow's settings
and the cost of the change by cell class are in
runs/2026-12-26-layout-2.2.rst.

Own checks
----------

Every own check of ``make layout-checks`` passed on both final layouts,
and the gating proofs, the reduction paths and the unit benches passed on
each level's netlist and RTL:

==============================  ===========================  ===========================
Check                           8 lags                       16 lags
==============================  ===========================  ===========================
Scan shift                      4,923 flops in 12 chains     6,075 flops in 12 chains
Four-state reset                27 outputs known             27 outputs known
Laser skew                      25 of 25, at most 0.329 ns   25 of 25, at most 0.393 ns
Board timing                    125 of 125 at each corner    125 of 125 at each corner
Clock-path slew, worst slow     0.135 ns, 7,377 pins         0.136 ns, 9,337 pins
TopMetal2 spacing, bond list    pass, 68 leads matched       pass, 68 leads matched
Floorplan, utilization          33 of 33; 56.85% routed      33 of 33; 56.59% routed
Top layer                       nothing above Metal5         nothing above Metal5
Fill timing                     met at every corner, mode    met at every corner, mode
Gating proof, chip              16 gates, proved equal       16 gates, proved equal
Gating, unit by unit            7 units proved; 3 bad cases  7 units proved; 3 bad cases
                                with their counterexamples   with their counterexamples
Reduction paths                 20 of 20 on the SRAM's leaf  20 of 20 on the SRAM's leaf
Unit benches                    1,200 of 1,200; 9 of 9       1,200 of 1,200; 9 of 9
==============================  ===========================  ===========================

``make fail-case-reduction-paths`` ran afterwards in the same checkout at
both levels, and each of its six cases failed as it must (a flop moved
off its leaf, an empty reason, a slew limit of 0.03 ns, a March-gated
flop, the typical corner's parasitics, no sign-off table).

Release bars and hand-off
-------------------------

``signoff run --release`` on each level, once, in the release checkout:

.. code-block:: text

   SIGNOFF FAIL fortepiano (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL fortepiano_lags16 (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

The only failed item at each level is the top-layer row, which the release
bars turn from open into failed. The 8-lag run took 1,723 s, beside the derivative's make signoff, and
the derivative's 1,847 s, beside the end of that run and the hand-off.

``make handoff-level`` for each level (2 min 2 s and 2 min 48 s at two
threads) built every view and read it back. Each corner's Liberty comes as
a max and a min view, and each read-back held every output to the
layout's late and early timing with OCV, 64 of 64 at each corner of both
levels. The bounds of the laser skew taken from the views, which the
integration notes say must not be used, came to 1.045, 0.645 and 0.554 ns
(slow, typical, fast) at 8 lags and 1.097, 0.695 and 0.589 ns at 16,
against the layout's 0.329 and 0.393 ns at the slow corner. ``make
handoff-fail-cases`` failed each of its six cases at both levels, the view
written without the derate among them:

.. code-block:: text

   FAIL  max/las_data[0]: 6.795 and 6.642 ns (rise, fall) from clk_core at 8.0 pF, the layout's late 7.135 and 6.974 ns
   PASS  handoff_lib_derate: fails on its bad case

``make handoff-notes RUN=release-2.2`` for each level wrote the tables of
doc/integration.rst, and ``make power-record`` the records
runs/2026-12-26-power-2.2.rst and runs/2026-12-26-power-2.2-lags16.rst.

Not run here
------------

``make checks-fail-cases`` (the other own checks' bad cases) was not run
on 2.2's layouts; the checks are unchanged from 2.1, where they were run.
The clock tree balanced again around the SRAM leaves is not in this
release (runs/2026-12-26-layout-2.2.rst, "Decision").

CI
--

``.ci/run`` from a clean clone with an empty HOME and an environment of
only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE, each time alone on the
machine after the release runs:

=========  ==================================================  =====================  ============
Commit     Steps                                               Result                 Time
=========  ==================================================  =====================  ============
1d03faf    17, in sequence                                     17 passed, 0 failed    21 min 54 s
d5d9a40    17, the derivative's bench beside the flow steps    17 passed, 0 failed    20 min 41 s
=========  ==================================================  =====================  ============

The 8-lag bench step took 615 s in the first run and 759 s in the second,
so the second run's saving of the derivative's bench (about 300 s) shows
only in part. The new gating steps take about 40 s at each level.
