Area growth from synthesis to the routed layout
===============================================

Release 2.0 routed at 56.99% against the floorplan check's limit of 57%,
which left 299 um2 of cells, and release 2.1's ambiguity rule adds 519
cells and 4,991 um2 to the synthesized netlist. The standard cells of 2.0
grew by 20.86% from the synthesized netlist to the final layout. This
record counts that growth by class, gives the causes of the large classes,
and the changes to the flow that cut it to 18.70% at 2.0 and 18.64% and
17.61% at the two levels of 2.1.

The counts come from ``make growth-classes`` (scripts/growth_classes.py).
It matches the final DEF with the synthesized netlist by instance name and
classes every new cell by the name that its step gives it. Fill and decap
cells are left out, as in the floorplan check, and its last line gives that
check's utilization. Repair buffers are split by whether their name stands
in the placed DEF, so a name that a later repair reuses counts as later.

Growth at 2.0
-------------

Run ``growth-base`` is the final DEF from commit c555c36 (release 2.0),
byte-identical to that of runs ``release-2.0b`` and ``release-lags16``.
Run ``growth-20`` is the flow of commit 200285d on 2.0's RTL (the three RTL
files that 2.1 changed taken back from c555c36) in a folder of its own.

===============================  =================  ===============  ===============  =============
Class                            growth-base cells  growth-20 cells  growth-base um2  growth-20 um2
===============================  =================  ===============  ===============  =============
synthesized standard cells                  39,964           39,964          572,948        572,948
scan flops                                                                   +70,961        +70,954
scan enable tree                              +733             +733           +7,183         +5,586
scan-in delay cells                            +10              +20             +163           +327
clock tree                                  +1,227           +1,231          +15,894        +15,176
clock-path slew buffers                        +18              +19             +261           +276
laser clock cells                               +2               +2              +22            +29
reset trees                                   +419             +419           +4,365         +4,380
hold repair                                   +176             +205           +1,994         +2,992
hold ECO                                       +31              +24             +450           +348
repair buffers, up to placement             +3,111           +2,938          +21,238        +19,322
repair buffers, after placement               +664             +282           +5,124         +1,985
logic rebuilt by repair                       +432             +133           +3,857         +1,129
tie cells                                   +1,093             +480           +7,933         +3,484
antenna diodes                                  +7               +7              +38            +38
resizing up                                                                     +577           +314
resizing down                                                                   -419           -740
synthesis buffers removed                   -1,968           -1,964          -17,565        -17,543
synthesis logic removed                       -238              -87           -2,584           -900
layout standard cells                       45,681           44,406          692,440        680,102
routed utilization                                                            56.99%         56.50%
left under 57% (um2)                                                             299         12,636
===============================  =================  ===============  ===============  =============

Causes
------

The scan flops are 70,961 um2 of the 119,493. Each of the 4,891 flops
becomes its scan twin (sg13g2_dfrbpq_1 of 49.0 um2 to sg13g2_sdfrbpq_1 of
63.5 um2), which full scan needs, so this class stays.

The repair buffers came to 3,775 cells and 26,361 um2, against 1,968
synthesis buffers of 17,565 um2 that the flow takes out before placement.
The fanout limit of 8 alone needs about 1,700 of them. Two repairs spent
area that no limit asked for:

* The design repair on the global routes split 395 nets of seven or eight
  loads with one buffer each, 3,148 um2. Before it each of them met its
  limits, as on this net in a session on the same global routes::

    Pin rebuffer6281/X   max fanout 8     fanout 8     Slack 0 (MET)
    Pin _37340_/B2 ^     max slew   2.51  slew   0.25  Slack 2.25 (MET)

  The repair itself found two capacitance violations alone, both on the
  clock gates' test enables (below).

