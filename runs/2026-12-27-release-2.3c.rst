Release 2.3 of both levels, run release-2.3c
============================================

Run ``release-2.3c`` built both levels from clean clones, side by side at
NUM_CORES=7 and SIGNOFF_JOBS=7, and signed them off with ``make
signoff-level``: the sign-off, every own check of the layout (``make
layout-checks``), the gating proofs of the chip and of each unit with
their bad cases, the reduction paths and the unit benches. The RTL is that
of commit 5adb8e3, which mends the anchor's track and the hold at the
pairing (runs/2026-12-27-loop-2.3c.rst), and the bench that of 4fc7cf8.

Layouts
-------

The first layouts of this run came from commit 5adb8e3 and were signed off
at commit b88bac5, the same layouts with the bench's new test. The 8-lag
level passed every group but the top-layer row. At 16 lags the electrical
item failed on nine scan enable pins at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_core.u_mbist.any_one[9]$_DFF_PN0_/SCE 2.607 ns (at most 2.507), ...

They were the loads of one sg13g2_buf_1 leaf of the scan enable tree
(scan_enable_buffer_734), which drove the reduction flops beside SRAMs 8
and 9 and two loop filter flops far from them: the reduction flops move
beside their SRAMs after the tree is built. The timer of the hold ECO had
not seen it, because it carries no slew along a net under case analysis,
and with scan_en's case analysis lifted it read 2.510 ns on the worst pin.
Commit 722ad8a has the hold ECO size up each scan enable buffer whose net
reaches 2.0 ns with the case analysis lifted, legalised and routed with the
hold cells. At 16 lags that one buffer became sg13g2_buf_2 and the tree's
worst slew in the ECO fell to 1.673 ns; at 8 lags no buffer reached 2.0 ns
(worst 1.146 ns) and the layout did not change. Both layouts of the
release are those of commit 722ad8a, from the ECO stage on.

Verdicts
--------

.. code-block:: text

   signoff/fortepiano.toml: SIGNOFF OPEN, own checks passed, gating proofs with their bad cases, reduction paths and unit benches passed
   signoff/fortepiano_lags16.toml: SIGNOFF FAIL, own checks passed, gating proofs with their bad cases, reduction paths and unit benches passed

These are the verdicts of the full sign-off at commit 722ad8a.

