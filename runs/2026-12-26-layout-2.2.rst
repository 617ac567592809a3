Reduction flops on their SRAM's leaf and the setup margin, runs l22-a to l22-final
==================================================================================

mbist reduces each SRAM's 32 read bits into two flops, any_one[n] and
all_one[n], ten SRAMs and 20 flops in all. Release 2.1 left their clocks
wherever the tree builder put them, so launch (the SRAM's A_CLK) and
capture (the flop's CLK) shared the tree only down to a point 1 to 14 cells
above the pins, and the worst path of the chip, bank 3 into all_one[3],
ended at +0.079 ns in the sign-off's slack. This record gives the change
that puts the flops on their SRAM's clock leaf, the loss of setup slack
from the last repair's estimate to the sign-off, the repair margin set from
it, and both levels signed off on 2.1's RTL (netlists byte-identical to run
``release-2.1``'s).

Runs
----

Each run is ``make final`` of both levels in the worktree's build folder at
four threads a level, followed by ``signoff run ... --only
slack,clocks,electrical`` (l22-a and l22-b: ``--only slack``) in a folder
of its own. Run ``l22-final`` is the last layout with the whole sign-off
and every own check (below).

==========  =========  ===========================================================
Run         Commit     Change
==========  =========  ===========================================================
l22-a       3550275    flops moved onto their SRAM's leaf after the tree (margin 0.10)
l22-b       017ed7f    l22-a and SETUP_SLACK_MARGIN = 0.14
l22-c       b1dd92f    l22-b and each flop placed beside its SRAM's clock pin
l22-final   see row    the layout of l22-c, signed off in full with ``--record``
==========  =========  ===========================================================

The flow's own figures (slow corner setup on the placement's estimate
after the tree's repair, the global routes, and the hold ECO's extraction;
hold at the fast corner after the ECO), with the sign-off's worst slack and
the routed utilization:

=====  ====  ========  ======  ======  ========  ========  =======
Run    LAGS  Estimate  Global  Routed  Sign-off  Hold      Util.
=====  ====  ========  ======  ======  ========  ========  =======
2.1       8    +0.208  +0.076  +0.085    +0.079    +0.093   56.72%
\        16    +0.153  +0.178  +0.140    +0.167    +0.081   56.45%
l22-a     8    +0.230  +0.234  +0.194    +0.214    +0.096   56.82%
\        16    +0.171  +0.161  +0.100    +0.172    +0.079   56.52%
l22-b     8    +0.200  +0.221  +0.101    +0.104    +0.082   56.78%
\        16    +0.225  +0.157  +0.191    +0.217    +0.088   56.58%
l22-c     8    +0.175  +0.158  +0.154    +0.180    +0.084   56.85%
\        16    +0.115  +0.070  +0.144    +0.153    +0.093   56.59%
=====  ====  ========  ======  ======  ========  ========  =======

l22-b was signed off in full at both levels and failed two own checks,
the clock-path slew and the reduction paths, on the profile SRAMs' leaf
(0.207 ns at 8 lags, 0.169 ns at 16, against 0.165 ns). The placer had put
their reduction flops about 550 um from the SRAMs, beside mbist's result
logic, and that wire sat on the leaf. l22-c places each flop beside its
clock pin, which took the worst clock-pin slew to 0.135 ns and 0.136 ns.
The l22-b sign-off's record check also failed at 8 lags
(excepted_endpoints 6,863 against 6,867 recorded), since the layout
changed, so the final sign-off runs with ``--record``.

Reduction flops on the clock leaf
---------------------------------

The tree builder gives the SRAMs' clock pins leaves of their own, often of
one or two pins, and clusters the registers apart from them, so placing
the flops beside the SRAM before the tree does not put them on its leaf.
flow/reduction_leaves.tcl therefore runs first in the tree step's hook,
after the tree and before its repair. It moves both flops of each SRAM onto
the net that drives its A_CLK, places them beside that pin outside the
macro halo, removes the buffers that are left without loads (two at 8
lags), and stops the flow if a leaf would drive more than 8 pins. The
clock-path slew pass that follows sizes the leaf drivers, and the repair
and detailed placement run after it as before.

``make reduction-paths`` now also requires that the common point of the
launch and capture paths is the output that drives the SRAM's clock pin,
and that this leaf keeps the kit's fanout of 8 and the clock-path slew of
0.165 ns at the slow corner. A flop may be let off the leaf only by a line
in a reason file (``--reasons``); none is given. On release 2.1's own
layouts (its build, with its sign-off's SPEF and timing table) the check
failed all 20 flops at each level::

    FAIL  slow/u_core.u_mbist.all_one[3]$_DFF_PN0_: common point clkbuf_11_7_0__00385_/Y,
          not the SRAM's clock leaf clkbuf_leaf_28__00385_/X (5 and 7 cells to the clock pins),
          credit 0.1936 ns
    reduction_paths: 0 passed, 20 failed

The bad case kept for ``make fail-case-reduction-paths``
(tests/cases/reduction_paths/off_leaf.py) moves each flop's clock pin in
a copy of the final DEF back to the nearest register's leaf of the free
core clock, and fails the same way on all 20. An empty reason and a slew
limit of 0.03 ns are the two other new cases.

Before (run ``release-2.1``) and after (run ``l22-c``, the final layout),
func mode at the slow corner. Each entry gives the common point (clock net
suffix left out), the cells from it to the SRAM's and to the flop's clock
pin, the credit that the common point earns and the sign-off's slack, both
in ns:

.. list-table::
   :header-rows: 1

   * - Flop
     - 2.1, 8 lags
     - final, 8 lags
     - 2.1, 16 lags
     - final, 16 lags
   * - all_one[0]
     - clkbuf_16_13_0/X (2/2), 0.258, +0.249
     - clkbuf_leaf_30/X (0/0), 0.300, +0.193
     - clkbuf_16_0__f/X (1/4), 0.249, +0.336
     - clkbuf_leaf_18/X (0/0), 0.249, +0.159
   * - any_one[0]
     - clkbuf_16_13_0/X (2/2), 0.258, +0.245
     - clkbuf_leaf_30/X (0/0), 0.300, +0.291
     - clkbuf_16_0__f/X (1/4), 0.249, +0.422
     - clkbuf_leaf_18/X (0/0), 0.249, +0.179
   * - all_one[1]
     - clkbuf_11_7_0/Y (6/7), 0.194, +0.248
     - clkbuf_leaf_147/X (0/0), 0.316, +0.230
     - clkbuf_16_2_0/X (3/4), 0.256, +0.272
     - clkbuf_leaf_38/X (0/0), 0.276, +0.237
   * - any_one[1]
     - clkbuf_leaf_27/X (1/2), 0.254, +0.341
     - clkbuf_leaf_147/X (0/0), 0.316, +0.334
     - clkbuf_17_5_0/X (2/3), 0.270, +0.241
     - clkbuf_leaf_38/X (0/0), 0.276, +0.240
   * - all_one[2]
     - clkbuf_12_11_0/Y (4/6), 0.202, +0.233
     - clkbuf_leaf_14/X (0/0), 0.276, +0.242
     - clkbuf_leaf_10/X (1/3), 0.259, +0.264
     - clkbuf_leaf_37/X (0/0), 0.288, +0.259
   * - any_one[2]
     - clkbuf_12_11_0/Y (4/6), 0.202, +0.479
     - clkbuf_leaf_14/X (0/0), 0.276, +0.283
     - clkbuf_7_0_0/Y (11/13), 0.154, +0.286
     - clkbuf_leaf_37/X (0/0), 0.288, +0.348
   * - all_one[3]
     - clkbuf_11_7_0/Y (5/7), 0.194, +0.079
     - clkbuf_leaf_31/X (0/0), 0.305, +0.201
     - clkbuf_15_1__f/X (3/5), 0.232, +0.271
     - clkbuf_leaf_20/X (0/0), 0.255, +0.192
   * - any_one[3]
     - clkbuf_11_7_0/Y (5/7), 0.194, +0.157
     - clkbuf_leaf_31/X (0/0), 0.305, +0.217
     - clkbuf_15_1__f/X (3/5), 0.232, +0.303
     - clkbuf_leaf_20/X (0/0), 0.255, +0.229
   * - all_one[4]
     - clkbuf_9_2_0/Y (8/9), 0.176, +0.229
     - clkbuf_leaf_21/X (0/0), 0.286, +0.199
     - clkbuf_15_12_0/X (4/5), 0.243, +0.209
     - clkbuf_leaf_37/X (0/0), 0.288, +0.184
   * - any_one[4]
     - clkbuf_9_2_0/Y (8/9), 0.176, +0.338
     - clkbuf_leaf_21/X (0/0), 0.286, +0.258
     - clkbuf_15_12_0/X (4/5), 0.243, +0.224
     - clkbuf_leaf_37/X (0/0), 0.288, +0.280
   * - all_one[5]
     - clkbuf_12_6_0/Y (5/6), 0.203, +0.312
     - clkbuf_leaf_27/X (0/0), 0.296, +0.188
     - clkbuf_16_6_0/X (2/4), 0.247, +0.228
     - clkbuf_leaf_31/X (0/0), 0.268, +0.237
   * - any_one[5]
     - clkbuf_13_4_0/Y (4/5), 0.216, +0.337
     - clkbuf_leaf_27/X (0/0), 0.296, +0.270
     - clkbuf_6_0_0/Y (12/14), 0.148, +0.264
     - clkbuf_leaf_31/X (0/0), 0.268, +0.272
   * - all_one[6]
     - clkbuf_12_7_0/Y (6/6), 0.203, +0.345
     - clkbuf_leaf_134/X (0/0), 0.316, +0.225
     - clkbuf_19_25__f/X (1/1), 0.298, +0.167
     - clkbuf_leaf_70/X (0/0), 0.301, +0.153
   * - any_one[6]
     - clkbuf_12_7_0/Y (6/6), 0.203, +0.286
     - clkbuf_leaf_134/X (0/0), 0.316, +0.272
     - clkbuf_19_25__f/X (1/1), 0.298, +0.251
     - clkbuf_leaf_70/X (0/0), 0.301, +0.198
   * - all_one[7]
     - clkbuf_6_0_0/Y (10/12), 0.147, +0.337
     - clkbuf_leaf_28/X (0/0), 0.302, +0.180
     - clkbuf_15_15_0/X (3/5), 0.236, +0.225
     - clkbuf_leaf_25/X (0/0), 0.277, +0.163
   * - any_one[7]
     - clkbuf_6_0_0/Y (10/12), 0.147, +0.301
     - clkbuf_leaf_28/X (0/0), 0.302, +0.250
     - clkbuf_15_15_0/X (3/5), 0.236, +0.312
     - clkbuf_leaf_25/X (0/0), 0.277, +0.207
   * - all_one[8]
     - clkbuf_6_0_0/Y (9/12), 0.147, +0.273
     - clkbuf_leaf_4/X (0/0), 0.259, +0.671
     - clkbuf_6_0_0/Y (11/14), 0.148, +1.010
     - clkbuf_leaf_5/X (0/0), 0.241, +0.995
   * - any_one[8]
     - clkbuf_6_0_0/Y (9/12), 0.147, +0.853
     - clkbuf_leaf_4/X (0/0), 0.259, +1.088
     - clkbuf_6_0_0/Y (11/14), 0.148, +1.050
     - clkbuf_leaf_5/X (0/0), 0.241, +1.151
   * - all_one[9]
     - clkbuf_6_0_0/Y (8/12), 0.147, +1.292
     - clkbuf_leaf_4/X (0/0), 0.259, +0.759
     - clkbuf_8_2_0/X (7/12), 0.166, +1.202
     - clkbuf_leaf_10/X (0/0), 0.246, +1.101
   * - any_one[9]
     - clkbuf_6_0_0/Y (8/12), 0.147, +1.218
     - clkbuf_leaf_4/X (0/0), 0.259, +0.934
     - clkbuf_6_0_0/Y (9/14), 0.148, +1.085
     - clkbuf_leaf_10/X (0/0), 0.246, +1.135

After the move every common point is the leaf's own output, with no cell
between it and either clock pin, and the credit is that of the whole tree
down to the leaf. At 8 lags all_one[3] went from +0.079 to +0.201 ns.

The tree was not balanced again by a tool after the move, and that shows.
The tree builder clocks the SRAMs' leaves ahead of the registers, most of
all the profile SRAMs', so the flops now arrive with their SRAM. In the
sign-off's sink table at the slow corner, clk_core's registers spread from
2.245 to 2.594 ns at 2.1 and from 2.056 to 2.765 ns now at 8 lags (0.161
and 0.742 ns of spread at 16 lags), and the earliest sinks are the profile
SRAMs' reduction flops. The sign-off's clock check passes, since its skew
limit binds registers on port paths, and hold into and out of the flops
stays met (below), but the figure clock_skew_ns rose from 0.553 to 0.708 ns
at 8 lags and from 0.519 to 0.742 ns at 16.

Hold and the scan chains through the flops
------------------------------------------

The flops load from the SRAM every cycle, so hold at D starts at the
SRAM's clock-to-output. The worst hold at the fast corner on the final
layouts, sign-off parasitics, both modes alike:

==================================  =========================  =========================
Hold, fast corner (ns)              8 lags                     16 lags
==================================  =========================  =========================
into D, from the SRAM               +1.923 (all_one[9])        +1.919 (all_one[9])
into the scan input                 +0.104 (any_one[7])        +0.144 (all_one[2])
scan output into the next flop      +0.114 (start_previous)    +0.102 (address[0])
Q into mbist_fail                   +0.159 (mbist_fail[8])     +0.191 (mbist_fail[5])
==================================  =========================  =========================

On 2.1's layout at 8 lags the first three were +1.715, +0.200 and +0.129
ns. The shift simulation of the scan chains on the final netlists (part of
``make layout-checks``) passed at both levels (below).

Setup loss from the estimate to the sign-off
--------------------------------------------

``make setup-loss`` times every end on the tree step's database with the
placement's estimate and on the global routes' database with their
estimate (scripts/stage_slack.tcl, in the flow's session set-up), and
joins them with the sign-off's func-mode table at the slow corner
(scripts/setup_loss.py). For the ends under 0.35 ns in the sign-off, the
largest loss from the estimate to the sign-off, by class (ns):

=============  ====================  ============  ====================  ====================
Class          2.1, 8 lags           2.1, 16 lags  final, 8 lags         final, 16 lags
=============  ====================  ============  ====================  ====================
reduction      0.130 (all_one[3])    0.027         0.029                 0.011
laser outputs  0.106 (las_data[22])  0.042         0.104 (las_data[21])  0.097 (las_data[19])
other ends     none under 0.35       -0.041        0.060 (capture_q[9])  -0.039
=============  ====================  ============  ====================  ====================

The path that the plan names did not sit at the margin on the estimate:
on 2.1's tree database all_one[3] had +0.209 ns there, +0.083 ns on the
global routes and +0.079 ns in the sign-off. The 0.13 ns came from the two
leaves, not from the data path. On the estimate the flop's leaf arrived
0.10 ns after the SRAM's and added that much to setup, on the global
routes only 0.04 ns. On one leaf that term is gone, and the reduction
paths lose 0.03 ns at most now.

The laser outputs lose up to 0.11 ns, almost all of it between the global
routes and the sign-off and on the capture side. The forwarded las_clk,
timed through its toggle flop and its pad, reaches the port 0.14 ns
earlier in the sign-off than on the global routes (las_data[23] at l22-b:
7.098 ns of clock network delay there against 6.960 ns). Every laser
output sits at +0.20 ns or more on the estimate, so no repair margin up to
that works on them, and their sign-off slack follows the tree (+0.104 ns
at l22-b and +0.185 ns now, at 8 lags).

SETUP_SLACK_MARGIN, which is both the repair's margin and the level above
which it gives slack back as area, is 0.14 ns. That is the target of 0.10
ns plus 0.037 ns, the largest loss of a register end within 0.5 ns on the
estimate of 2.1's layouts once the reduction skew is left aside (a
line-store capture at 16 lags). It does not cover the laser outputs'
loss. A margin of about 0.21 ns would, and was not tried. No end at either
level is under the target after the change, so no path needed a fix of
its own, and the one under it at 2.1 (all_one[3]) was mended at its cause
by the leaf.

Area by class
-------------

``make growth-classes`` on release 2.1's final layouts and on the final
ones (um2; both netlists are 2.1's):

====================================  =========  =========  =========  =========  =========  =========
Class                                    2.1, 8   final, 8     change    2.1, 16  final, 16     change
====================================  =========  =========  =========  =========  =========  =========
synthesized standard cells              577,939    577,939         +0    762,184    762,184         +0
scan flops                               71,411     71,429        +18     88,169     88,178         +9
scan enable tree                          5,586      5,586         +0      6,690      6,690         +0
scan-in delay cells                         327        327         +0        327        327         +0
clock tree                               16,340     15,341     -1,000     20,884     20,241       -642
clock-path slew buffers                      73        102        +29        261        334        +72
laser clock cells                            29         24         -5         22         22         +0
reset trees                               4,451      4,434        -16      5,498      5,423        -74
hold repair                               1,060      2,393     +1,334      2,966      4,211     +1,245
hold ECO                                    232        581       +348        464        377        -87
repair buffers, up to placement          16,342     17,200       +858     19,093     20,476     +1,383
repair buffers, after placement           6,076      6,595       +519     10,026     11,374     +1,348
logic rebuilt by repair                   1,764      4,534     +2,771      1,990      4,322     +2,331
tie cells                                 3,476      3,571        +94      4,536      4,398       -138
antenna diodes                               38         38         +0         33         33         +0
resizing up                                 522        468        -54        392        608       +216
resizing down                              -644       -568        +76     -1,058     -1,034        +24
synthesis buffers removed               -17,841    -17,857        -16    -24,436    -24,598       -162
synthesis logic removed                  -1,540     -3,063     -1,522     -1,618     -3,025     -1,406
layout standard cells                   685,642    689,075     +3,433    896,422    900,541     +4,119
====================================  =========  =========  =========  =========  =========  =========

The changes cost 3,433 um2 at 8 lags, of the 7,097 um2 that 2.1 left
under 57%, and 4,119 um2 at 16 lags, of 15,982. Hold repair and logic
rebuilt by the setup repair took most of it, and the tree 1,000 and 642
um2 less. Trial l22-a, the leaf alone at the 0.10 ns margin, already took
87 hold cells (936 um2) more than 2.1 at 8 lags, so part of the hold cost
follows from the flops' earlier clock, and the rest from the tree and the
repair at the new margin, which these runs did not separate.

Sign-off of the final layouts
-----------------------------

Run ``l22-final`` ran, for each level, ``make final equivalence`` (nothing
to redo after l22-c), then ``signoff run signoff/LEVEL.toml -D
build=FOLDER -j 4 --out build/signoff/LEVEL --record``, ``make
layout-checks`` and ``make -k gating-proof reduction-paths unit-benches``,
the steps of ``make signoff-level`` with the sign-off's ``--record``, the
two levels side by side (about 62 min for the sign-off at 8 lags).
``--record`` rewrote runs/signoff.csv, which release 2.1's figures no
longer matched (excepted_endpoints 6,863 against 6,867 at l22-b).

.. code-block:: text

   SIGNOFF OPEN fortepiano (not signed off): 27 passed; open: routing;
            not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fortepiano_lags16 (not signed off): 27 passed; open: routing;
            not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item at each level is the top-layer row of signoff/pending,
as at 2.1. The lock check is not applicable in this build's checkout,
which has no lock folder beside it, and the record check does not judge a
run that records.

========================================  ====================  ======================
Figure                                    8 lags                16 lags
========================================  ====================  ======================
Setup slack, worst (ns)                   +0.180 (func, slow)   +0.153 (func, slow)
Hold slack, worst (ns)                    +0.084 (fast)         +0.093 (fast)
Fill timing, func slow setup (ns)         0.163 / 0.153         0.141 / 0.132
(without / with the fill)
Routed utilization                        56.85%                56.59%
Core power, workload, typical (mW)        19.80                 20.87
Reduction paths at the leaf               20 of 20              20 of 20
Own checks (make layout-checks)           passed                passed
Gating proof, unit benches                passed                passed
========================================  ====================  ======================

Every corner and mode of both levels keeps at least +0.10 ns of setup in
the sign-off's slack. Core power at 8 lags is 19.80 mW (2.1: 19.80 mW,
limit 21.4 mW). ``make fail-case-reduction-paths`` at 8 lags failed all
six bad cases on their own lines, the three new ones included.

Not done or left open
---------------------

* The tree is not balanced again after the move (above): the register skew
  of clk_core is 0.71 ns at 8 lags and 0.74 ns at 16.
* The laser outputs lose about 0.1 ns from the repair's estimate to the
  sign-off, which the margin does not cover.
* The hold and area cost of the leaf move and of the margin were not
  separated run by run.

Trial l22-d: the tree balanced again
------------------------------------

After the move the SRAMs' leaves, and with them the reduction flops, still
arrived up to 0.67 ns ahead of clk_core's other registers. In trial l22-d
flow/balance_leaves.tcl runs in the tree step's hook right after
flow/reduction_leaves.tcl. On the placement's estimate with propagated
clocks it takes the median arrival of clk_core's registers (the pins on the
SRAMs' leaves left out), and it puts one sg13g2_buf_1 a round on the input
of each early leaf's driver, beside the driver, until the leaf arrives
within half a stage (0.045 ns) of that median. A stage drives one pin, so
every leaf and every net above it keeps its fanout. The clock-path slew
pass, the repair and the detailed placement then run as before, and no
setting changed.

We aim at the median rather than at the earliest register. The registers
spread over 0.12 ns on the tree's estimate and over 0.27 ns in the final
layout, so an SRAM that sits at the median on the estimate keeps room on
both sides once the wires are routed, where one aimed at the earliest
register would sit on the edge. The SRAMs' read paths to other registers
can take the later clock: at 8 lags the tightest, bank 6 (+0.31 ns) and
bank 7 (+0.49 ns), were to lose about 0.08 and 0.23 ns, which leaves them
well above the repair's margin of 0.14 ns.

Both levels ran ``make final equivalence`` at two threads each, side by
side, in a build folder seeded with the stages of l22-final, so the flow
started again at the tree step. Each then ran ``signoff run ... -j 2 --only
slack,clocks,electrical`` in a folder of its own, the two side by side, ``make reduction-paths``,
``make check-clock-slew`` and ``make growth-classes``.

The step's own lines at 8 lags::

   Leaf balance: 4113 registers of clk_core arrive 2.912 to 3.028 ns, median 2.979 ns
   Leaf balance: clkbuf_leaf_4__00385_ (u_core.u_correlator.g_profile[0].u_ram.u_macro,
     u_core.u_correlator.g_profile[1].u_ram.u_macro) 2.329 to 2.939 ns, 6 stages
   Leaf balance: 25 sg13g2_buf_1 stages on 9 leaves

At 16 lags the registers arrive 2.697 to 2.822 ns (median 2.750 ns) on the
estimate, and 35 stages went on 9 leaves. Each level has one SRAM leaf that
needed none (bank 6) and one leaf shared by two SRAMs (the profile SRAMs at
8 lags, banks 2 and 4 at 16).

Arrivals
~~~~~~~~

The arrival of each SRAM's A_CLK in ns (before to after), late, at the slow
corner in func mode. At the tree step they are the step's own figures on
the estimate, before the repair, with the stages added in parentheses. In
the final layout they come from a timing session on the final DEF with the
sign-off's SPEF, as in the section above (l22-final before, l22-d after):

=========  ==================  ==============  ==================  ==============
SRAM       Tree step, 8 lags   Final, 8 lags   Tree step, 16 lags  Final, 16 lags
=========  ==================  ==============  ==================  ==============
profile 0  2.329 to 2.939 (6)  2.187 to 2.840  2.127 to 2.766 (7)  1.983 to 2.717
profile 1  (same leaf)         2.192 to 2.845  2.162 to 2.709 (6)  2.036 to 2.613
bank 0     2.765 to 2.947 (2)  2.602 to 2.783  2.211 to 2.759 (6)  2.073 to 2.662
bank 1     2.878 to 3.012 (1)  2.768 to 2.879  2.543 to 2.726 (2)  2.358 to 2.527
bank 2     2.522 to 2.978 (5)  2.357 to 2.832  2.604 to 2.797 (1)  2.500 to 2.686
bank 3     2.801 to 2.983 (2)  2.655 to 2.834  2.236 to 2.783 (6)  2.135 to 2.768
bank 4     2.639 to 3.004 (4)  2.462 to 2.870  (bank 2's leaf)     2.493 to 2.681
bank 5     2.689 to 2.962 (3)  2.560 to 2.855  2.345 to 2.746 (4)  2.271 to 2.691
bank 6     2.950 (0)           2.773 to 2.770  2.756 (0)           2.619 to 2.628
bank 7     2.768 to 2.951 (2)  2.624 to 2.817  2.473 to 2.748 (3)  2.359 to 2.649
=========  ==================  ==============  ==================  ==============

In the final layout the other registers of clk_core arrive 2.663 to 2.920
ns at 8 lags (median 2.849; l22-final 2.660 to 2.930, median 2.854) and
2.510 to 2.751 ns at 16 (median 2.649; l22-final 2.531 to 2.762). Every
SRAM now lies inside the registers' range, but for bank 3 at 16 lags,
0.017 ns after the latest. In the sign-off's sink table at the slow corner
clk_core's sinks, the reduction flops included, spread over 0.245 ns at 8
lags and 0.246 ns at 16 (0.708 and 0.742 ns at l22-final). The sign-off's
clock_skew_ns, the largest spread of any clock, went from 0.708 to 0.627
ns at 8 lags and from 0.742 to 0.580 ns at 16, and it is now vid_clk's
(467 sinks spread over 0.627 and 0.580 ns), a tree that this trial did not
touch.

The worst setup slack from each SRAM's A_CLK to a register other than its
reduction flops, in the same session, by level and run (ns):

=========  ==========  ==========  ==========  ==========
SRAM       8, l22-c    8, l22-d    16, l22-c   16, l22-d
=========  ==========  ==========  ==========  ==========
profile 0  +2.844      +2.177      +2.287      +1.557
profile 1  +2.493      +1.835      +2.399      +1.794
bank 0     +0.819      +0.690      +0.732      +0.345
bank 1     +0.560      +0.458      +0.558      +0.457
bank 2     +1.074      +0.602      +0.846      +0.619
bank 3     +0.981      +0.713      +0.768      +0.480
bank 4     +1.145      +0.732      +0.885      +0.623
bank 5     +0.832      +0.626      +0.876      +0.602
bank 6     +0.309      +0.417      +0.536      +0.474
bank 7     +0.488      +0.427      +0.528      +0.449
=========  ==========  ==========  ==========  ==========

The tightest read path is now bank 0's at 16 lags, +0.345 ns. The paths
into the reduction flops gained reconvergence credit, since the common
point now lies below the new stages (at least 0.316 ns at 8 lags and 0.293
ns at 16, against 0.259 and 0.241 ns).

Timing, area and hold
~~~~~~~~~~~~~~~~~~~~~

The columns are those of the table under Runs:

=====  ====  ========  ======  ======  ========  ========  =======
Run    LAGS  Estimate  Global  Routed  Sign-off  Hold      Util.
=====  ====  ========  ======  ======  ========  ========  =======
l22-c     8    +0.175  +0.158  +0.154    +0.180    +0.084   56.85%
\        16    +0.115  +0.070  +0.144    +0.153    +0.093   56.59%
l22-d     8    +0.170  +0.165  +0.110    +0.115    +0.086   56.93%
\        16    +0.151  +0.152  +0.172    +0.173    +0.088   56.85%
=====  ====  ========  ======  ======  ========  ========  =======

At 8 lags the worst setup is now a laser output, las_data[21] at +0.115
ns (+0.240 ns at l22-final). Both clocks arrive where they did (the flop's
clock pin at 11.165 against 11.153 ns, las_clk's toggle flop at 19.098
against 19.096 ns), but the flop las_data_q[21] is an sg13g2_sdfrbpq_1 in
this layout and an _2 at l22-final and in the netlist, so the data reach
the port 0.126 ns later. The repair gives slack above its margin back as
area, and the laser outputs lose about 0.1 ns from its estimate to the
sign-off (above), so it can size such a flop down. Why it did so here and
not at l22-c was not traced. At 16 lags the worst setup is all_one[7] at
+0.173 ns. The worst hold at 16 lags is now into an SRAM, bank 0's
A_DIN[4] at +0.088 ns, since a later SRAM clock takes hold margin from the
paths into it.

The later SRAM clocks cost hold repair. The tree's repair found 201 ends
under the hold margin at 8 lags and 142 at 16 (127 and 55 at l22-c), and
the hold cells of the repairs and the ECO rose from 270 to 421 at 8 lags
and from 357 to 544 at 16. The cells that drive an SRAM pin directly went
from 27 to 75 and from 34 to 89. ``make growth-classes`` (um2):

=======================  =========  =========  =========  =========
Class                     l22-c, 8   l22-d, 8  l22-c, 16  l22-d, 16
=======================  =========  =========  =========  =========
hold repair                  2,393      4,311      4,211      6,350
hold ECO                       581        261        377        697
logic rebuilt by repair      4,534      4,355      4,322     14,196
synthesis logic removed     -3,063     -2,865     -3,025     -7,755
other new cells                  0        181          0        254
layout standard cells      689,075    691,058    900,541    908,078
=======================  =========  =========  =========  =========

The new stages show as "other new cells" (25 and 35 sg13g2_buf_1), since
the growth report has no class for them. At 16 lags the repair also
rebuilt about 9,900 um2 more logic and removed about 4,700 um2 more. It
started from much the same setup as at l22-c (-0.463 against -0.467 ns,
26 ends), rebuilt more cones (342 and then 409, against 246) and ended
higher (+0.151 against +0.115 ns). The trial does not show how much of
that the later SRAM clocks caused. The
routed utilization is 56.93% at 8 lags (1,681 um2 left under 57%) and
56.85% at 16 (4,326 um2).

Checks
~~~~~~

The sign-off's slack, clocks and electrical checks passed at both levels::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   figures: period_ns=8.333 setup_slack_ns=0.11484 hold_slack_ns=0.086373   (8 lags)
   figures: period_ns=8.333 setup_slack_ns=0.17328 hold_slack_ns=0.08765    (16 lags)

``make reduction-paths`` passed 20 of 20 flops at each level, every common
point the SRAM's leaf, at most 8 loads on a leaf and at most 0.124 ns (8
lags) and 0.131 ns (16 lags) of slew on it. The worst is all_one[4] at
+0.185 ns at 8 lags and all_one[7] at +0.173 ns at 16. ``make
check-clock-slew`` passed every mode and corner, with 0.137 ns at most at
8 lags and 0.136 ns at 16 (func, slow). The final netlists of both levels
were proved equal to the RTL by ``make equivalence``.

Not run: the whole sign-off, ``make layout-checks`` (scan and reset
simulation, fill timing, the other own checks), the gating proof, the unit
benches, power and ``make fail-case-reduction-paths``. The hold and area
cost was not split between the SRAMs' inputs and the repair's other work.

Decision
~~~~~~~~

Release 2.2 keeps the layout of l22-c, without the balance step. Balancing
takes the clk_core sinks from 0.71 to 0.25 ns of spread, which no limit of
the specification binds, and in return it costs 151 and 187 hold cells, up
to 7,500 um2 of cells (1,681 um2 left under 57% at 8 lags), and 0.065 ns
of the 8-lag setup margin (+0.115 against +0.180 ns). The early SRAM
clocks hold the SRAMs' inputs without repair, and the reduction flops
load from the SRAM's data every cycle, so their early clock costs no
hold (into D +1.92 ns, above). The tree balanced again around the leaves
stays open. The step is commit 6669509, which main's history holds as a
merge without its changes, so ``git checkout 6669509 && make final``
rebuilds the trial; a release that wants the balanced tree has to take it
with its hold and area cost.