* The setup repair behind the clock tree mended 10 ends, the worst at
  -0.980 ns (the correlator's lag_sum[5][29]), and upsized 827 cells and
  rebuilt 225 cones on the way, by its report mostly on paths that met.
  Resizing itself is small in area (+577 and -419 um2), so upsizing does
  not follow the setup margin; the margin shows in buffers and rebuilt
  logic instead. Synthesis upsizes little: its netlist holds about 300
  logic cells of size 2 besides its buffers.

The tie cells took 1,093 cells and 7,933 um2. The floorplan's tie repair
gives every tied pin a tie of its own. The repair after placement merges
the flops' ties up to 8 loads but leaves the pins of blocks alone, so the
SRAMs kept 714 ties of one load each (write masks, BIST masks, A_DLY).
Shared after resizing they were split again by the clock tree step (trial
t3, 616 ties added back), and shared after the tree, by the repair on the
global routes (t3c).

The scan enable tree took 733 buffers and 7,183 um2 with sg13g2_buf_2 at
its 640 leaves. scan_en is constant in both modes, so the tree is never
timed and only the slew and load limits bind. The 47 clock gates' test
enables were not on it: the floorplan's timing repair, which runs before
anything is placed, had built an inverter tree for them whose inv_1
leaves drove gates up to 1,500 um apart. Those were the two capacitance
violations above, and with the design repair on the global routes left
out the sign-off's electrical check failed nine SCE pins at 2.85 ns of
slew (2.507 allowed, commit 7cc6fec).

The clock tree took 1,227 cells and 15,894 um2. 160 um between buffers
took clk_core to 24 levels, 1,019 buffers and 555 ps of skew in the tree
builder's own report. Without the distance it had 10 levels, 726 buffers
and 266 ps (trial t5) for about 1,000 um2 less, but it clocked the laser
data flops up to 0.5 ns after the las_clk toggle flop, and at 16 lags the
sign-off's setup fell to +0.052 ns at the las_data[2] output budget
(commit 2e9c76d). The distance stays (trials t10 and t10l).

The reset trees (419 cells, 4,365 um2) are planned trees of fanout 8 near
the least count their loads need, sized to 0.25 ns of slew, and stay. The
rebuilt logic (432 cells) is offset by 238 cells of synthesis logic taken
out.

Hold repair
~~~~~~~~~~~

The hold repairs pad more than the sign-off needs. Each hold cell's path
was timed through it with the sign-off's parasitics of each corner, in both
modes, and the cell's own delay taken off the worst slack. On run
``release-lags16``'s 2.0 layout:

====================================================  =====  =====
Hold cells of 2.0 whose path keeps, without the cell  Cells  um2
====================================================  =====  =====
at least 0 ns                                           192  2,219
at least 0.05 ns                                        171  1,914
at least 0.10 ns, the flow's margin                     107  1,234
at least 0.20 ns                                         85  1,016
every hold cell                                         207  2,444
====================================================  =====  =====

At 0.05 ns that is 78 of the 104 cells of the repair behind the tree, 67
of the 72 of the repair on the global routes and 26 of the 31 of the hold
ECO. On 2.1's final layout at 8 lags (run ``g21-final``) 50 of its 105 hold
cells (650 um2) keep 0.10 ns without them. Chains of two cells on one path
are counted one cell at a time. No fix was made for this.

Fixes
-----

Each change is a commit of its own, and each setting or script carries
its reason:

* 8c950b1: the growth report and ``make growth-classes``.
* c6e9c73, then 7cc6fec and 200285d: no design or setup repair on the
  global routes (SKIP_INCREMENTAL_REPAIR). Hold alone is repaired there
  (flow/antennas.tcl), without taking setup under its margin, because the
  hold ECO leaves out paths from input ports, and without it the video
  inputs' capture flops kept -0.029 ns of hold at the slow corner in
  ``make fill-timing`` (run ``g21-1``). A full timing repair there
  (c048556) left 16 lags at +0.039 ns of setup after routing.
* 700641a, moved by 7cc6fec: flow/macro_ties.tcl shares the SRAMs' ties,
  up to 8 pins of one constant and one stretch of pin edge to a tie, after
  the last repair. 714 ties become 98.
* 3ba3eef: sg13g2_buf_1 at the scan enable tree's leaves and buf_2 above
  them, where buf_2 and buf_4 stood.
* 2e9c76d: the scan enable tree takes out the repeaters that earlier steps
  put on scan_en, so that the clock gates' test enables join its leaf
  clusters (4,970 pins through 733 buffers at 8 lags).
* c85734d (tools/): the layout tool's setup repair gives slack beyond the
  margin back as area and power. SETUP_SLACK_MARGIN stays at 0.10 ns.
* 8573877: two scan-in delay cells before each clk_core chain's first
  flop. On commit 9633039 chain 3 began at a line-store capture flop
  behind its bank's clock gate, clocked 3.12 ns after the pad at the slow
  corner, and missed shift hold by 0.032 ns in the sign-off's slack check
  with one cell.
* e037805, taken back by 9633039: the clock tree without the distance
  between buffers (above).

The laser clock hook walks through pairs of inverters to its toggle flop
since the scan enable change moved the placement's repair (17cb683); main
had the same change (7068d74), and the merge keeps main's version.

Trials
------

Each trial is ``make`` of the final DEF in a build folder of its own, on
the sources named, with the make variables given. Setup and hold are the
hold ECO's report after the ECO, on each corner's extraction, from
registers: setup at the slow corner, hold at the fast one. Every trial
routed with no violation, before and after the ECO, and its global route
ended with one to nine gcell edges over the reduced capacity, all with
free tracks.

On 2.0's RTL:

===========  ================================  ======  =======  =========  ==========  =========  =========
Run          Sources                           Cells   um2      Util. (%)  Setup (ns)  Hold (ns)  ECO cells
===========  ================================  ======  =======  =========  ==========  =========  =========
growth-base  c555c36                           45,681  692,440      56.99      +0.192     +0.101         31
t1           c555c36, no CTS_BUF_DISTANCE      45,434  690,142      56.90      +0.167     +0.084         51
t2           c6e9c73                           45,223  689,100      56.85      +0.204     +0.096         54
t3           ties shared after resizing        45,661  693,525      57.03      +0.225     +0.101         34
t3b          700641a                           44,609  684,658      56.68      +0.201     +0.101         56
t3c          3ba3eef, repair on global routes  45,650  691,785      56.96      +0.225     +0.100         36
t4           3ba3eef                           44,525  683,151      56.62      +0.224     +0.087         69
t5           e037805                           44,249  682,167      56.58      +0.253     +0.087         51
t6a          c85734d                           44,071  679,767      56.48      +0.190     +0.098         55
t6b          c85734d, spending from placement  44,261  680,438      56.51      +0.195     +0.084        124
t6c          c85734d, CTS_BUF_DISTANCE=160     44,383  680,569      56.51      +0.183     +0.100         70
growth-20    200285d                           44,406  680,102      56.50      +0.179     +0.100         24
===========  ================================  ======  =======  =========  ==========  =========  =========

t3 and t3c were dropped because the ties came back, t6b because it took
more hold cells for no area. On 2.1's RTL (727f3cf, merged in 91b7ea7):

==========  ============================================  ====  ======  =======  =========  ==========  =========  =========
Run         Sources                                       LAGS  Cells   um2      Util. (%)  Setup (ns)  Hold (ns)  ECO cells
==========  ============================================  ====  ======  =======  =========  ==========  =========  =========
before-2.1  035d8d8 (main, 2.0's flow)                       8  46,360  698,635      57.24      +0.226     +0.100         17
\                                                           16  62,100  909,198      56.89      +0.221     +0.100         53
g21-1       91b7ea7                                          8  44,769  686,498      56.75      +0.180     +0.091         88
\                                                           16  59,798  894,717      56.39      +0.158     +0.100        109
t7          hold repair on global routes, ties before it     8  45,371  690,700      56.92      +0.184     +0.101         18
g21-2       7cc6fec                                          8  44,746  686,128      56.74      +0.189     +0.100         14
\                                                           16  59,845  895,343      56.41      +0.159     +0.094         41
g21-3       2e9c76d                                          8  44,836  686,400      56.75      +0.129     +0.094         48
\                                                           16  60,079  895,615      56.42      +0.057     +0.100         26
t9          2e9c76d, no slack spending                       8  44,878  686,573      56.75      +0.115     +0.099         50
t9l         2e9c76d, no slack spending                      16  60,249  898,614      56.52      +0.061     +0.101         27
t10         2e9c76d, CTS_BUF_DISTANCE=160                    8  45,087  687,300      56.78      +0.217     +0.098         27
t10l        2e9c76d, CTS_BUF_DISTANCE=160                   16  60,259  894,966      56.40      +0.139     +0.100         28
g21-6       c048556                                          8  44,942  688,510      56.83      +0.153     +0.100         16
\                                                           16  60,523  896,800      56.46      +0.039     +0.092         28
t11         c048556, no slack spending                       8  45,498  691,203      56.94      +0.167     +0.102         18
t11l        c048556, no slack spending                      16  61,372  903,637      56.70      +0.191     +0.101         23
t12         c048556, no spending on global routes            8  45,065  688,151      56.82      +0.104     +0.102         22
t12l        c048556, no spending on global routes           16  60,525  898,698      56.53      +0.139     +0.095         30
g21-final   200285d                                          8  44,942  685,642      56.72      +0.085     +0.101         16
\                                                           16  60,527  896,422      56.45      +0.140     +0.094         32
==========  ============================================  ====  ======  =======  =========  ==========  =========  =========

The flow's own figures of g21-1, g21-2, g21-3 and 9633039 looked right,
and the checks behind them found what they missed: ``make fill-timing``
failed g21-1 (hold -0.029 ns at the slow corner, video input to
first_half[6]), the sign-off's electrical check failed g21-2 (nine SCE pins
at 2.85 ns), its slack check gave 2e9c76d +0.052 ns at 16 lags, and it
failed 9633039 at 8 lags on shift hold (-0.032 ns). Without slack spending
(t9, t11) the area is the same or larger and setup no better; the layouts
of 9633039 and t10 are the same, and so are those of 8573877 and
g21-final.

Release 2.1
-----------

Run ``before-2.1`` is main at commit 035d8d8 (2.1's RTL on 2.0's flow) in a
folder of its own. Run ``g21-final`` is ``make final`` at both levels from
commit 200285d, each level in its own build folder, followed by ``make
equivalence``, ``make layout-checks`` and ``signoff run ... --only
parasitics,slack,clocks,electrical,power,ir`` on each final layout.

LAGS = 8:

===============================  ================  ===============  ==============  =============
Class                            before-2.1 cells  g21-final cells  before-2.1 um2  g21-final um2
===============================  ================  ===============  ==============  =============
synthesized standard cells                 40,483           40,483         577,939        577,939
scan flops                                                                 +71,424        +71,411
scan enable tree                             +733             +733          +7,183         +5,586
scan-in delay cells                           +10              +20            +163           +327
clock tree                                 +1,369           +1,240         +16,105        +16,340
clock-path slew buffers                       +19               +5            +276            +73
laser clock cells                              +2               +2             +29            +29
reset trees                                  +422             +422          +4,456         +4,451
hold repair                                  +109              +89          +1,237         +1,060
hold ECO                                      +17              +16            +247           +232
repair buffers, up to placement            +3,079           +3,117         +20,934        +20,523
repair buffers, after placement              +805             +294          +6,530         +1,896
logic rebuilt by repair                      +535             +196          +5,075         +1,764
tie cells                                  +1,109             +479          +8,049         +3,476
antenna diodes                                 +7               +7             +38            +38
resizing up                                                                   +690           +522
resizing down                                                                 -550           -644
synthesis buffers removed                  -2,034           -2,012         -17,975        -17,841
synthesis logic removed                      -305             -149          -3,215         -1,540
layout standard cells                      46,360           44,942         698,635        685,642
routed utilization                                                          57.24%         56.72%
left under 57% (um2)                                                        -5,896          7,097
===============================  ================  ===============  ==============  =============

LAGS = 16:

===============================  ================  ===============  ==============  =============
Class                            before-2.1 cells  g21-final cells  before-2.1 um2  g21-final um2
===============================  ================  ===============  ==============  =============
synthesized standard cells                 54,740           54,740         762,184        762,184
scan flops                                                                 +88,187        +88,169
scan enable tree                             +879             +879          +8,606         +6,690
scan-in delay cells                           +10              +20            +163           +327
clock tree                                 +1,788           +1,770         +19,570        +20,884
clock-path slew buffers                       +24              +18            +348           +261
laser clock cells                              +2               +2             +22            +22
reset trees                                  +515             +515          +5,552         +5,498
hold repair                                  +165             +223          +2,018         +2,966
hold ECO                                      +53              +32            +769           +464
repair buffers, up to placement            +3,871           +3,946         +26,107        +26,287
repair buffers, after placement            +1,162             +410          +8,954         +2,832
logic rebuilt by repair                      +975             +218          +8,849         +1,990
tie cells                                  +1,228             +625          +8,912         +4,536
antenna diodes                                 +6               +6             +33            +33
resizing up                                                                   +557           +392
resizing down                                                                 -889         -1,058
synthesis buffers removed                  -2,777           -2,727         -24,732        -24,436
synthesis logic removed                      -541             -150          -6,013         -1,618
layout standard cells                      62,100           60,527         909,198        896,422
routed utilization                                                          56.89%         56.45%
left under 57% (um2)                                                         3,207         15,982
===============================  ================  ===============  ==============  =============

============================================  ======================  ======================
Figure, run g21-final                         LAGS = 8                LAGS = 16
============================================  ======================  ======================
Floorplan check, routed utilization           56.7%, passed           56.4%, passed
Starting utilization (own check)              52.42%, passed          51.81%, passed
Cells of the final layout                     44,942                  60,527
Flow's setup after the ECO, slow              +0.085 ns               +0.140 ns
Flow's hold after the ECO, fast               +0.101 ns               +0.094 ns
Hold ECO cells                                16                      32
Sign-off setup, worst (func, slow)            +0.079 ns               +0.167 ns
Sign-off hold, worst (fast)                   +0.093 ns               +0.081 ns
Sign-off groups run                           6 of 6 passed           6 of 6 passed
Core power on the workload                    19.80 mW                21.09 mW
Chip power with the pads                      39.46 mW                40.77 mW
Clock network power                           4.03 mW                 4.59 mW
Static IR drop, worst rail                    0.25% (2.96 mV)         0.27% (3.19 mV)
Fill timing, func slow setup, no fill / fill  +0.085 / +0.096 ns      +0.139 / +0.106 ns
Fill timing, fast hold, no fill / fill        +0.092 / +0.091 ns      +0.082 / +0.084 ns
Own checks (make layout-checks)               all passed              all passed
Scan shift simulation                         4,923 flops, 12 chains  6,075 flops, 12 chains
Laser skew at the pads, worst                 0.421 ns                0.356 ns
Clock-path slew, worst (slow)                 0.150 ns                0.138 ns
Equivalence of the final netlist              EQUIVALENT              EQUIVALENT
============================================  ======================  ======================

The worst sign-off setup at 8 lags is the SRAM read from g_bank[3] into
mbist's all_one[3].

2.0's core power target of 21.4 mW is met at 8 lags (19.80 mW against
19.82 mW in run ``release-2.0b``). At 16 lags, which has no power target,
the core takes 21.09 mW against 20.73 mW in run ``release-lags16``.

