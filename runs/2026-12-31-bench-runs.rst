The bench's runs without the search cases, run release-2.3g
==========================================================

Release 2.3g changes no RTL, constraint or flow script (RTL of 61ce35c).
It moves the host's three search cases out of the sign-off's twelve runs,
runs them alone on the RTL, and doubles the sign-off's time-outs.

Cause
-----

In release 2.3f the search cases held about 150 ms of the 327 ms of mirror
time in the sign-off's runs: search_first_start and search_first_inside
about 40 ms each after lock and lock_band, and search_restore about 68 ms
after paired, pair_load, settle_strokes and flat_lines (bench logs of the
synthesized netlist, run release-2.3f). The sign-off repeats each run on
two netlists from four starts and, for mutants, under every mutant:

* gatesim at 8 lags (release-2.3f): the two runs that held them gave no
  verdict within 20 minutes on the final netlist, and the four runs after
  them were not run.
* CI of b27171a failed on one step. The same CI from a clean clone of
  b27171a here failed on the same count, and its log names the step:

  .. code-block:: text

     FAIL  bench        16 of 17 items passed, 776 s
           fail run/test=lock,then=lock_band,search_first_start,search_first_inside: no verdict after 10 minutes
     === derivative: lock, design, bench: FAILED after 777 s

  At 16 lags the run with both first-start cases takes more than the 10
  minutes that the sign-off allows one bench run on a loaded machine.

Changes
-------

* design.json and designs/fortepiano_lags16.json: the lock run is lock and
  lock_band, the paired run ends at flat_lines (fda5357).
* ``make bench-search`` (tools/tools.mk, 7b2367e) runs each search case
  alone on the RTL in the simulator. A case passes only when the last
  BENCH line of its log is BENCH PASS, no BENCH ERROR or BENCH FAIL line
  comes before it, and the simulator exits 0. ``make bench-search-case``
  runs search_first_inside on an RTL copy whose lowest blue bit is held at
  0 (tests/cases/bench_sim/laser_blue_bit0_low.sed) and must fail.
  .ci/run runs both at 8 lags and bench-search at 16, and now names the
  failed steps at its end.
* signoff/pending: the six gatesim rows of release-2.3f go (15fcc20).
* Both sign-off configurations set ``patience = 2`` (553400c), after the
  full sign-off below.

Search cases alone, on the RTL (commit 7b2367e, in the simulator):

.. code-block:: text

   8 lags   PASS  search_first_start: checked: 1032 windows, 1373619 samples (1145632 valid), 1812 status reads, 516 pairs (414 measured)
   8 lags   PASS  search_first_inside: checked: 1032 windows, 1373619 samples (1145632 valid), 1812 status reads, 516 pairs (414 measured)
   8 lags   PASS  search_restore: checked: 2402 windows, 3194144 samples (2734775 valid), 4204 status reads, 1202 pairs (994 measured)
   16 lags  PASS  search_first_start: checked: 1496 windows, 1990771 samples (1678303 valid), 2628 status reads, 748 pairs (606 measured)
   16 lags  PASS  search_first_inside: checked: 1496 windows, 1990771 samples (1678303 valid), 2628 status reads, 748 pairs (606 measured)
   16 lags  PASS  search_restore: checked: 1665 windows, 2214210 samples (1900045 valid), 2918 status reads, 833 pairs (689 measured)
   bad case  FAIL  search_first_inside: exit 0, last verdict 'BENCH FAIL: 5 errors in test search_first_inside'
             bench-search failed the RTL copy with a stuck output bit, as it must

The two first-start cases print the same counts because both play two
mirror turns of the same search over the same value list; their content
and first values differ (the logs name strokes J and O at 8 lags).

Full sign-off, run release-2.3g
-------------------------------

