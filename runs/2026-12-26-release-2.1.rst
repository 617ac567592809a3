Release 2.1 of both levels, run release-2.1
===========================================

Run ``release-2.1`` is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` from a
clean clone of commit d7c5422 into an empty build folder. It built and
signed off both levels one after the other: the main product at LAGS = 8
(``signoff/fortepiano.toml``) and the derivative fortepiano_lags16 at
LAGS = 16 (``signoff/fortepiano_lags16.toml``). For each level it
synthesized the RTL, built the layout to GDS, proved the hold ECO's netlist
equal to the RTL, ran the sign-off, every own check of the layout (``make
layout-checks``), the gating proof, the reduction paths and the unit
benches. The whole run took 93 min 22 s, beside the two CI runs given below. In the same checkout ``signoff run
--release`` was then run once on each level and the hand-off views of both
levels were built.

Both levels' synthesized netlists and final DEFs are byte-identical to
those of run ``int21`` (commit 1b34953, the same sources), whose figures
runs/signoff.csv holds; the record check of each level compared them.

Verdicts
--------

.. code-block:: text

   signoff/fortepiano.toml: SIGNOFF OPEN, own checks passed, gating proof, reduction paths and unit benches passed
   signoff/fortepiano_lags16.toml: SIGNOFF OPEN, own checks passed, gating proof, reduction paths and unit benches passed

.. code-block:: text

   SIGNOFF OPEN fortepiano (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fortepiano_lags16 (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The one open item at each level is its top-layer row of signoff/pending,
which counts the 52 bond-pad port nets on TopMetal2; the own top-layer check
passes at both. The lock check is not applicable in the clone, which has no
lock folder beside it; ``signoff lock`` passes in the project's own
checkout (run ``int21``) and CI runs it at every landing.

Sign-off groups of the 8-lag level (times from its start):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 320 s
   OPEN  routing      5 of 6 items passed, 489 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 ...
   PASS  power        5 of 5 items passed, 1222 s
   PASS  rtl          7 of 7 items passed, 1287 s
           note: not a full proof: 430 of 16370 compare points rest on 20000 random cycles
   PASS  bench        17 of 17 items passed, 1356 s
   PASS  coverage     3 of 3 items passed, 1370 s
   PASS  lvs          24 of 24 items passed, 1427 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  gatesim      24 of 24 items passed, 1829 s
   PASS  drc          3 of 3 items passed, 1914 s
   PASS  mutants      2 of 2 items passed, 1981 s
           note: survivor 5 (all): rtl/position_gen.sv:162: 'edge_event && good_events == 2'd3'
                 stuck at 0 as the condition of 'locked <= 1'b1;', in the logic of good_events
           note: survivor 92 (control): rtl/scan_law.sv:183: u_core.u_position_gen.coming_slot
                 stuck at 1 as the condition of 'negative_4 <= negative_3;'
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The derivative's sign-off passed the same groups, its record check 18 of
18 against run ``int21``'s figures, and its mutants left survivors 6 (the
same good_events mutant) and 92; its RTL check left 447 of 19,826 compare
points on 20,000 random cycles.

Both survivors are proved equal to the unchanged netlist by ``make
mutant-equivalence`` (tests/cases/mutants/survivor_6_good_events.sed and
survivor_92_coming_slot.sed) on run ``int21``'s synthesized netlists of
both levels, which this run rebuilt byte-identical. The mutants are drawn
afresh from the sources, so the good_events mutant is numbered 5 at 8 lags
and 6 at 16.

Main figures
------------

========================================  ====================  ======================
Figure                                    8 lags                16 lags
========================================  ====================  ======================
Cells synthesized (sign-off's count)      40,535                54,792
Cells placed                              44,942                60,527
Die                                       1,960 x 2,720 um      2,152 x 2,720 um
Routed utilization                        56.7%                 56.4%
Setup slack, worst (ns)                   +0.079 (func, slow)   +0.167 (func, slow)
Hold slack, worst (ns)                    +0.093 (shift, fast)  +0.081 (shift, fast)
Fill timing, func slow setup (ns)         0.085 / 0.096         0.139 / 0.106
(without / with the fill)
Core power, workload, typical (mW)        19.796                21.092
Pad power (mW)                            19.660                19.674
Static IR drop                            0.25% (3.0 mV)        0.27% (3.2 mV)
Wire length (mm)                          1,968                 2,707
Bench, RTL and both netlists              12 of 12 each         12 of 12 each
Coverage, lines / branches                99.53% / 99.11%       99.53% / 99.11%
Mutants                                   29 of 30, 19 of 20    29 of 30, 19 of 20
RTL check, points on random cycles        430 of 16,370         447 of 19,826
========================================  ====================  ======================

Release 2.0 (run ``release-2.0b``) had 40,016 cells, 57.0% routed, setup
+0.201 ns, 19.822 mW of core power and coverage of 99.93% and 99.87%; the
derivative at ac6d486 (run ``release-lags16``) 54,251 cells, 56.6% and
20.732 mW. The 8-lag level's worst setup path is an SRAM read into mbist's
all_one[3], at +0.079 ns, which the fill leaves at +0.096 ns.

Own checks
----------

Every own check of ``make layout-checks`` passed on both final layouts,
and the gating proof, the reduction paths and the unit benches passed on
each level's netlist and RTL:

==============================  =========================  ==========================
Check                           8 lags                     16 lags
==============================  =========================  ==========================
Scan shift                      4,923 flops in 12 chains   6,075 flops in 12 chains
Four-state reset                27 outputs known           27 outputs known
Laser skew                      25 of 25, at most 0.42 ns  25 of 25, at most 0.36 ns
Board timing                    125 of 125 at each corner  125 of 125 at each corner
Clock-path slew, worst slow     0.150 ns, 7,529 pins       0.138 ns, 9,767 pins
TopMetal2 spacing, bond list    pass, 68 leads matched     pass, 68 leads matched
Floorplan, utilization          33 of 33; 56.7% routed     33 of 33; 56.4% routed
Top layer                       nothing above Metal5       nothing above Metal5
Fill timing                     met at every corner, mode  met at every corner, mode
Gating proof                    16 gates, proved equal     16 gates, proved equal
Reduction paths                 20 of 20, worst +0.079 ns  20 of 20, worst +0.167 ns
Unit benches                    1,200 of 1,200; 9 of 9     1,200 of 1,200; 9 of 9
==============================  =========================  ==========================

Scan chains 2 to 11 on clk_core hold 413 or 414 flops each at 8 lags
(4,133) and 528 or 529 at 16 (5,285).

Release bars and hand-off
-------------------------

``signoff run --release`` on each level, once, in the release checkout:

.. code-block:: text

   SIGNOFF FAIL fortepiano (not signed off): 28 passed; failed: routing;
            not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF FAIL fortepiano_lags16 (not signed off): 28 passed; failed: routing;
            not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the pending rows do not count, so the top-layer
item fails at each level, and nothing else does (3,045 s at 8 lags and
3,437 s at 16, the two side by side).

``make handoff-level`` built each level's views in the release checkout
(``make handoff`` runs the same for both). Every view was read back: the
abstract (59 of 59 at each level), the Liberty of each corner in a session
of its own (10 of 10 at each corner of each level), and the GDS, which is
the one each sign-off read. ``make handoff-notes RUN=release-2.1`` at each
level wrote the integration tables (doc/tables), and ``make power-record``
the power records runs/2026-12-26-power-2.1.rst and
runs/2026-12-26-power-2.1-lags16.rst.

CI
--

``bash .ci/run`` from a clean clone with an empty HOME and an environment
holding only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE, with 14 steps (the
unit benches added). From commit d7c5422, beside this run: 14 passed, 0
failed, in 30 min 38 s, of which the 8-lag sign-off step (lock, design,
bench, coverage, mutants, four jobs) took 1,288 s. Commit 3f02cc6 gives
that step and the derivative's bench step eight jobs. From 3f02cc6, beside
this run and the 8-lag ``--release`` run: 14 passed, 0 failed, in 20 min
26 s, the 8-lag sign-off step 665 s and the derivative's bench step 307 s.
CI was not run alone on the machine this time.

Runs before this one
--------------------

* The first synthesis of the rule (commit 1a1919b's first form) put the
  compare of an overtaken peak in a chain with the secondary peak's compare,
  and delay-driven mapping made the loop filter 61,866 um2; with the two
  compares side by side it took 57,430 um2 (scripts/unit_cells.py on
  synthesis only, no run name).
* ``rtl21``: 2.1's RTL on release 2.0's flow settings, LEVEL fortepiano,
  routed at 57.2% and failed the floorplan check's 57% (the growth record's
  run ``before-2.1`` gives 57.24% from the same sources).
* ``rtl21-l16``: the same at 16 lags stopped at global placement with
  FLW-0002, the las_clk pad behind two inverters of the placer's repair;
  commit 7068d74 mended the hook, and the run then routed at 56.9%.
* ``int21``: the whole sign-off of both levels with ``--record`` on commit
  1b34953, whose figures runs/signoff.csv holds (runs.csv row ``int21``).
  An earlier start of it on commit 9633039 was stopped after the flow,
  when the growth trials showed a shift hold miss of 0.032 ns at a chain
  head on that flow (fixed in 8573877); it left no result.

Not run
-------

The settling at the reset gains and the host_slow seeds sweep are outside
the sign-off and CI, and ran once on the RTL
(runs/2026-12-26-host-slow.rst). The mutant equivalence proofs ran on run
``int21``'s netlists, not in this checkout.
