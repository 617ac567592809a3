Integration runs of release 2.0
===============================

Three runs on main led to the release run. Each built the chip to GDS
with ``make final`` (about 5.5 minutes at 8 threads) in a build folder of
its own.

``trial1`` (commit 10d7d2e) had the loop filter and BIST gates alone, with
the reset trees and the per-corner hold ECO. Only the sign-off's power
check was run on it: 43.724 mW in all and 24.035 mW in the core, against
26.782 mW in 1.1. The two gates saved 2.75 mW, as estimated, which left
2.64 mW to find in the resampler, scan law, correlator, line store and ring.

``int1`` (commit 8c8c392) had every gate. ``make signoff`` on it gave
19.693 mW in the core and passed every own check, but the sign-off failed
two items:

.. code-block:: text

   FAIL  goals        3 of 4 items passed
           fail die_area_um2: 5.3965e+06 (at most 5.3312e+06)
   FAIL  record       12 of 18 items passed
   SIGNOFF FAIL fortepiano (not signed off): 27 passed; failed: goals, record; open: routing

The gates' load conditions had grown the netlist to 572,948 um2 of cells,
and the floorplan derives the north and south pad pitch from 52% starting
utilization, so it took the pitch from 110 to 112 um and the die to
1,984 um. The outline of release 1.0 is now kept (commit bd2f30d), which
puts the netlist at 52.2% of the frozen core. The record item failed
because runs/signoff.csv still held 1.1's figures.

``int2`` (commit bd2f30d) was the same with the frozen outline, and ran the
whole sign-off with ``--record``:

.. code-block:: text

   PASS  goals        4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fortepiano (not signed off): 28 passed; open: routing

Core power 19.782 mW, setup +0.181 ns, hold +0.082 ns. Its own checks were
not run; the release run, whose final DEF is byte-identical, ran them.