Both levels from the clean clones of release 2.3f, pulled to 15fcc20,
``make signoff-level NUM_CORES=4 SIGNOFF_JOBS=6``, the two levels side by
side. Changing design.json reran synthesis and every layout stage; the
sign-off's worst slacks equal release 2.3e's to the picosecond (sta.tsv of
the sign-off's timing item):

.. code-block:: text

   8 lags   func slow  setup 0.099798   func fast  hold 0.094466   shift fast hold 0.094463
   16 lags  func slow  setup 0.174897   func fast  hold 0.085694   shift fast hold 0.085713

Excerpt, 8 lags (signoff 1.6d):

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  grid         11 of 11 items passed, 316 s
   PASS  parasitics   3 of 3 items passed, 456 s
   PASS  electrical   19 of 19 items passed, 465 s
   PASS  slack        39 of 39 items passed, 582 s
   PASS  corners      12 of 12 items passed, 583 s
   OPEN  routing      5 of 6 items passed, 1018 s
         fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 815.000 105.000 um, ...
   PASS  bench        17 of 17 items passed, 1027 s
         note: the runs took 829 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    13 of 13 items passed, 1118 s
   PASS  clocks       22 of 22 items passed, 1287 s
   PASS  constrained  19 of 19 items passed, 1287 s
   PASS  exceptions   3 of 3 items passed, 1287 s
   PASS  sdc          22 of 22 items passed, 1287 s
   PASS  power        5 of 5 items passed, 2363 s
   PASS  coverage     3 of 3 items passed, 2364 s
   PASS  rtl          7 of 7 items passed, 2704 s
   PASS  macros       11 of 11 items passed, 3276 s
   PASS  drc          3 of 3 items passed, 3307 s
   PASS  ir           2 of 2 items passed, 3410 s
   PASS  lvs          24 of 24 items passed, 3748 s
   FAIL  gatesim      23 of 24 items passed, 6788 s
         fail final/test=lags,then=track_trust,held_pairing_step,text_rows_step,text_bands_step: fails from seed2, seed3, ones: no verdict after 20 minutes

Excerpt, 16 lags:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 244 s
   PASS  crossings    13 of 13 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  placement    3 of 3 items passed, 871 s
   PASS  parasitics   3 of 3 items passed, 967 s
   PASS  electrical   19 of 19 items passed, 967 s
   PASS  slack        39 of 39 items passed, 968 s
   PASS  corners      12 of 12 items passed, 968 s
   PASS  bench        17 of 17 items passed, 1871 s
         note: the runs took 903 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          25 of 25 items passed, 1941 s
   PASS  constrained  19 of 19 items passed, 1980 s
   PASS  clocks       22 of 22 items passed, 1980 s
   PASS  exceptions   3 of 3 items passed, 1980 s
   PASS  sdc          22 of 22 items passed, 1980 s
   OPEN  routing      5 of 6 items passed, 2088 s
         fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 887.000 105.000 um, ...
   PASS  grid         11 of 11 items passed, 2118 s
   PASS  power        5 of 5 items passed, 3302 s
   PASS  coverage     3 of 3 items passed, 3990 s
   PASS  ir           2 of 2 items passed, 4139 s
   PASS  rtl          7 of 7 items passed, 4170 s
   PASS  macros       11 of 11 items passed, 4662 s
   PASS  drc          3 of 3 items passed, 5576 s

Both runs were stopped at 6788 s: the 8-lag run in its mutants item, the
16-lag run in gatesim, whose final-netlist runs of lags and loop were
still going; neither run wrote its report or its own checks. The final
netlist's run times (Verilator's walltime, per start):

.. code-block:: text

   8 lags   lags  (49 ms)   seed1 911 s; seed2, seed3, ones: no verdict in 1,200 s
   8 lags   loop  (31 ms)   552 to 562 s
   8 lags   paired (16 ms)  322 to 353 s
   16 lags  loop  (37 ms)   seed1 1,043 s

At about 19 s (8 lags) and 28 s (16 lags) of wall time a millisecond of
mirror time with the machine loaded, the lags run at 8 lags and the lags
and loop runs at 16 lags lie near or over 20 minutes. The tests of each
run depend on the state that the one before leaves (the known weaknesses
list two such cases), so the runs were not split again; both sign-off
configurations set patience = 2, which doubles every time-out.

The make target's own checks did not run, since the runs were stopped.
The own clock-slew check alone, on the sign-off's slow parasitics of
these layouts (scripts/check_clock_slew --tree), fails as in release
2.3e on the clock pads' p2c and passes at the typical and fast corners:

.. code-block:: text

   8 lags   FAIL  func/slow_1p08V_125C: 3 of 7633 clock pins over the limit, worst 0.180 ns (fall) at u_pad_vid_clk/p2c, limit 0.165 ns
   8 lags   FAIL  shift/slow_1p08V_125C: the same 3 pins
   16 lags  FAIL  func/slow_1p08V_125C: 3 of 9747 clock pins over the limit, worst 0.181 ns (fall) at u_pad_vid_clk/p2c, limit 0.165 ns
   16 lags  FAIL  shift/slow_1p08V_125C: the same 3 pins

gatesim and mutants again, patience 2
-------------------------------------

``signoff run ... --only gatesim,mutants -j 7`` at commit 553400c on the
same layouts, both levels side by side (outputs gm8 and gm16):

.. code-block:: text

   8 lags   PASS  gatesim      24 of 24 items passed, 4736 s
   16 lags  PASS  gatesim      24 of 24 items passed, 5462 s

The final netlist's longest runs, per start (Verilator's walltime):

.. code-block:: text

   8 lags   lags  ones 1,261 s  seed1 1,228 s  seed2 1,265 s  seed3 1,281 s
   8 lags   loop  ones 744 s    seed1 699 s    seed2 682 s    seed3 796 s
   16 lags  lags  seed1 1,251 s  seed2 1,288 s  seed3 1,273 s
   16 lags  loop  ones 1,066 s   seed1 1,065 s  seed3 1,009 s

Every lags run took longer than the 20 minutes of patience 1, so without
patience 2 the item fails on this machine with two levels running side by
side. The mutants item of both runs was stopped unfinished, 48 mutants in
at 8 lags and 47 at 16, to leave the machine to CI; its verdict for 2.3g
is not known. It passed at both levels in run release-2.3e, whose runs
(bench of a2f4791) were these less alias_trusted, on an earlier version of
the bench's host.

CI
--

.ci/run from a clean clone of fd462da, with an empty HOME and only PATH,
PDK_ROOT, FLOW_HOME and PYTHON_EXE set, on a machine otherwise idle:

.. code-block:: text

   === sign-off: lock, design, bench, coverage: passed in 508 s
   === derivative: lock, design, bench: passed in 413 s
   === the host's search cases on the RTL, 8 lags, and their bad case: passed in 253 s
   === derivative: the host's search cases on the RTL: passed in 153 s
   20 passed, 0 failed
