Release 2.0
===========

Run ``release-2.0`` is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` from a
clean clone of commit c8e37ed into an empty build folder. It synthesized
the RTL with its 47 clock gates, built the layout to GDS (reset trees, clock
tree, routing, hold ECO on each corner's parasitics, seal ring and fill),
proved the hold ECO's netlist equal to the RTL, ran the sign-off of
``signoff/fortepiano.toml`` and then every own check of the layout. The
whole run took 30 min 39 s. The hand-off views were then built with ``make
handoff``, the tables of doc/integration.rst with ``make handoff-notes
RUN=release-2.0``, the power record with ``make power-record``
(runs/2026-12-25-power-2.0.rst), and ``signoff run signoff/fortepiano.toml
--release`` was run once on the same build.

The final DEF is byte-identical to that of run ``int2`` (commit bd2f30d),
whose figures ``signoff --record`` wrote into runs/signoff.csv and which
this run's record check compared.

Verdict
-------

.. code-block:: text

   signoff/fortepiano.toml: SIGNOFF OPEN, own checks failed: check-fill-timing

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 288 s
   PASS  slack        39 of 39 items passed, 311 s
   OPEN  routing      5 of 6 items passed, 488 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 ...
   PASS  coverage     3 of 3 items passed, 621 s
   PASS  bench        17 of 17 items passed, 626 s
   PASS  power        5 of 5 items passed, 644 s
   PASS  ir           2 of 2 items passed, 765 s
   PASS  lvs          24 of 24 items passed, 826 s
   PASS  rtl          7 of 7 items passed, 996 s
           note: not a full proof: 431 of 16274 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1182 s
   PASS  mutants      2 of 2 items passed, 1282 s
           note: survivor 28 (all): rtl/loop_filter.sv:64: u_core.u_loop_filter.grid_seen inverted
           note: survivor 92 (control): rtl/scan_law.sv:183: u_core.u_position_gen.coming_slot
                 stuck at 1 as the condition of 'negative_4 <= negative_3;'
   PASS  drc          3 of 3 items passed, 1283 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN fortepiano (not signed off): 29 passed; open: routing;
            not applicable: frozen, rebuilt, levels, faults

The one open item is the top-layer row of signoff/pending, which counts the
52 bond-pad port nets on TopMetal2. Mutant 92 was proved equal to the
unchanged netlist by ``make mutant-equivalence`` on run int2's netlist
(EQUIVALENT, 4.9 min), whose RTL is this run's.

Main figures
------------

========================================  ==================  ==================
Figure                                    1.1 (release-1.1)   2.0 (release-2.0)
========================================  ==================  ==================
Core power, workload, typical (mW)        26.782              19.782
Pad power (mW)                            19.681              19.671
Setup slack, worst (ns)                   +0.277              +0.181 (func, slow)
Hold slack, worst (ns)                    +0.071              +0.082 (shift, fast)
Cells synthesized                         37,871              40,016
Clock gates                               32                  47
Static IR drop                            0.32%               0.25% (3.0 mV)
Datapath reset, recovery at slow (ns)     +1.868              +5.777
========================================  ==================  ==================

The recovery figure of 2.0 is the ECO stage's report (4 stages, insertion
0.82 to 1.15 ns at the slow corner); 1.1's is from the reset-tree record.

Own checks
----------

.. code-block:: text

   scan-sim: PASS, 4891 flops in 12 chains
   laser_skew: 25 passed, 0 failed     (largest skew 0.376 ns slow, 0.254 ns fast)
   PASS  utilization/starting: 52.22% = (572948 + 736736) um2 / (1249.44 x 2007.18 um)
   tm2_spacing: 1 passed, 0 failed
   clock_slew: 6 of 6 mode and corner runs pass; 7667 clock pins, 5391 behind 47 gates
               and muxes, worst 0.141 ns slow, 0.091 typical, 0.061 fast
   top_layer, bond_list, floorplan (33 of 33), reset_sim (27 of 27): pass
   board_timing: 125 passed, 0 failed  (worst video hold margin 0.525 ns slow, 0.772 ns fast)
   FAIL  func/slow_1p08V_125C: setup 0.067 ns without fill, -0.027 ns with it
   the final layout: own checks failed: check-fill-timing

Timing with the metal fill in the extraction, from ``make fill-timing`` in
this run (the layout tool's extraction, fill taken as grounded):

======  ===============  =====  =======  ======
Mode    Corner           Check  No fill  Fill
======  ===============  =====  =======  ======
func    slow_1p08V_125C  setup  0.067    -0.027
func    slow_1p08V_125C  hold   0.291    0.289
func    typ_1p20V_25C    setup  0.383    0.374
func    typ_1p20V_25C    hold   0.170    0.168
func    fast_1p32V_m40C  setup  0.418    0.413
func    fast_1p32V_m40C  hold   0.081    0.085
shift   slow_1p08V_125C  setup  8.513    8.500
shift   slow_1p08V_125C  hold   0.291    0.269
shift   typ_1p20V_25C    setup  8.995    8.985
shift   fast_1p32V_m40C  setup  9.262    9.254
shift   fast_1p32V_m40C  hold   0.081    0.085
======  ===============  =====  =======  ======

The miss is at the correlator's lag_sum[5][31] (its accumulator's carry
chain). The sign-off's own extraction gives that layout +0.181 ns without
fill, and the layout tool's gives 0.067 ns, about 4% more wire
capacitance. The fill takes 0.095 ns more there. This is a miss of release
2.0, listed in the README. The fix is a setup margin for the repair
(see runs/2026-12-25-fill-fix.rst).

Mbist reduction endpoints
-------------------------

The 20 reduction flops (any_one, all_one) stay on the SRAM leaves. Their
setup slack in func mode at the slow corner, from the sign-off's timing of
this run (timing/func/slow_1p08V_125C/sta.tsv), with each one's SRAM:

.. code-block:: text

   all_one[7] 0.185  bank 7    any_one[7] 0.215  bank 7
   all_one[1] 0.265  bank 1    any_one[1] 0.373  bank 1
   all_one[0] 0.325  bank 0    any_one[0] 0.421  bank 0
   all_one[3] 0.366  bank 3    any_one[3] 0.465  bank 3
   all_one[4] 0.379  bank 4    any_one[4] 0.488  bank 4
   all_one[5] 0.425  bank 5    any_one[5] 0.546  bank 5
   all_one[6] 0.506  bank 6    any_one[6] 0.534  bank 6
   all_one[2] 0.517  bank 2    any_one[2] 0.513  bank 2
   all_one[8] 0.740  profile 0 any_one[8] 0.959  profile 0
   all_one[9] 1.019  profile 1 any_one[9] 1.170  profile 1

The common clock point of each path was not listed; only the slacks were
read.

Hand-off and release bars
-------------------------

``make handoff`` built the GDS, LEF, SDC of both modes, Liberty and SPEF
of the three corners and the netlists, and read them back: abstract 59
passed, each corner's timing model 10 passed, and the GDS is the one the
sign-off read. ``signoff run --release`` on the same build:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 431 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL fortepiano (not signed off): 29 passed; failed: routing;
            not applicable: frozen, rebuilt, levels, faults

Under the release bars the pending top-layer row counts as a failure, and
it is the only one.

CI
--

``bash .ci/run`` from a clean clone of c8e37ed with an empty HOME, beside
the release run: 9 passed, 0 failed, in 13 min 37 s (lock, design, bench,
coverage and mutants; the flow to placement; equivalence of the placed
netlist; the gating proof; the early sign-off; the floorplan check and its
two bad cases).

Not run
-------

The host_slow run was not run in the project's simulator in this run; run
``bench-sim`` on main (same RTL) gave the known bench error at
1,125,454.980 ns. No layout picture other than the routed one was drawn.
