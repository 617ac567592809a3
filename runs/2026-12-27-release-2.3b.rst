Release 2.3 of both levels, run release-2.3b
============================================

Run ``release-2.3b`` is ``make signoff-level`` for each level, from clean
clones of commit 1d25e9b into empty build folders, side by side at
NUM_CORES=7 and SIGNOFF_JOBS=7: the main product at LAGS = 8
(``signoff/fortepiano.toml``) and the derivative fortepiano_lags16 at
LAGS = 16 (``signoff/fortepiano_lags16.toml``). For each level it
synthesized the RTL, built the layout to GDS with ``make final`` first,
proved the hold ECO's netlist equal to the RTL, ran the sign-off, every own
check of the layout (``make layout-checks``), the gating proofs of the chip
and of each unit with their bad cases, the reduction paths and the unit
benches. The RTL is that of commit 71fe967, which mends the four faults of
the pairing loop in runs/2026-12-27-loop-2.3b.rst.

Runs before it
--------------

Four release runs of 2.3 came before this one:

* ``rel23-a`` (commit 5878e86) signed off both levels; its gatesim runs and
  the gating bad case failed, and three mutants of the anchor survived
  (runs/2026-12-27-anchor-mutants.rst).
* ``release-2.3`` (commit 3d8adb6) signed off the 8-lag level, SIGNOFF OPEN
  with the top-layer row alone, every own check and proof passed. Its
  16-lag sign-off was cut by a restart of the machine after its groups up
  to routing had passed. Its layouts are byte-identical to rel23-a's.
* ``rel23b-a`` (commit 3bac9c1, the first mends of the loop) stopped at the
  8-lag floorplan, on a 114 um pad pitch against the frozen 110 um
  (runs/2026-12-27-loop-2.3b.rst, "Area").
* ``rel23b-b`` (commit 71fe967, this RTL) built both layouts. The 16-lag
  sign-off failed its antenna item on one net, the SRAM input A_ADDR[8] of
  line store bank 0, reached by a 342 um Metal2 run:

  .. code-block:: text

     Net: _001106_
       Pin:   u_core.u_line_store.g_bank\[0\].u_ram.u_macro/A_ADDR[8] (RM_IHPSG13_1P_512x32_c2_bm_bist)
         Layer: Metal2
           Cumulative area ratio:  343.23
           Required ratio:  200.00 (Cumulative area) (VIOLATED)

  The router's own check had passed it. The SRAM views give that pin's
  gate area on Metal3 alone, and the sign-off's check counts it from Metal2
  on. Commit 1d25e9b puts a diode beside each such SRAM input in the hold
  ECO where the net's Metal2 and Metal3 pass half the kit's ratio (3 at 8
  lags, 4 at 16), and ``signoff run --only antenna`` then passed on both
  new layouts before this run's sign-off began. Both runs of rel23b-b were
  stopped. Killing make did not stop the sign-off that it had started,
  whose command line names no folder; a stray sign-off of the first try
  wrote into the next try's output folder, which the sign-off refused, so
  that try was built again from an empty folder.

Verdicts
--------

.. code-block:: text

   signoff/fortepiano.toml: SIGNOFF FAIL, own checks passed, gating proofs with their bad cases, reduction paths and unit benches passed
   signoff/fortepiano_lags16.toml: SIGNOFF FAIL, own checks passed, gating proofs with their bad cases, reduction paths and unit benches passed

.. code-block:: text

   SIGNOFF FAIL fortepiano (not signed off): 27 passed; failed: record; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL fortepiano_lags16 (not signed off): 26 passed; failed: rtl, record; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

These are the verdicts of the first full sign-off at commit 1d25e9b. The
sign-off run again at commit 558987f, on the same layouts with the renewed
runs/signoff.csv (``make signoff-level`` at SIGNOFF_JOBS=6 in the same checkouts, which built
nothing anew), gave:

.. code-block:: text

   signoff/fortepiano.toml: SIGNOFF OPEN, own checks passed, gating proofs with their bad cases, reduction paths and unit benches passed
   signoff/fortepiano_lags16.toml: SIGNOFF OPEN, own checks passed, gating proofs with their bad cases, reduction paths and unit benches passed

