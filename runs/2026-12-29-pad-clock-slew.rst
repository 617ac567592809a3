Clock-path slew at the clock pads, run pad-slew
==============================================

The constraints of both modes set ``set_max_transition 0.165 -clock_path``
on every clock. Up to commit 4a5a6d4 the own clock-slew check
(``scripts/clock_slew.tcl``) reported the clock pads' pins without judging
them, on the ground that the pad's core-side output (p2c) is at least
0.208 ns at the slow corner at any load. That is the kit's figure at the
smallest load of the table, 0.024 pF; the timer extrapolates below it.
Commit 4a5a6d4 judges p2c like any other pin of the tree. Only a pad pin
on a port's net, which carries the board driver's edge as
``set_driving_cell`` models it, stays reported and not judged.

What was run
------------

Both levels were built again from clean clones of commit 470a047, whose
RTL, constraints and flow are those of bc746ba (release-2.3d), with
``make final NUM_CORES=7``, side by side. On each layout, ``signoff run
signoff/LEVEL.toml -D build=BUILD -j 7 --only slack,electrical`` wrote the
sign-off's parasitics. Its slacks equal those of release-2.3d (runs.csv
rows rec23d-8 and rec23d-16), so these are the same layouts:

.. code-block:: text

   fortepiano         setup_slack_ns=0.16568 hold_slack_ns=0.094667   slack 39 of 39, electrical 19 of 19
   fortepiano_lags16  setup_slack_ns=0.14305 hold_slack_ns=0.086268   slack 39 of 39, electrical 19 of 19

``scripts/check_clock_slew --tree --spef PARASITICS/{corner}.spef DEF`` ran
on each layout, first as of 470a047 and then as of 4a5a6d4. The bad cases
of the check (``make fail-case-clock-slew``) ran as of 4a5a6d4 on the 8-lag
layout.

Results
-------

As of 470a047 every mode and corner passed at both levels. The worst pin
at the slow corner was the input of the buffer that each pad drives
(8 lags: 0.135 ns at clkslew_188795/A, behind vid_clk; 16 lags: 0.136 ns at
clkslew_1810934/A), and the pads' pins stood in notes only.

As of 4a5a6d4 the slow corner fails in both modes at both levels, on the
same three pins, and the typical and fast corners pass:

.. code-block:: text

   fortepiano, func and shift:
   FAIL  func/slow_1p08V_125C: 3 of 7609 clock pins over the limit (0 behind clock gates), worst 0.180 ns (fall) at u_pad_vid_clk/p2c (sg13g2_IOPadIn), limit 0.165 ns; ...
   OVER  u_pad_clk_core/p2c sg13g2_IOPadIn 0.1788 fall limit 0.165 net clkslew_168794 driver u_pad_clk_core/p2c fanout 1
   OVER  u_pad_ring_clk/p2c sg13g2_IOPadIn 0.1798 fall limit 0.165 net clkslew_178795 driver u_pad_ring_clk/p2c fanout 1
   OVER  u_pad_vid_clk/p2c sg13g2_IOPadIn 0.1803 fall limit 0.165 net clkslew_188796 driver u_pad_vid_clk/p2c fanout 1
   NOTE  func/slow_1p08V_125C: 3 pad pins on the board's side of clock paths, not judged: u_pad_clk_core/pad 0.531 ns, ...
   PASS  func/typ_1p20V_25C: 7609 clock pins (3 pad, 2524 buffer and inverter, 94 gate and mux, 4968 register, 20 SRAM), ..., worst 0.114 ns (fall) at u_pad_vid_clk/p2c
   PASS  func/fast_1p32V_m40C: ..., worst 0.072 ns (fall) at u_pad_vid_clk/p2c

   fortepiano_lags16, func and shift:
   OVER  u_pad_clk_core/p2c sg13g2_IOPadIn 0.1793 fall limit 0.165 net clkslew_1610933 driver u_pad_clk_core/p2c fanout 1
   OVER  u_pad_ring_clk/p2c sg13g2_IOPadIn 0.1795 fall limit 0.165 net clkslew_1710934 driver u_pad_ring_clk/p2c fanout 1
   OVER  u_pad_vid_clk/p2c sg13g2_IOPadIn 0.1809 fall limit 0.165 net clkslew_1810935 driver u_pad_vid_clk/p2c fanout 1
   PASS  func/typ_1p20V_25C: 9461 clock pins (3 pad, 3224 buffer and inverter, 94 gate and mux, 6120 register, 20 SRAM), ..., worst 0.115 ns (fall) at u_pad_vid_clk/p2c
   PASS  func/fast_1p32V_m40C: ..., worst 0.073 ns (fall) at u_pad_vid_clk/p2c

The three bad cases still fail on their own lines (a weak
leaf buffer: 83 pins over, worst 0.776 ns at an SRAM clock pin; gates that
pass no clock: 5,397 pins unmeasured; slow gate outputs: 85 pins over, 82
behind gates).

Cause
-----

The kit's Liberty for sg13g2_IOPadIn at the slow corner
(sg13g2_io_slow_1p08V_3p0V_125C.lib) gives p2c a falling transition of
0.20776 ns into 0.024 pF and 0.24802 ns into 0.048 pF, nearly the same for
every input slew; the input-output pads' p2c tables are within 0.5 ps of
it. The timer extrapolates the first interval to 0.1675 ns with no load.
The typical table gives 0.1064 ns with no load, so the pad's falling edge
is about 1.57 times slower at the slow corner, against the 1.12 on which
the limit of 0.165 ns was derived for the tree's own cells.

Each clock pad drives one net: the flow's clock-path step puts an
sg13g2_buf_4 beside the pad, inside the core, since a pad comes in one
size. On vid_clk at 8 lags the pad pin is at (314, 1240) and the buffer at
(358, 1242), across the 35 um of the core ring; the net has 3.30 to 3.63 fF
of pin and 4.25 fF of wire (``report_net`` in an OpenROAD session on the
same layout, parasitics and constraints), which the table turns into
0.180 ns. An
sg13g2_buf_1 (2.1 fF) with the shortest wire the ring allows would give
about 0.177 ns by the same table. No load reaches 0.165 ns, so no layout
was built to try one.

The pad's Liberty measures slew between 10% and 90% of the swing, the
standard cells' between 20% and 80%. The timer converts at the load, so
the same edge reads 0.135 ns at the buffer's input (0.136 ns at 16 lags),
within the limit.

The misses are listed in the README's known issues under the names
``fortepiano:electrical:slew/func/slow_1p08V_125C``,
``fortepiano:electrical:slew/shift/slow_1p08V_125C`` and the same two for
``fortepiano_lags16``.