.. code-block:: text

   SIGNOFF OPEN fortepiano (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL fortepiano_lags16 (not signed off): 27 passed; failed: record; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The open item at each level is its top-layer row of signoff/pending, which
counts the 52 bond-pad port nets on TopMetal2; the own top-layer check
passes at both. The derivative's record item failed on two figures that
the RTL and the ECO moved:

.. code-block:: text

   FAIL  record       16 of 18 items passed
           fail excepted_endpoints: 8223, recorded as 8227 (within 0.02)
           fail wire_length_um: 2.7361e+06, recorded as 2.7995e+06 (within 5.6e+04)

``signoff run --record`` with bench, size, placement, routing, power,
slack, exceptions, constrained and goals renewed the derivative's rows of
runs/signoff.csv from its layout (run ``rec23c-16``), and commit ef37fa9
holds them with the run named in signoff/pending. The full sign-off was
then run again at ef37fa9 on the same layouts, at both levels, with the
own checks and proofs (``make signoff-level``, which built nothing anew):

.. code-block:: text

   SIGNOFF OPEN fortepiano (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fortepiano_lags16 (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

It took 5,078 s at 8 lags and 5,745 s at 16, side by side, own checks and
proofs included, and the own checks and proofs passed again at both
levels.

Main figures
------------

========================================  ======================  ======================
Figure                                    8 lags                  16 lags
========================================  ======================  ======================
Cells synthesized (sign-off's count)      41,650                  55,544
Registers                                 4,963                   6,115
Cells placed                              46,229                  61,599
Die                                       1,960 x 2,720 um        2,152 x 2,720 um
Start and routed utilization              52.94%, 57.33%          52.11%, 56.93%
Setup slack, worst (ns)                   +0.187 (func, slow)     +0.156 (func, slow)
Hold slack, worst (ns)                    +0.096 (fast)           +0.098 (fast)
Fill timing, func slow setup (ns)         0.175 / 0.167           0.139 / 0.133
(without / with the fill)
Core power, workload, typical (mW)        19.993                  21.038
Pad power (mW)                            19.666                  19.667
Static IR drop                            0.25% (3.0 mV)          0.26% (3.1 mV)
Wire length (mm)                          2,007                   2,736
clk_core sink spread, clock_skew_ns       0.537                   0.925
Bench, RTL and both netlists              12 of 12 each           12 of 12 each
Bench run time (s)                        173                     166
Coverage, lines / branches                99.36% / 98.92%         99.36% / 98.92%
Mutants                                   29 of 30, 18 of 20      29 of 30, 18 of 20
RTL check, points on random cycles        434 of 16,490           597 of 20,118
========================================  ======================  ======================

Against run ``release-2.3b`` the 8-lag setup slack rose from +0.122 to
+0.187 ns, its fill timing from +0.100 to +0.167 ns, and the sink spread
of clk_core fell from 0.958 to 0.537 ns; at 16 lags the setup slack rose
from +0.143 to +0.156 ns and the spread rose from 0.894 to 0.925 ns. The
track rules cost 1,324 um2 of cells at 8 lags.

The surviving mutants are those of release-2.3b: 26 (27 at 16 lags)
holds bit 4 of the expected residual at 0 in the confirmation's
difference, 93 is the coming_slot mutant proved equal in earlier releases,
and 115 leaves miss_count at 2 after a drop of the anchor, proved equal in
release-2.3b (see the hand-off section for the proofs on this RTL).

Own checks
----------

==============================  ===========================  ===========================
Check                           8 lags                       16 lags
==============================  ===========================  ===========================
Scan shift                      4,963 flops in 12 chains     6,115 flops in 12 chains
Laser skew, slow and fast       0.862 and 0.461 ns (credit   0.761 and 0.479 ns (credit
                                0.261 and 0.120 ns)          0.291 and 0.137 ns)
Laser reset                     27 passed                    27 passed
Board timing                    125 of 125 at each corner,   125 of 125 at each corner,
                                laser setup margin 0.311 ns  laser setup margin 0.268 ns
Clock-path slew, worst slow     0.143 ns, 7,571 pins         0.157 ns, 9,531 pins
TopMetal2 spacing, bond list    pass, 68 leads matched       pass, 68 leads matched
Utilization                     52.94% at the start          52.11% at the start
Top layer                       nothing above Metal5         nothing above Metal5
Fill timing                     met at every corner, mode    met at every corner, mode
Gating proof, chip              16 gates, proved equal       16 gates, proved equal
Gating, unit by unit            7 units proved; 3 bad cases  7 units proved; 3 bad cases
                                with their counterexamples   with their counterexamples
Reduction paths                 20 of 20                     20 of 20
Unit benches                    2,400; 9; 64 passed          2,400; 9; 64 passed
==============================  ===========================  ===========================

Hand-off and bad cases
----------------------

``make handoff-level`` for each level built every view and read it back:
the timing-model check passed 64 of 64 at each corner of both levels. The
bounds of the laser skew taken from the views, which the integration notes
say must not be used, came to 1.044, 0.634 and 0.551 ns (slow, typical,
fast) at 8 lags and 0.973, 0.684 and 0.586 ns at 16. ``make
handoff-fail-cases`` failed each of its six cases at both levels. ``make
checks-fail-cases`` (the own checks' bad cases) ran on both final layouts
after the sign-off at 722ad8a, and every check failed on its bad case at
both levels. ``make handoff-notes RUN=release-2.3c``
wrote the tables of doc/integration.rst, and ``make power-record`` the
records runs/2026-12-27-power-2.3c.rst and
runs/2026-12-27-power-2.3c-lags16.rst. ``make mutant-equivalence`` at 8
lags proved the cases of mutants 115, 6 and 92 (93 in this draw) equal to
the unchanged netlist of this RTL.

Not run here
------------

``signoff run --release`` was not run. The ratio table
(runs/ratio_table.rst) and its figures in the specification and interface
stay those of run ``release-2.3b``'s bench; the ambiguity rule did not
change, but the loop's path through the bench runs did.

CI (.ci/run) ran from a clean clone of commit 01be18e with an empty HOME
and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set: 18 passed, 0
failed, the sign-off step in 1,904 s and the derivative's in 783 s.

The hold ECO's scan enable step repeats the loop over the tree's buffers for
its final report and takes its 2.0 ns bound as a number rather than from
the cells' Liberty limit. Neither was tidied, since any edit of
flow/eco_hold.tcl changes the ECO stage's key and would rebuild both
signed-off layouts.
