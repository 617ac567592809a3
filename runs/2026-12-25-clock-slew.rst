Clock-path slew limit, runs flow_1 to flow_5
=============================================

These runs built the flow from commit d590a23 with the clock-path limit in
both modes' SDC (``set_max_transition 0.165 -clock_path [all_clocks]``),
then ran the sign-off's timing groups and the rewritten clock-slew check,
which reads every pin of the tree at the three corners of the sign-off in
both modes, with the sign-off's parasitics.

Cause
-----

Before the limit, the SDC held no clock-path slew, so the check measured
nothing. Measured against 0.165 ns, run rel6 had 23 of 7,313 pins over at
the slow corner (worst 0.177 ns). With the limit alone (flow_4) two pins
stayed over (0.185 ns, at the vid_clk pad's first inverter). At the tree
stage the worst pins were the clock pads' first cells, up to 571 um inside
the core, small inverters on 169 um trunks, and the clock gates
(sg13g2_slgcp_1 comes in one size) driving an inv_8. The repair of clock
nets only added 1x buffers, and the design repair leaves clock nets alone.

We also found that the sign-off's timing applies ``-clock_path`` to ideal
clocks only: with the limit at 0.150 ns on rel6, clock pins up to 0.177 ns
were not flagged. The own check is therefore the one that holds the limit.

Fix
---

``flow/post_cts.tcl`` walks every clock net whose loads reach 80% of the
limit. A buffer or inverter driver is made one size larger, and a pad or a
clock gate gets an sg13g2_buf_4 beside it inside the core, which is then
sized the same way. One round changed 39 cells in flow_2.

Figures
-------

Worst clock-path slew per corner, both modes alike:

.. list-table::
   :header-rows: 1

   * - Build
     - Slow
     - Typical
     - Fast
   * - rel6, no limit
     - 0.177 ns, 23 pins over
     - 0.120 ns
     - 0.088 ns
   * - flow_4, limit in the SDC
     - 0.185 ns, 2 pins over
     - 0.115 ns
     - 0.077 ns
   * - flow_2 and flow_3, limit and tree sizing
     - 0.141 ns, 0 of 7,321 over
     - 0.089 ns
     - 0.058 ns
   * - rel10 (with the new RTL and the laser clock placement)
     - 0.142 ns, 0 of 7,385 over
     - 0.093 ns
     - 0.065 ns

flow_2's timing groups passed: setup +0.239 ns, hold +0.076 ns, the
typical register clock slew 80.6 ps (the sign-off's limit is 150 ps) and
the clock skew 0.566 ns (0.475 ns at rel6). The new tree also rebuilt the
las_clk pad driver and raised the laser skew to 1.221 ns, which the toggle
flop's placement at its pad (run lsk) then removed: rel9, with both
changes, measured 0.371 ns. The check leaves the clock pads' own pins out
with a note, since an input pad's core side is 0.18 ns or more at the slow
corner by its own Liberty at any load.