Not run or open
---------------

* On g21-final itself only the parasitics, slack, clocks, electrical,
  power and ir groups of the sign-off ran, with the own checks, the
  equivalence and the fill timing. Run ``int21`` (commit 1b34953, whose
  flow is 8573877's) ran the whole sign-off of both levels with the same
  cell area, slack and power figures as g21-final, and ended at SIGNOFF
  OPEN with only the top-layer row at each level (runs/runs.csv).
* The worst setup at 8 lags is +0.079 ns in the sign-off (+0.085 ns in the
  flow and the fill timing), on the SRAM read from g_bank[3] into mbist's
  all_one[3], below the 0.10 ns margin after routing. The repair reaches
  the margin on its placement estimate, and the global routes read that
  path at +0.076 ns. Release 2.0 had +0.201 ns.
* Hold cells pad more than the sign-off needs (above); a step that takes
  out those that the routed timing no longer needs was not written.
* The scan enable tree's buf_1 leaves see 0.25 to 0.5 ns of slew at the
  slow corner in most clusters and up to 1.81 ns (8 lags, 7 leaves over
  1 ns) and 1.42 ns (16 lags, 11 over 1 ns) in the widest, within the
  kit's 2.5 ns, which the sign-off's electrical check holds. These come
  from the hold ECO's slow extraction of g21-final with scan_en taken off
  its case analysis; both modes hold it constant, so no timing report
  covers the tree.
* Every change to the flow moves the placement, and each run's setup and
  hold moved by up to 0.1 ns from it. The figures above are those of one
  run at each level.
* The derivative's routed utilization at 16 lags leaves 15,982 um2; 2.0's
  own layout on this flow leaves 12,636 um2 (run ``growth-20``).
