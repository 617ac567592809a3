Run lsk: las_clk toggle flop beside its pad
===========================================

Run ``lsk`` rebuilt the flow of commit d590a23 (RTL of commit 7d89214) with
``flow/laser_clock.tcl`` after global placement and the fixed fill put-back
in ``flow/eco_hold.tcl``, then ran the sign-off's timing group
(``signoff run signoff/fortepiano.toml -D build=build/lsk --only timing
--out build/signoff/lsk_timing``) and ``make check-laser-skew`` on its
parasitics.

Cause
-----

In run rel6 the las_clk toggle flop also drove the load enables and its
scan neighbour, so placement pulled it 300 um in from the east edge, and
repair put two sg13g2_buf_1 (rebuffer4316, rebuffer4317) between it and the
las_clk pad. Each data flop drives its pad alone from the edge, so las_clk
reached its pad about 0.95 ns after the data::

   FAIL  slow/las_data[12]: skew -0.955 ns late, -1.069 ns early, limit 1.0 ns
   NOTE  slow: largest skew 1.069 ns over 25 pins

Fix
---

After global placement the flop's other loads move behind a buffer of their
own (las_clk_fanout), the flop is placed at the core's east edge level with
its pad, and its two nets to the pad are kept from repair. A first trial
with the flop driving the pad directly left las_clk 0.3 ns ahead of the data
at the slow corner, because the data pass the test mux, and the laser
outputs kept only 0.036 ns of their setup budget. One sg13g2_dlygate4sd2_1
before the pad, placed on purpose, centres the skew.

The first ECO on this placement stopped at ``check_placement``: inserting a
hold cell pushed a tie cell beside profile bank 0 aside by two sites, into
the room of a fill cell that went back in afterwards. The ECO now treats a
pushed cell as a new one when it puts the fill back, and routes its nets
again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rel6
     - flop at the pad, no delay cell
     - lsk
   * - Largest skew, slow
     - 1.069 ns
     - 0.304 ns
     - 0.372 ns
   * - Largest skew, fast
     - 0.413 ns
     - 0.394 ns
     - 0.267 ns
   * - Setup slack at the laser outputs, slow
     - 1.134 ns
     - 0.036 ns
     - 0.171 ns
   * - Setup WNS, all paths
     - 0.162 ns
     - 0.036 ns
     - 0.171 ns
   * - Hold WNS, all paths
     - 0.062 ns
     - 0.078 ns
     - 0.016 ns (shift mode, slow, vid_data[11] scan-in)

Only the timing group and the skew check were run on lsk. Its hold figure
comes from a scan-in path from an input port, which the hold ECO leaves out,
and it changes with the placement of the chain heads: 0.297 ns at rel6.

``flow/eco_hold.tcl`` reads one SPEF for all three corners, the routed
database's before its edits and its own single extraction after them. Its
fast-corner hold is therefore judged on the same parasitics as the slow
corner, and the slack that it prints there is not the sign-off's. The ECO 1
stage of release 1.1 reads the parasitics of each corner.
