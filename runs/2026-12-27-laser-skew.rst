Laser skew with on-chip variation, runs lsk2-base, lsk2-a and lsk2
==================================================================

The specification allows 1.0 ns of data-to-clock skew at the laser pads at
both corners, and the sign-off times with 5% OCV. Up to release 2.2,
``make check-laser-skew`` compared the late data with the late las_clk and
the early data with the early las_clk. That cancels the derate of every
cell that las_clk and the data do not share (the toggle flop and the pad
flops, the las_clk delay cell, the test-mode multiplexer of las_data[11:0]
and both 30 mA pads into 8 pF), and it read 0.329 ns at 8 lags and
0.393 ns at 16. The check now takes the late data against the early
las_clk and the early data against the late las_clk, and keeps only the
timer's reconvergence credit of the clock path that both share.

Runs
----

``lsk2-base`` is the flow of commit 03c83e5 (release 2.2's sources) at
both levels. Its 8-lag DEF is byte for byte that of another build of the
same commit, and it gives release 2.2's figures (setup +0.180 ns, hold
+0.084 ns, 689,075 um2, and 0.329 ns with the old check). ``lsk2-a`` was a first draft of
the new flow step (below), at 8 lags only. ``lsk2`` is commit 1d2cbc3 at
both levels. Each layout was timed by ``signoff run ... --only
slack,electrical`` (lsk2-a and lsk2 also ``clocks``) into a folder of its
own, and the own checks read that run's parasitics.

Cause
-----

With the new measurement, release 2.2's layouts read 0.959 ns at 8 lags
and 1.024 ns at 16, a miss at four pins::

   FAIL  slow/las_data[21]: window -1.024 to +0.420 ns, skew 1.024 ns, limit 1.0 ns (common clock credit 0.153 ns)
   PASS  slow/las_data[8]: window -0.669 to +0.543 ns, skew 0.669 ns, limit 1.0 ns (common clock credit 0.255 ns)
   NOTE  slow: las_clk falls at its pad 6.641 ns early and 7.424 ns late after the clk_core edge

The tree builder clusters the 26 flops of the east strip by place. At
8 lags las_data[0..11] shared the toggle flop's branch down to level 17
to 19 of the tree, but las_data[12..23] and las_valid came from another
level-17 buffer, so their common point lay more than 1 ns above the flops
and their credit was 0.153 to 0.166 ns against 0.24 to 0.31 ns for the
south pins. The derate on the unshared tree and the latency difference
between the branches took the early end of the window past -0.95 ns.

Fix
---

``flow/laser_leaves.tcl`` runs after the reduction leaves in the clock
tree step. It takes the 26 flops off the builder's leaves and hangs them on
a subtree of their own: a root buffer in the middle of the strip, two
branch buffers, and four leaves of six or seven flops in order along the
strip, all sg13g2_buf_8, fed from the net three buffer stages above the
toggle flop. Buffers that lose all their loads are removed. No wire run of
the subtree is longer than 260 um, with a repeater where one would be.

The draft lsk2-a had one root buffer (sg13g2_buf_16) driving the four
leaves over one run of 1.5 mm. It met the skew (0.783 ns slow) and every
sign-off check, but the placement's estimate reads clock wires at
2.5 ohm/um, so the clock-path slew step after the tree saw that run above
its 0.132 ns target and put two sg13g2_buf_16 in series behind the root,
which changed nothing, and it stopped at its round limit still changing a
cell. With the runs limited to 260 um the step settles in its second
round, as it did before (lsk2: three repeaters at 8 lags, five at 16).

The las_clk delay cell stays. A shorter one would centre the window, but
it takes the same amount from the laser outputs' setup margin against the
board budget, which is 0.287 ns at 8 lags and 0.216 ns at 16.

Figures
-------

Laser window, the data change after las_clk's falling edge over the 25
pins, and the least common-path credit:

