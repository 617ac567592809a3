Derivative at LAGS = 16: outline, placement and first route
===========================================================

The derivative fortepiano_lags16 is the chip's RTL with FORTEPIANO_LAGS =
16 (designs/fortepiano_lags16.json). Its first synthesis (``make synth
LEVEL=fortepiano_lags16``, commit 3ff13f5) gave 54,277 cells, 6,043 of them
registers, and 755,322 um2 of standard cells. Release 2.0's netlist at
LAGS = 8 came out byte-identical to run release-2.0b's, and so did its
rebuilt final DEF, so the define and the level settings left 2.0 as it was.

Cells by unit
-------------

``scripts/unit_cells.py`` counts each logic cell with the unit of the
nearest register that it feeds. Standard cells of the two first netlists:

============  ========  ======  ========  ======
Unit          LAGS = 8  share   LAGS = 16 share
============  ========  ======  ========  ======
correlator    15,530    38.9%   29,689    54.8%
resampler     9,642     24.1%   9,625     17.8%
position_gen  6,900     17.3%   6,932     12.8%
loop_filter   3,478     8.7%    3,495     6.4%
line_store    1,441     3.6%    1,459     2.7%
reg_ring      1,157     2.9%    1,152     2.1%
pixel_fifo    977       2.4%    987       1.8%
mbist         521       1.3%    540       1.0%
other         318       0.8%    320       0.6%
all           39,964            54,199
============  ========  ======  ========  ======

The eight added lags cost 14,159 correlator cells, 1,770 a lag, and the
correlator is 55% of the derivative, as the design review's row L5 expected.

Outline
-------

The floorplan step derived the outline from this netlist with no frozen
pitch (commit 43c183c)::

  cell area         755505 um2
  macro area        736736 um2
  core area         (755505 + 736736) / 0.52 = 2869695 um2
  core width        2869695 / 2007.18 = 1429.71 um at the target
  north/south pitch 12 pads at 126 um (derived 126 um, frozen none)
  die               2152.00 x 2720.00 um
  core              1441.60 x 2007.18 um, utilization 51.6%

That is the next even pitch above the 52% width, as in release 2.0. After
the placement below it was frozen as FROZEN_PAD_PITCH = 126 in
flow/config.mk and as the goal die_area_um2 at most 5,853,440 um2 in
signoff/fortepiano_lags16.toml (commit 0966e96). The placement with the
frozen pitch is byte-identical to the trial.

Placement of the lag array
--------------------------

Three placements were judged at the slow corner on placement parasitics,
with ``make place lag-paths``. The first at LAGS = 16 is the flow as it
stands, whose timing-driven global placement is free. The other two hold the lag
registers and the logic between them (29,320 cells, 403,252 um2) in a
placement region at a density of 0.70 (flow/lag_region.tcl in commit
43c183c): the north band across the core with the room beside the profile
banks, and the top 394 um of the channel (``core``), or the north band
between the profile banks' edges and the top 671 um of the channel
(``profile``).

====================================  =======  =======  ========  =========
Figure at placement, slow corner      2.0      free     region    region
                                      (8)      (16)     (core)    (profile)
====================================  =======  =======  ========  =========
Worst setup slack (ns)                -0.902   -0.072   -0.979    -1.603
Total negative slack (ns)             -1.667   -0.185   -3.984    -8.097
Wire length, HPWL (mm)                1,692    2,322    2,871     2,850
Point broadcast into products (ns)    +0.905   +1.065   +1.371    +1.099
Lag sums' add with wrap (ns)          -0.902   +0.064   -0.190    +0.338
Holding-bank read (ns)                +3.654   +2.773   +0.917    -1.603
Loop filter (ns)                      +0.569   +0.513   +0.438    +0.014
Tap transport into the resampler (ns) +4.848   +4.865   (not run) (not run)
====================================  =======  =======  ========  =========

The first column is release 2.0's own placement, rebuilt on the same
commit, for comparison. Its lag sums end at -0.902 ns at placement and at
+0.2 ns after the clock tree's repair, so the derivative starts from better
placed timing on the same paths. The tap transport from the line store
across the channel to the resampler is unchanged at 16 lags (+4.865 ns
against +4.848 ns), since the 650 um channel stays as it is (row L6).

The worst ends of the free placement are mbist's reduction flops on
ideal clocks, as in release 2.0, where the tree's common path gives them
their margin. The regions kept every other cell out of their boxes, so the
correlator's front end, mbist and the loop filter were pushed away from
the SRAMs and the lag array they talk to, and the wire length grew by 23%.
The worst ends moved to mbist's reduction flops (-0.98 ns) and, with the
narrower region, to the holding-bank read (-1.60 ns). Neither region
was carried on.

The free placement already places the array the way the plan asks for.
The lag registers stand in the north band and down into the channel's top,
with the point register at the array's middle and the holding bank on the
side toward the loop filter (figures of ``make lag-paths``, in um):

=============  =====  ============  ======================
Group          Cells  Middle        Central 80%, x and y
=============  =====  ============  ======================
products       1,300  1116, 1824    483-1705, 1548-2104
window         257    1115, 2065    446-1713, 1941-2183
lag sums       512    1133, 1736    495-1703, 1476-1945
holding bank   544    1133, 1726    521-1700, 1476-1903
read register  32     973, 1767     950-994, 1680-1828
point          16     1196, 1965    1172-1216, 1839-2077
loop filter    523    964, 1464     834-1121, 1329-1616
=============  =====  ============  ======================

The north band runs from y = 2042 to 2224 um, and the channel lies between
x = 771 and 1381 um. The array also takes the upper parts of the two
strips outside the SRAM columns (x below 539 and above 1613 um), which is
where the wider die's added width went (row L6), so the point broadcast
spans about 1,200 um. It still has 1.07 ns of slack at placement.

.. image:: fortepiano_lags16_lag_array.png

Placed chip with the window and product registers in green, the lag sums
in yellow, the holding bank and its read register in cyan, the point
register in magenta and the loop filter in red (``make placed-pictures
LEVEL=fortepiano_lags16``). The region (core) trial is in
fortepiano_lags16_lag_array_region.png.

.. image:: fortepiano_lags16_congestion.png

Congestion map of the placed chip: the global router's use of each gcell
on Metal2 to Metal5, at the flow's 30% track reduction. The core runs at
60 to 90%, with the highest use along the SRAM columns' pin edges.

First route
-----------

``make final LEVEL=fortepiano_lags16 NUM_CORES=8`` took 6 min 42 s
(commit 0966e96):

==========================================  ===========
Figure                                      Value
==========================================  ===========
Clock tree, slow setup / fast hold (ns)     +0.228 / +0.100
Global route, slow setup / fast hold (ns)   +0.201 / +0.100
Global route, congestion                    1 track over on Metal2 in one gcell, tightest area 97%
Detailed route violations                   0
Hold ECO                                    34 delay cells, fast hold +0.033 to +0.100 ns
Flow's setup after the hold ECO, slow (ns)  +0.168
Routed utilization (floorplan check)        56.6%
==========================================  ===========

The routed utilization stays inside the floorplan check's 57%, near the
56.8% that the design review estimated from release 2.0's growth.
