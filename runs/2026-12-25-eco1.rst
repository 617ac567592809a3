ECO 1 stage: pair-start load of GAIN and PHASE_OFFSET
=====================================================

Run ``eco1a`` applied ECO 1 (``make eco1-final``, commit 27dc1bd with the
route stage of 1a6a0f7) to the routed database of build ``mend``, whose
final DEF and netlist are byte-identical to those of run ``release``
(release 1.0). The timing of both stages reads each corner's parasitics,
scaled as in 1.0's sign-off (C_UNIT 1.12, 1 and 0.88 PF at the slow,
typical and fast corners). The sign-off command then ran on the ECO's
layout with a working copy of the ECO configuration (``signoff run ...
-D build=build/mend -j 6 --out build/signoff/eco1_try1``).

The edit
--------

In 1.0 the sweep-start condition (net ``_02700_``, an xnor of the phase's
top bits) fans out through a tree of eleven nets of both polarities to the
64 select pins of the copies' muxes, and one buffer of it (``net7420``)
also drives the sweep_start register. The pair-start condition
(``_02832_``) has its own tree of 24 nets, most of them already at eight
loads. A plain move of the nine true-polarity loads onto ``_02832_`` gives
it 17 loads, and moving only the true polarity leaves the complement on
the sweep start (design review rows E1 and E2).

``flow/eco1_pins.tcl`` lists 17 pin moves over six nets. The sweep_start
register keeps ``_02700_`` and ``net7420`` to itself. The complement branch
under inverter ``_35666_`` is turned over: its input moves to the pair-start
complement ``_02899_``, so that ``_02703_`` now carries the true pair-start
value. The nine true loads of the old root move onto ``_02703_``, and the
eight complement loads that hung on ``_02703_`` move to the spare loads of
``_02885_``, ``_02899_`` and ``_02845_``. The rest of both trees is unchanged.

The edit stage writes the netlist before any routing, and the equivalence
checker proved it equal to the patched RTL (``make eco1-equiv``)::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   assuming inputs held at constants: scan_en=0, test_mode=0

The route stage applies the same list inside an incremental global route,
takes out the old wires of the six nets and routes them again on Metal2 to
Metal5. Its netlist is compared with the proved one byte for byte. The
router reported 0 violations and check_antennas 0, and a comparison of the
DEF before and after found the wiring of exactly those six nets changed
and every other section identical.

Enable path, before and after
-----------------------------

Worst slack at the D pins, func mode, from the stages' logs:

.. list-table::
   :header-rows: 1

   * - Ends
     - Corner
     - Setup, 1.0 (ns)
     - Setup, ECO 1 (ns)
     - Hold, 1.0 (ns)
     - Hold, ECO 1 (ns)
   * - 32 copy registers
     - slow
     - 2.004
     - 1.735
     - 0.632
     - 0.632
   * -
     - typical
     - 4.301
     - 4.145
     - 0.381
     - 0.381
   * -
     - fast
     - 5.658
     - 5.555
     - 0.229
     - 0.229
   * - sweep_start
     - slow
     - 2.829
     - 3.168
     - 1.385
     - 1.176
   * -
     - fast
     - 5.984
     - 6.128
     - 0.528
     - 0.436
   * - pair_start
     - slow
     - 2.385
     - 2.141
     - 1.755
     - 2.006
   * -
     - fast
     - 5.817
     - 5.740
     - 0.664
     - 0.748

Loads and worst slew at any corner of the touched nets (the cells' slew
limit is 2.5 ns and the fanout limit 8):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads, 1.0
     - Loads, ECO 1
     - Slew, 1.0 (ns)
     - Slew, ECO 1 (ns)
   * - _02700_
     - remap8454 (xnor2_1)
     - 8
     - 1
     - 0.505
     - 0.247
   * - net7420
     - rebuffer7420 (buf_1)
     - 3
     - 1
     - 0.130
     - 0.070
   * - _02703_
     - _35666_ (inv_2)
     - 8
     - 8
     - 0.192
     - 0.150
   * - _02885_
     - _35848_ (inv_1)
     - 5
     - 8
     - 0.176
     - 0.369
   * - _02899_
     - _35862_ (inv_2)
     - 6
     - 8
     - 0.115
     - 0.203
   * - _02845_
     - _35808_ (inv_1)
     - 4
     - 8
     - 0.132
     - 0.363

The new enable reaches the copies about 0.27 ns later at the slow corner,
through the and2 of the pair-start condition and one more inverter, so the
plan's fallback (cells on free sites) was not needed. Setup slack of the
whole chip stays at +0.277 ns, set elsewhere.

Sign-off of the ECO layout
--------------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 440 s
   PASS  slack        39 of 39 items passed, 673 s
   PASS  electrical   19 of 19 items passed, 672 s
   PASS  lvs          24 of 24 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 1967 s
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  bench        15 of 17 items passed, 627 s
           fail run/test=host_fast: ... window 31 (reverse) sample 0 ... expected 1 e38427
   FAIL  routing      5 of 6 items passed, 377 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 ...
   SIGNOFF FAIL fortepiano_eco1 (not signed off): 25 passed; failed: bench,
            coverage, mutants, gatesim, routing, record

The [frozen] table against 1.0's final DEF (ports, clock tree, placement,
base layers, pins, pin order, outline) found no change, and the goals read
0 cells added, removed, resized and moved and 6 nets rerouted. The bench,
coverage, mutant and gate-level runs failed because this run used 1.0's
model and bench against the patched RTL: the model still loads the copies
at every sweep start, so host_fast and loop see the first reverse line
after a ring write drawn with the old offset. They are judged again with
the 1.1 model and bench in the release run. The top-layer item is the
same bond-pad count as in 1.0, and record failed because runs/signoff.csv
had no row for this configuration yet.

Bad cases
---------

``make eco1-fail-cases`` edits three wrong pin lists of tests/cases/eco1
in flow variants of their own:

.. list-table::
   :header-rows: 1

   * - Case
     - Hazard
     - Result
   * - sweep_start_moved
     - E1: the buffer of the sweep_start register moves too
     - first run: undecided after 10 minutes (exit 2), no register
       correspondence; second run: ``Verdict: NOT-EQUIVALENT (exit 1)``,
       a difference at frame 5242 with the sweep_start register as suspect
   * - true_polarity_only
     - E1: true selects move, the complement stays
     - ``Verdict: NOT-EQUIVALENT (exit 1)``
   * - plain_move
     - E2: every load onto the pair-start net
     - ``ECO 1: _02832_ has 17 loads after the moves``, stage stopped

With the sweep_start register moved, a difference at the outputs needs a
sweep turnaround thousands of cycles deep. The first run of that case
stopped without one, which the check takes as a failure like any outcome
but a proof. The second run, with the expected line widened to both
verdicts, found the difference 5,242 cycles in, at a line-store address,
and named the sweep_start register. The second run of all three cases
(``make eco1-fail-cases FLOW_BUILD=build/mend``) ended with
each case failing on its own line::

   PASS  eco1_sweep_start_moved: fails on its bad case
   PASS  eco1_true_polarity_only: fails on its bad case
   PASS  eco1_plain_move: fails on its bad case