.. code-block:: text

   SIGNOFF OPEN fortepiano (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fortepiano_lags16 (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The open item at each level is its top-layer row of signoff/pending, which
counts the 52 bond-pad port nets on TopMetal2; the own top-layer check
passes at both. The second run took 5350s at 8 lags and 5967s at 16, side
by side, own checks and proofs included.

Sign-off groups of the 8-lag level in the first full sign-off of this run
(times from its start):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  lvs          24 of 24 items passed, 1096 s
   PASS  exceptions   3 of 3 items passed, 2044 s
   OPEN  routing      5 of 6 items passed, 2311 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 ...
   PASS  power        5 of 5 items passed, 2358 s
   PASS  rtl          7 of 7 items passed, 2953 s
           note: not a full proof: 437 of 16490 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed, 2996 s
   PASS  bench        17 of 17 items passed, 3015 s
   PASS  ir           2 of 2 items passed, 3040 s
   PASS  drc          3 of 3 items passed, 3138 s
   PASS  gatesim      24 of 24 items passed, 3742 s
   PASS  mutants      2 of 2 items passed, 4443 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 6943, recorded as 7011 (within 0.02)

The derivative failed its record item the same way (8,227 against 8,287)
and, in that sign-off, its rtl item:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 4416 s
           fail registers: 908 of 4555 registers' next states differ from the RTL: u_core.u_correlator.hold_data[0] ...
           note: 1560 registers of the RTL have no partner: u_core.u_correlator.lag_sum[192], ...
           note: 1560 registers of the final netlist have no partner: u_core.u_correlator.capture[0][0], ...

The unpaired registers are the same registers under two namings: the
check's reading of the RTL in that sign-off gave unpacked arrays one index
(lag_sum[N], 512 bits) where the netlist has two (lag_sum[N][N]), for
every such array of the correlator, the scan law and the loop filter
alike, and the 908 differences all came through them. The project's own
equivalence (tools/equivalence.tcl) had proved the same final netlist
equal to the RTL before the sign-off, and gatesim passed 24 of 24 on it.
``signoff run --only rtl`` on the same layout, alone on the machine, then
passed (run ``rtl16b``):

.. code-block:: text

   PASS  rtl          6 of 6 items passed
           note: not a full proof: 456 of 19946 compare points rest on 20000 random cycles

The record figures moved with the RTL (excepted endpoints by 1%, and setup
slack, power and cell area by more at 8 lags). ``signoff run --record``
with bench, size, placement, routing, power, slack, exceptions,
constrained, goals and record renewed runs/signoff.csv from each level's
layout (runs ``rec23b-8`` and ``rec23b-16``), as the sign-off's help asks
after a change that moves them.

Commit 558987f holds the renewed runs/signoff.csv. In the second full sign-off the RTL check passed at both levels (513 of 16,583 and 456 of 19,946 compare points on random cycles), and the record item passed, 19 of 19 and 18 of 18.

Main figures
------------

========================================  ======================  ======================
Figure                                    8 lags                  16 lags
========================================  ======================  ======================
Cells synthesized (sign-off's count)      41,567                  55,623
Registers                                 4,963                   6,115
Cells placed                              46,176                  61,503
Die                                       1,960 x 2,720 um        2,152 x 2,720 um
Start and routed utilization              52.89%, 57.29%          52.16%, 56.97%
Setup slack, worst (ns)                   +0.122 (func, slow)     +0.143 (func, slow)
Hold slack, worst (ns)                    +0.090 (fast)           +0.092 (fast)
Fill timing, func slow setup (ns)         0.108 / 0.100           0.129 / 0.124
(without / with the fill)
Core power, workload, typical (mW)        20.143                  21.132
Pad power (mW)                            19.665                  19.662
Static IR drop                            0.24% (2.9 mV)          0.27% (3.2 mV)
Wire length (mm)                          2,044                   2,799
clk_core sink spread, clock_skew_ns       0.958                   0.894
Bench, RTL and both netlists              12 of 12 each           12 of 12 each
Bench run time (s)                        150                     161
Coverage, lines / branches                99.36% / 98.92%         99.36% / 98.92%
Mutants                                   29 of 30, 18 of 20      29 of 30, 18 of 20
========================================  ======================  ======================

Against run ``release-2.3`` at 8 lags the setup slack fell from +0.170
to +0.122 ns and the hold slack from +0.100 to +0.090 ns, the core power
rose from 19.938 to 20.143 mW (the clock network from 3.914 to 4.252 mW,
runs/2026-12-27-power-2.3b.rst) and the sink spread of clk_core from
0.735 to 0.958 ns. The tree of the new netlist came out wider. No figure
is under its limit. Against run ``rel23-a`` at 16 lags the setup slack
fell from +0.158 to +0.143 ns and the hold slack rose from +0.083 to
+0.092 ns.

The surviving mutants are the same at both levels: 26 (27 at 16 lags)
holds bit 4 of the expected residual at 0 in the confirmation's
difference, 93 is the coming_slot mutant proved equal in earlier
releases, and 115 leaves miss_count at 2 after a drop of the anchor.
``make mutant-equivalence`` in the 8-lag checkout proved 115 equal to the
unchanged netlist (tests/cases/mutants/survivor_115_miss_count_after_drop.sed),
and proved 6 and 92 again. Mutant 26 is not equivalent: the checker found
no proof for it, and the project's simulator catches it in
carried_after_miss, but the sign-off's draw does not. It is listed as a
miss in the README.

Own checks
----------

Every own check of ``make layout-checks`` passed on both final layouts,
and the gating proofs, the reduction paths and the unit benches passed on
each level's netlist and RTL:

==============================  ===========================  ===========================
Check                           8 lags                       16 lags
==============================  ===========================  ===========================
Scan shift                      4,963 flops in 12 chains     6,115 flops in 12 chains
Laser skew, slow and fast       0.829 and 0.491 ns (credit   0.763 and 0.506 ns (credit
                                0.294 and 0.128 ns)          0.320 and 0.129 ns)
Laser reset                     27 passed                    27 passed
Board timing                    125 of 125 at each corner,   125 of 125 at each corner,
                                laser setup margin 0.226 ns  laser setup margin 0.201 ns
Clock-path slew, worst slow     0.135 ns, 7,565 pins         0.146 ns, 9,385 pins
TopMetal2 spacing, bond list    pass, 68 leads matched       pass, 68 leads matched
Utilization                     52.89% at the start          52.16% at the start
Top layer                       nothing above Metal5         nothing above Metal5
Fill timing                     met at every corner, mode    met at every corner, mode
Gating proof, chip              16 gates, proved equal       16 gates, proved equal
Gating, unit by unit            7 units proved; 3 bad cases  7 units proved; 3 bad cases
                                with their counterexamples   with their counterexamples
Reduction paths                 20 of 20                     20 of 20
Unit benches                    2,400; 9; 64 passed          2,400; 9; 64 passed
==============================  ===========================  ===========================

Hand-off
--------

``make handoff-level`` for each level built every view and read it back:
each corner's max and min Liberty view held every output at its board
load to the layout's late and early timing, 54 of 54 at each corner of
both levels. The bounds of the laser skew taken from the views, which the
integration notes say must not be used, came to 1.045, 0.697 and 0.589 ns
(slow, typical, fast) at 8 lags and 1.004, 0.711 and 0.606 ns at 16.
``make handoff-fail-cases`` failed each of its six cases at both levels.
``make handoff-notes RUN=release-2.3b`` wrote the tables of
doc/integration.rst, and ``make power-record`` the records
runs/2026-12-27-power-2.3b.rst and runs/2026-12-27-power-2.3b-lags16.rst.

Ratio table
-----------

scripts/ratio_runs ran each level's bench binary from this run's sign-off
with the ratio log (22 runs each, gratings and bar groups included), and
scripts/ratio_table.py wrote runs/ratio_table.rst from those logs.

Not run here
------------

``signoff run --release`` was not run on 2.3b's layouts. ``make
checks-fail-cases`` (the own checks' bad cases) ran on the 8-lag layout in
the release checkout while the second sign-off ran. Every check failed on
its bad cases except the power record's, whose cases could not read the
sign-off folder that the sign-off was then rewriting (``sed: can't read
build/signoff/fortepiano/power/instances.tsv``); ``make fail-case-power``
after the sign-off failed all three of its cases as it must. At 16 lags the
bad cases were not run on 2.3b's layout; they ran on release 2.3's first
layouts. CI was not run here on commit 1d25e9b or later; the landing runs
it.