=========  ====  ======  ==================  ======  ======
Run        LAGS  Corner  Window (ns)         Skew    Credit
=========  ====  ======  ==================  ======  ======
lsk2-base     8  slow    -0.959 to +0.610    0.959   0.166
\             8  fast    -0.413 to +0.503    0.503   0.065
\            16  slow    -1.024 to +0.641    1.024   0.153
\            16  fast    -0.410 to +0.522    0.522   0.060
lsk2-a        8  slow    -0.783 to +0.507    0.783   0.315
\             8  fast    -0.317 to +0.476    0.476   0.127
lsk2          8  slow    -0.802 to +0.508    0.802   0.294
\             8  fast    -0.327 to +0.470    0.470   0.117
\            16  slow    -0.754 to +0.588    0.754   0.280
\            16  fast    -0.303 to +0.505    0.505   0.114
=========  ====  ======  ==================  ======  ======

The old same-edge measurement reads 0.294 ns slow and 0.272 ns fast on
lsk2's 8-lag layout.

Sign-off and own checks (setup and hold are the sign-off's worst over both
modes and three corners; laser setup is the margin of the laser outputs to
their 7.5 ns budget at the slow corner; port skew is clk_core's at the slow
corner):

=========  ====  ======  ======  ============  ==========  ==========  ========  =======
Run        LAGS  Setup   Hold    Laser setup   Port skew   Clock slew  Cells     Util.
=========  ====  ======  ======  ============  ==========  ==========  ========  =======
lsk2-base     8  +0.180  +0.084  0.185         -           0.135       689,075   56.85%
\            16  +0.153  +0.093  0.163         -           0.136       900,541   56.59%
lsk2-a        8  +0.192  +0.088  -             0.088       0.135       -         -
lsk2          8  +0.162  +0.089  0.287         0.010       0.135       690,352   56.9%
\            16  +0.136  +0.088  0.216         0.138       0.136       901,107   56.6%
=========  ====  ======  ======  ============  ==========  ==========  ========  =======

lsk2-base's laser setup, clock slew and utilization are release 2.2's
(runs/2026-12-26-release-2.2.rst), from the same layouts. Setup at lsk2 is
an SRAM read into mbist's all_one[7] at 8 lags and all_one[0] at 16, as in
2.2, and moved with the placement, not with the laser flops. Every
slack, electrical and clocks item passed at both levels. The laser flops
arrive within 0.14 ns of clk_core's mean at the slow corner.

``make equivalence`` and ``make layout-checks`` then ran on both lsk2
layouts with the sign-off's parasitics of lsk2. The final netlists are
equivalent to the RTL, the scan shift passes all 12 chains at both levels,
the four-state reset knows all 27 outputs, and every own check passed.
``make reduction-paths`` finds the 20 mbist flops on their SRAM's leaf at
both levels. The
comment change of commit 7bb5a2f made these targets rebuild the layout from
the clock tree on, and the DEFs came out byte for byte the same. With the
metal fill extracted, setup is +0.143 ns at 8 lags and +0.092 ns at 16
(release 2.2: +0.153 and +0.132 ns), the latter at a correlator lag sum
(lag_sum[4][31]) that the laser flops do not reach.

Bad cases
---------

``make fail-case-laser-skew`` failed on both cases at both levels. On
the 8-lag layout, las_valid_4ma.sed drives las_valid from a 4 mA pad::

   FAIL  slow/las_valid: window +2.571 to +4.077 ns, skew 4.077 ns, limit 1.0 ns (common clock credit 0.294 ns)

derate_10pct.sdc doubles the derates. The old measurement passed it at
0.279 ns, and the new one fails all 25 pins::

   FAIL  slow/las_data[21]: window -1.269 to +0.974 ns, skew 1.269 ns, limit 1.0 ns (common clock credit 0.533 ns)

At 16 lags the 4 mA pad reads +2.621 to +4.049 ns at las_valid, and the
doubled derates fail all 25 pins again, up to 1.048 ns.

Not run
-------

On lsk2 the sign-off ran only its slack, electrical and clocks groups, so
its bench, power, IR drop, DRC, LVS, antenna and record checks were not
run on these layouts. The hand-off views, their read-back and CI were not
run either. The lsk2-base figures come from new
builds of commit 03c83e5, not from the release run itself.
