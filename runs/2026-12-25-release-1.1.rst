Release 1.1
===========

Run ``release-1.1`` is ``make signoff NUM_CORES=8`` from a clean clone of
commit 8fb02a1 into an empty build folder. It rebuilt release 1.0 (synthesis,
layout, hold ECO, GDS), proved its final netlist equal to the RTL, ran
1.0's sign-off and its own checks, then applied the ECO patches, synthesized
the patched RTL, made ECO 1 on 1.0's routed database, proved the edited
netlist equal to the patched RTL before routing it, finished its GDS, and
ran ECO 1's sign-off (``signoff/fortepiano_eco1.toml``) and its own checks.
The whole run took 1 h 17 min. The hand-off views of both releases were
then built with ``make handoff``, and ``signoff run
signoff/fortepiano_eco1.toml --release`` was run on the same build.

The final DEF of 1.0 is byte-identical to that of run ``release`` (commit
775073b), and ECO 1's final DEF to that of run ``eco1a``.

Verdicts
--------

.. code-block:: text

   release 1.0, signoff/fortepiano.toml: SIGNOFF OPEN, own checks passed
   release 1.1, signoff/fortepiano_eco1.toml: SIGNOFF OPEN, own checks passed

Release 1.0:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 521 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 815.000 105.000 um, ...
   PASS  rtl          7 of 7 items passed, 1034 s
   PASS  gatesim      24 of 24 items passed, 1500 s
   PASS  drc          3 of 3 items passed, 1558 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN fortepiano (not signed off): 29 passed; open: routing;
            not applicable: frozen, rebuilt, levels, faults

Release 1.1:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  slack        39 of 39 items passed, 345 s
   OPEN  routing      5 of 6 items passed, 726 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 815.000 105.000 um, ...
   PASS  bench        17 of 17 items passed, 744 s
   PASS  coverage     3 of 3 items passed, 1530 s
   PASS  rtl          7 of 7 items passed, 1669 s
   PASS  drc          3 of 3 items passed, 1745 s
   PASS  gatesim      24 of 24 items passed, 1766 s
   PASS  mutants      2 of 2 items passed, 1871 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_sample_rate_msps=60.002 bench_latency_cycles=11 synth_cells=37871
            die_area_um2=5.3312e+06 cell_area_um2=6.6996e+05 power_mw=46.462
            setup_slack_ns=0.27734 hold_slack_ns=0.071348 ...
   SIGNOFF OPEN fortepiano_eco1 (not signed off): 30 passed; open: routing;
            not applicable: rebuilt, levels, faults

Both sign-offs pass every check but the top-layer item, which stands in
signoff/pending for each configuration with a reason that starts with
'tool:'. In both, the rtl check's note says that 455 of its 16,268 compare
points, the correlator's luma products, are not proved and rest on 20,000
random cycles. ECO 1's frozen check found no change to the ports, clock
tree, placement, base layers, pins, pin order, outline and the TopMetal1
and TopMetal2 layers against 1.0's final DEF, and its goals read 0 cells
added, removed, resized and moved and 6 nets rerouted. Its bench ran the
twelve runs of the patched bench, with pair_load and loop_gains_load, on
the RTL and on the synthesized and final netlists. Mutants 5 and 27
survive in both releases (design review rows 26 and 27).

ECO 1 stage
-----------

The edit and route stages gave the figures of run ``eco1a``
(runs/2026-12-25-eco1.rst) to the picosecond: 17 pins moved over 6 nets,
every net of both trees at 8 loads or fewer, the edited netlist proved
equal to the patched RTL before routing (``Verdict: EQUIVALENT (exit 0)``),
the router and the antenna check clean, and the worst setup slack at the
copies' D pins 1.735 ns at the slow corner against 2.004 ns in 1.0, with
hold unchanged at 0.229 ns at the fast corner.

Own checks
----------

``make layout-checks`` on each layout, with the scan shift and the
four-state reset simulated on that layout's final netlist. The figures are
the same on both, but for the starting utilization, which the check takes
from each release's synthesized netlist (51.47% for 1.0, 51.44% for the
patched RTL):

