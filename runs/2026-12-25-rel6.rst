Run rel6: whole sign-off after the shift-hold and fill fixes
============================================================

Run ``rel6`` rebuilt the chip from a clean build folder at commit 0f44687
(``make final FLOW_BUILD=build/rel6``, about five minutes on 8 threads, and
``make`` of the own checks), then ran the whole sign-off once with
``--record``. The verdict was SIGNOFF FAIL with 27 checks passed and two
failed, both listed in signoff/pending:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          24 of 24 items passed
   FAIL  routing      5 of 6 items passed
     fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 815.000 105.000 um, ...
   FAIL  drc          3 of 9 items passed
     fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
     fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
     fail rule/M2Fil.h to rule/M5Fil.h: 8 windows of 800 x 800 um each under 25%
   figures: setup_slack_ns=0.162481 hold_slack_ns=0.062126 power_mw=49.138
            ir_drop_pct=0.333 clock_skew_ns=0.475 port_skew_ns=0.428 drc_violations=34

What changed against rel3
-------------------------

* The delay cells before the clk_core chains' first flops cleared the
  shift-mode hold miss (-0.424 ns before, +0.062 ns worst hold now, in
  every mode and corner). In func mode those scan-in paths keep a bound of
  two core periods. A false path there had failed the constrained check
  (``crossings/func: vid_clk to clk_core: no bound on the paths to ...SCD``
  in run rel5).
* A gate-level run from random start state 3 failed at the first edge,
  because the bench's pin assertions sampled the start state. They are now
  armed one edge after reset has acted, and all 24 gate-level items pass.
* Decap cells now fill the rows ahead of plain fill cells. The global
  Activ and GatPoly rules still fail. With plain fill the die had 32.6%
  Activ and 12.7% GatPoly against 35% and 15%. Half of the die is pad ring,
  so the core's fill cannot make up the whole die's figure. The metal
  windows that fail lie over the whole core (see the record "Density
  closure on the rel6 layout").

The project's own checks on rel6 (``make checks`` with the sign-off's
parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Laser data-to-clock skew
     - 1.069 ns slow (fails, 1.0 ns), 0.413 ns fast
   * - Board timing
     - passes at both corners, worst video hold margin 0.551 ns slow
   * - Utilization, TopMetal2 spacing, bond list
     - pass
   * - Clock-pin slew
     - no SDC limits clock-path slew, nothing to measure
   * - Scan shift, four-state reset
     - pass (12 chains, 4,879 flops; 27 outputs known)

The laser skew miss comes from two sg13g2_buf_1 that repair put in series
between the las_clk toggle flop and its pad (rebuffer4316, rebuffer4317),
while each data flop drives its pad directly, so las_clk reaches its pad about
0.95 ns after the data at the slow corner. The fix, the flop placed at its
pad with one delay cell and its pad nets kept from repair, followed in run
lsk (record "Run lsk: las_clk toggle flop beside its pad").
