Release 2.0, run release-2.0b
=============================

Run ``release-2.0b`` is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` from a
clean clone of commit e591cc0 into an empty build folder, started at the
beginning of a session. It synthesized the RTL with its 47 clock gates,
built the layout to GDS (reset trees, clock tree, routing with the repair's
0.10 ns setup margin, hold ECO on each corner's parasitics, seal ring and
fill), proved the hold ECO's netlist equal to the RTL, ran the sign-off of
``signoff/fortepiano.toml`` and then every own check of the layout. The
whole run took 35 min 34 s. On the same build, in the same checkout, the
hand-off views were then built with ``make handoff``, the tables of
doc/integration.rst with ``make handoff-notes RUN=release-2.0b``, the power
record with ``make power-record`` (runs/2026-12-26-power-2.0.rst), and
``signoff run signoff/fortepiano.toml --release`` was run once. ``make
reduction-paths`` (commit 3b95e66, which adds it) was run on this build
afterwards, from main's checkout.

Commit e591cc0 carries the setup margin that mended the fill-timing miss of
run ``release-2.0`` (commit c8e37ed, runs/2026-12-25-release-2.0.rst). Its
record check compared run ``fill-fix-10``'s figures in runs/signoff.csv.

Verdict
-------

.. code-block:: text

   signoff/fortepiano.toml: SIGNOFF OPEN, own checks passed

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 194 s
   PASS  slack        39 of 39 items passed, 300 s
   OPEN  routing      5 of 6 items passed, 715 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 ...
   PASS  bench        17 of 17 items passed, 725 s
   PASS  power        5 of 5 items passed, 903 s
   PASS  rtl          7 of 7 items passed, 1090 s
           note: not a full proof: 430 of 16274 compare points rest on 20000 random cycles
   PASS  lvs          24 of 24 items passed, 1138 s
   PASS  coverage     3 of 3 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1277 s
   PASS  gatesim      24 of 24 items passed, 1302 s
   PASS  mutants      2 of 2 items passed, 1490 s
           note: survivor 28 (all): rtl/loop_filter.sv:64: u_core.u_loop_filter.grid_seen inverted
           note: survivor 92 (control): rtl/scan_law.sv:183: u_core.u_position_gen.coming_slot
                 stuck at 1 as the condition of 'negative_4 <= negative_3;'
   PASS  drc          3 of 3 items passed, 1510 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN fortepiano (not signed off): 29 passed; open: routing;
            not applicable: frozen, rebuilt, levels, faults

The one open item is the top-layer row of signoff/pending, which counts the
52 bond-pad port nets on TopMetal2; it was tried again in this run with
signoff 1.6d and is unchanged. Mutant 92's equivalence was proved by ``make
mutant-equivalence`` on run int2's netlist (runs/2026-12-25-release-2.0.rst);
its RTL is this run's. The RTL check's count of compare points on random
cycles was 430 in this run (431 in runs int2 and release-2.0); it varies
from run to run.

Main figures
------------

========================================  ==================  ==================
Figure                                    1.1 (release-1.1)   2.0 (release-2.0b)
========================================  ==================  ==================
Core power, workload, typical (mW)        26.782              19.822
Pad power (mW)                            19.681              19.679
Setup slack, worst (ns)                   +0.277              +0.201 (func, slow, las_data[2] budget)
Setup slack, worst internal end (ns)      +0.277              +0.364 (all_one[1])
Hold slack, worst (ns)                    +0.071              +0.089 (func, fast)
Cells synthesized                         37,871              40,016
Clock gates                               32                  47
Static IR drop                            0.32%               0.30% (3.6 mV)
Routed utilization                        -                   57.0%
========================================  ==================  ==================

Datapath reset (u_reset_datapath, 2,196 sinks), the sign-off's timing of
this run:

======  ===============  ==============
Corner  Recovery (ns)    Removal (ns)
======  ===============  ==============
slow    +5.742           +1.513
typ     +6.649           +0.897
fast    +7.162           +0.556
======  ===============  ==============

Release 1.1's serial chain had +1.868 ns of recovery at the slow corner
(runs/2026-12-25-reset-tree.rst).

Own checks
----------

.. code-block:: text

   scan-sim: PASS, 4891 flops in 12 chains
   laser_skew: 25 passed, 0 failed     (largest skew 0.314 ns slow, 0.272 ns fast)
   PASS  utilization/starting: 52.22% = (572948 + 736736) um2 / (1249.44 x 2007.18 um)
   PASS  utilization: 57.0% (cells 0.692 mm2, macros 0.737 mm2, core 2.508 mm2), target 52% within 5 points
   tm2_spacing: 1 passed, 0 failed
   clock_slew: 6 of 6 mode and corner runs pass; 7497 clock pins, 5407 behind 47 gates
               and muxes, worst 0.135 ns slow, 0.086 typical, 0.060 fast
   top_layer: 4 passed; bond_list: 1 passed; check_floorplan: 33 passed; reset_sim: 27 passed
   board_timing: 125 passed, 0 failed  (worst video hold margin 0.554 ns slow, 0.752 ns fast)
   fill_timing: 6 of 6 mode and corner runs pass
   the final layout: own checks passed

Timing with the metal fill in the extraction, from ``make fill-timing`` in
this run (the layout tool's extraction, fill taken as grounded):

======  ===============  ========  =======  ======
Mode    Corner           Check     No fill  Fill
======  ===============  ========  =======  ======
func    slow_1p08V_125C  setup     0.208    0.206
func    slow_1p08V_125C  hold      0.285    0.275
func    slow_1p08V_125C  recovery  5.742    5.705
func    typ_1p20V_25C    setup     0.372    0.371
func    typ_1p20V_25C    hold      0.171    0.169
func    fast_1p32V_m40C  setup     0.428    0.427
func    fast_1p32V_m40C  hold      0.088    0.088
shift   slow_1p08V_125C  setup     8.379    8.381
shift   slow_1p08V_125C  hold      0.285    0.275
shift   typ_1p20V_25C    setup     8.896    8.897
shift   typ_1p20V_25C    hold      0.171    0.169
shift   fast_1p32V_m40C  setup     9.188    9.189
shift   fast_1p32V_m40C  hold      0.088    0.088
======  ===============  ========  =======  ======

The largest setup loss from the fill is 0.120 ns at the typical corner
(0.205 ns at the slow corner in shift mode), at the laser pad flops
las_data_q, with over 5 ns left there.

Mbist reduction endpoints
-------------------------

``make reduction-paths SIGNOFF_OUT=... FINAL_DEF=...`` on this build
(scripts/check_reduction_paths, func mode, slow corner, the sign-off's
parasitics): 20 passed, 0 failed. Each path starts at its SRAM's data
output, neither clock path passes a clock gate, and each slack equals the
sign-off's in timing/func/slow_1p08V_125C/sta.tsv. Cells counts are from
the common point to the SRAM's clock pin and to the flop's:

.. code-block:: text

   end         slack   common point                 cells    credit
   all_one[1]  0.364   clkbuf_16_12_0__00361_/X     2 / 2    0.247
   all_one[0]  0.377   clkbuf_13_5_0__00361_/Y      5 / 5    0.204
   all_one[7]  0.393   clkbuf_8_0_0__00361_/Y       9 / 11   0.163
   any_one[1]  0.453   clkbuf_16_12_0__00361_/X     2 / 2    0.247
   all_one[3]  0.473   clkbuf_13_7_0__00361_/Y      4 / 5    0.211
   any_one[0]  0.475   clkbuf_13_5_0__00361_/Y      5 / 5    0.204
   all_one[6]  0.489   clkbuf_13_3__f__00361_/Y     4 / 5    0.210
   any_one[7]  0.497   clkbuf_8_0_0__00361_/Y       9 / 11   0.163
   all_one[5]  0.513   clkbuf_8_0_0__00361_/Y       9 / 10   0.163
   any_one[4]  0.535   clkbuf_13_11_0__00361_/Y     3 / 5    0.201
   all_one[4]  0.559   clkbuf_7_0_0__00361_/Y       9 / 11   0.154
   all_one[2]  0.572   clkbuf_9_2_0__00361_/Y       7 / 9    0.167
   any_one[3]  0.584   clkbuf_13_7_0__00361_/Y      4 / 5    0.211
   any_one[2]  0.591   clkbuf_9_2_0__00361_/Y       7 / 9    0.167
   any_one[5]  0.595   clkbuf_8_0_0__00361_/Y       9 / 10   0.163
   any_one[6]  0.622   clkbuf_10_1_0__00361_/X      7 / 8    0.184
   all_one[9]  1.140   clkbuf_8_0_0__00361_/Y       7 / 11   0.163
   all_one[8]  1.193   clkbuf_10_1_0__00361_/X      5 / 8    0.184
   any_one[8]  1.226   clkbuf_10_1_0__00361_/X      5 / 8    0.184
   any_one[9]  1.284   clkbuf_10_1_0__00361_/X      5 / 8    0.184

None shares its SRAM's leaf: the tree builder clusters the sinks by
position and did not keep them together. The credit is 0.154 to 0.247 ns,
against 0.246 ns at all_one[7] in release 1.1. all_one[1] is still the
chip's worst internal setup end; the laser output budget (+0.201 ns) is
the worst overall. The same check on run release-2.0's build
(c8e37ed) gave 0.142 to 0.296 ns, also with no shared leaf.

Hand-off and release bars
-------------------------

``make handoff`` built the GDS, LEF, SDC of both modes, Liberty and SPEF
of the three corners and the netlists, and read them back: abstract 59
passed, each corner's timing model 10 passed, and the GDS is the one the
sign-off read. ``signoff run --release`` on the same build:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 538 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 ...
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL fortepiano (not signed off): 29 passed; failed: routing;
            not applicable: frozen, rebuilt, levels, faults

Under the release bars the pending top-layer row counts as a failure, and
it is the only one.

CI
--

``bash .ci/run`` from a clean clone of e591cc0 with an empty HOME and an
environment holding only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE, beside
the release run: 9 passed, 0 failed, in 14 min 50 s. The same from a clean
clone of 3183197 (this record's checks added, the layout's inputs
unchanged): 9 passed, 0 failed, in 14 min 31 s.

Not run
-------

The host_slow run was not run in the project's simulator in this run (the
known bench error, runs/2026-12-25-host-slow.rst). ``make
mutant-equivalence`` was not run again on this run's netlist.

Bad cases
---------

``make checks-fail-cases`` in the release run's checkout, on this build:
every check failed on its bad case but one. The power record's activity
case (tests/cases/power/clock_rate_cut.sed) changed nothing, so the target
failed: its sed named the loop filter's accept flop at 240 MHz, which 2.0's
datapath gate clocks at 1.6 MHz. The case now cuts the duty of the las_clk
toggle flop's clock pin, which no gate stops (commit 2328727), and ``make
fail-case-power`` from main's checkout on this build gave PASS on all
three of its cases. The bad cases of ``make reduction-paths`` and ``make
handoff-fail-cases`` (four cases on the hand-off views) also failed as they
must on this build.
