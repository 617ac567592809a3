Release of both levels, run release-lags16
==========================================

Run ``release-lags16`` is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` from a
clean clone of commit ac6d486 into an empty build folder. It built and
signed off both levels one after the other: release 2.0 at LAGS = 8
(``signoff/fortepiano.toml``) and the derivative fortepiano_lags16 at
LAGS = 16 (``signoff/fortepiano_lags16.toml``). For each level it
synthesized the RTL, built the layout to GDS (reset trees, clock tree,
routing, hold ECO on each corner's parasitics, seal ring and fill), proved
the hold ECO's netlist equal to the RTL, ran the sign-off, every own check
of the layout (``make layout-checks``), the gating proof and the reduction
paths. The whole run took 84 min 19 s. In the same checkout the hand-off views
of both levels were then built, the bad cases of the derivative's own
checks were run on its layout, and ``signoff run --release`` was run once
on each level.

Release 2.0's synthesized netlist and final DEF are byte-identical to those
of run ``release-2.0b`` (commit e591cc0), and the derivative's final DEF is
byte-identical to that of run ``lags16-1``. The record check of each level
compared runs/signoff.csv: run ``fill-fix-10``'s figures for 2.0 and run
``lags16-2``'s for the derivative.

Verdicts
--------

.. code-block:: text

   signoff/fortepiano.toml: SIGNOFF OPEN, own checks passed, gating proof and reduction paths passed
   signoff/fortepiano_lags16.toml: SIGNOFF OPEN, own checks passed, gating proof and reduction paths passed

.. code-block:: text

   SIGNOFF OPEN fortepiano (not signed off): 28 passed; open: routing;
            not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fortepiano_lags16 (not signed off): 28 passed; open: routing;
            not applicable: lock, frozen, rebuilt, levels, faults

The one open item at each level is its top-layer row of signoff/pending,
which counts the 52 bond-pad port nets on TopMetal2; the own top-layer check
passes at both. The lock check is not applicable in the clone, which has no
lock folder beside it; ``signoff lock`` in the project's own checkout
passes (2 of 2 locked files) and CI runs it at every landing. Run
release-2.0b counted the lock as passed, hence its 29.

Derivative, sign-off groups (times from its start):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 306 s
   OPEN  routing      5 of 6 items passed, 610 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 ...
   PASS  bench        17 of 17 items passed, 808 s
   PASS  slack        39 of 39 items passed, 1062 s
   PASS  coverage     3 of 3 items passed, 1199 s
   PASS  power        5 of 5 items passed, 1290 s
   PASS  lvs          25 of 25 items passed, 1328 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  gatesim      24 of 24 items passed, 1623 s
   PASS  rtl          7 of 7 items passed, 1731 s
           note: not a full proof: 443 of 19730 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1818 s
           note: survivor 29 (all): rtl/loop_filter.sv:68: u_core.u_loop_filter.grid_seen inverted
           note: survivor 92 (control): rtl/scan_law.sv:183: u_core.u_position_gen.coming_slot
                 stuck at 1 as the condition of 'negative_4 <= negative_3;'
   PASS  drc          3 of 3 items passed, 1968 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The mutants that survive are those of release 2.0 (numbered 28 and 92
there); the first moved by one because the RTL's lines moved.

Main figures
------------

========================================  ====================  ======================
Figure                                    2.0 (LAGS = 8)        derivative (LAGS = 16)
========================================  ====================  ======================
Cells synthesized (sign-off's count)      40,016                54,251
Cells placed                              45,681                61,303
Die                                       1,960 x 2,720 um      2,152 x 2,720 um
Routed utilization                        57.0%                 56.6%
Setup slack, worst (ns)                   +0.201 (func, slow)   +0.236 (func, slow)
Hold slack, worst (ns)                    +0.089 (func, fast)   +0.081 (shift, fast)
Fill timing, func slow setup (ns)         0.208 / 0.206         0.171 / 0.108        
(without / with the fill)
Core power, workload, typical (mW)        19.822                20.732
Pad power (mW)                            19.679                19.669
Static IR drop                            0.30% (3.6 mV)        0.26% (3.1 mV)
Wire length (mm)                          1,962                 2,683
Bench, RTL and both netlists              12 of 12 each         12 of 12 each
Coverage, lines / branches                99.93% / 99.87%       99.93% / 99.87%
Mutants                                   29 of 30, 19 of 20    29 of 30, 19 of 20
RTL check, points on random cycles        430 of 16,274         443 of 19,730
========================================  ====================  ======================

The derivative's power by unit and class is runs/2026-12-26-power-lags16.rst
(from run lags16-2, whose layout is this run's).

.. image:: fortepiano_lags16_routed.png

The derivative's routed layout (``make final LEVEL=fortepiano_lags16``).

Own checks of the derivative
----------------------------

Every own check of ``make layout-checks`` passed on the derivative's final
layout, and the gating proof and reduction paths passed on its netlist:

==============================  ==============================================
Check                           Result
==============================  ==============================================
Scan shift                      6,043 flops in 12 chains, 654 shift cycles
Four-state reset                27 outputs known
Laser skew                      25 of 25, both corners, at most 0.38 ns
Board timing                    125 of 125 budgets at each corner, worst video
                                hold margin 0.444 ns slow, 0.727 ns fast
Clock-path slew                 9,563 pins, 7,367 behind the 47 gates, worst
                                0.142 ns slow (limit 0.165 ns)
TopMetal2 spacing, bond list    pass, 68 leads matched
Floorplan, utilization          33 of 33; 51.58% at the start, 56.6% routed
Top layer                       nothing above Metal5
Fill timing                     met, func slow setup 0.171 ns without fill,
                                0.108 ns with it; worst hold with fill 0.086
                                ns (fast)
Gating proof                    16 gates held open, proved equal
Reduction paths                 20 of 20, none on its SRAM's leaf
==============================  ==============================================

The largest setup loss from the fill is 0.235 ns at the slow corner, at a
product register of the lag array (product_sum[11][2]) with 1.66 ns left.

Hand-off and release bars
-------------------------

``make handoff-level`` built each level's views in the release checkout
(``make handoff`` runs the same for both). Every view was read back: the
abstract (59 of 59 at each level; the derivative's 2,152 x 2,720 um with
its 56 pins on 68 ports), the Liberty of each corner in a session of its
own (10 of 10 at each corner of each level), and the GDS, which is the one
each sign-off read. ``make handoff-notes LEVEL=fortepiano_lags16
RUN=release-lags16`` wrote the derivative's integration tables, and ``make
power-record LEVEL=fortepiano_lags16 RUN=release-lags16`` its power record;
both give the same figures as run lags16-2. 2.0's tables and power record
stay those of run release-2.0b, whose figures this run repeats.

``make checks-fail-cases LEVEL=fortepiano_lags16`` ran every own check's
bad cases on the derivative's layout, and each failed on its case. In the
project's working build an earlier attempt had missed one case, the fill
timing on the flow's GDS before fill, because a rerun of the hold ECO
there had removed that GDS; the release build has it.

``make mutant-equivalence LEVEL=fortepiano_lags16`` proved mutant 92 equal
to the derivative's synthesized netlist (the same netlist as this run's),
from the project's checkout.

``signoff run --release`` on each level, once, in the release checkout:

.. code-block:: text

   SIGNOFF FAIL fortepiano (not signed off): 28 passed; failed: routing;
            not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL fortepiano_lags16 (not signed off): 28 passed; failed: routing;
            not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the pending rows do not count, so the top-layer
item fails at each level, and nothing else does.

CI
--

``bash .ci/run`` from a clean clone with an empty HOME and an environment
holding only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE. It now has 13 steps:
2.0's nine, then the derivative's lock, design and bench, its flow through
global placement, ``signoff run --early`` on its placed DEF and its
floorplan check. From commit 41542a5, beside the derivative's whole
sign-off (run lags16-2): 13 passed, 0 failed, in 19 min 35 s. From commit
8c05ac4, beside both ``--release`` runs: 13 passed, 0 failed, in 21 min
48 s. From commit 2572318 (records and documents only after 8c05ac4),
alone on the machine: 13 passed, 0 failed, in 20 min 3 s, of which the
2.0 sign-off step (lock, design, bench, coverage, mutants) took 807 s and
the derivative's four steps 252 s. The periodic case and the added loop
step lengthen each mutant's bench, so the 2.0 step grew from 721 s in
release 2.0's CI. From commit d548b41 (the shared picture file and records
after 2572318), alone on the machine: 13 passed, 0 failed, in 19 min 54 s.

Not run
-------

The host_slow run was not run in the project's simulator in this run (the
known bench error). The bench has no settling check at the reset gains at
either LAGS, so the specification's 90 and about 105 pairs are derived
from the loop's recurrence and not run.