.. code-block:: text

   scan-sim      PASS, 4889 flops in 12 chains
   laser_skew    slow: largest skew 0.371 ns over 25 pins; fast: 0.237 ns (limit 1.0 ns)
   utilization   51.47% and 51.44% at the floorplan (target 52% within 1 point)
   tm2_spacing   257 TopMetal2 shapes, 0 pairs closer than 5.0 um
   clock_slew    7,385 clock pins in each mode and corner, worst 0.142 ns slow,
                 0.093 ns typical, 0.065 ns fast (limit 0.165 ns)
   top_layer     4 passed, 0 failed: no wire or via of a signal or clock net above Metal5
   bond_list     68 of 68 leads matched, 8 no-connect slots empty
   board_timing  125 of 125 at each corner; worst video hold margin 0.690 ns slow, 0.803 ns fast
   floorplan     33 passed, 0 failed (56.1% routed, macro orientations, Metal2 to Metal5)
   reset_sim     27 of 27 outputs known after reset
   release 1.0: own checks passed
   release 1.1: own checks passed

Hand-off views
--------------

``make handoff`` (release 1.1, 11 s) and ``make handoff RELEASE=1.0`` both
built every view and found the GDS to be the one its sign-off recorded.
The views of 1.1, none committed:

.. code-block:: text

   view     file                                                bytes  corner or mode
   GDS      gds/fortepiano_chip.gds                         174608944  -
   LEF      lef/fortepiano_chip.lef                             15955  -
   Liberty  lib/fortepiano_chip_fast_1p32V_m40C.lib            175465  fast_1p32V_m40C
   Liberty  lib/fortepiano_chip_slow_1p08V_125C.lib            175022  slow_1p08V_125C
   Liberty  lib/fortepiano_chip_typ_1p20V_25C.lib              176072  typ_1p20V_25C
   Verilog  netlist/fortepiano_chip.pg.v                      7331310  with supply pins
   Verilog  netlist/fortepiano_chip.v                         5537224  -
   SPEF     spef/fortepiano_chip_fast_1p32V_m40C.spef        41748014  fast_1p32V_m40C
   SPEF     spef/fortepiano_chip_slow_1p08V_125C.spef        41748014  slow_1p08V_125C
   SPEF     spef/fortepiano_chip_typ_1p20V_25C.spef          41748011  typ_1p20V_25C
   SDC      sdc/fortepiano_chip_func.sdc                        24227  func
   SDC      sdc/fortepiano_chip_shift.sdc                       19143  shift

The tables of doc/integration.rst were then generated from this run with
``make handoff-notes RUN=release-1.1``.

Release bars
------------

``signoff run signoff/fortepiano_eco1.toml -D build=build/flow --release
-j 6`` on the same build, where an open item fails:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 133 s
   FAIL  routing      5 of 6 items passed, 367 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 815.000 105.000 um, ...
   PASS  drc          3 of 3 items passed, 1152 s
   PASS  lvs          24 of 24 items passed, 1169 s
   PASS  gatesim      24 of 24 items passed, 1231 s
   PASS  mutants      2 of 2 items passed, 1346 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fortepiano_eco1 (not signed off): 30 passed; failed: routing;
            not applicable: rebuilt, levels, faults

Under the release bars the one open item fails, as it must, and every
other check passes as in the sign-off run above. The release bars of 1.0
were not run again on this build; their last run is in the record
"Release 1.0".

CI
--

``.ci/run`` from a clean clone of commit 21273ca with an empty HOME, which
holds the CI scripts of this release: 10 passed, 0 failed, in 15.7 minutes.
Its ECO step applies the patches and runs ECO 1's lock, design, bench and
coverage; ECO 1's mutants run only in ``make signoff``, since they took CI
to 22.6 minutes in a trial.

Not run or not checked
----------------------

``make eco1-fail-cases`` is not part of ``make signoff`` and was not run
in this build; its last run is in runs/2026-12-25-eco1.rst. The LVS netlist
of the hand-off was not compared with the GDS, and the flat SDC files and
the netlist with its SPEF were not read back in a session of their own.
