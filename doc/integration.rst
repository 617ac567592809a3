Integration notes
=================

Fortepiano-LBS is delivered as a whole chip with its own pad ring, so
integrating it means the package, the board, the host's video output, the
laser driver and the test program. The behaviour is in :doc:`spec` and the
pins and registers in :doc:`interface`. These notes collect what the package
and board teams and the host's designers need, with the figures that the
layout measured.

Release 2.3 changes the pairing loop and two edges of the chip, with the
pins, die, pad ring and registers of release 2.2. Gradient points span
eight samples, so content of thin strokes pairs, and the loop filter
carries an expected residual from pair to pair, so a step beyond the
window reads as a loss and a false ambiguous third 1 no longer holds a
step, from its first pair at a new PHASE_OFFSET on (`Periodic content`_).
A third whose sums alternate reads ambiguous, which holds a 2-point
grating wherever it stands, and the nonlinearity filter takes a quarter of
its former terms. The phase lock reaches
down to 16.7 kHz, the laser pins reach their reset values on the third
clk_core edge after rst_n falls, and the laser window is measured late
against early (`Laser window and skew`_).

Release 2.2 is release 2.1's RTL with its layout margins restored. For
the board its hand-off views change: each corner's Liberty comes as a max
and a min view that carry the sign-off's on-chip variation (`Hand-off
views`_), and the laser window and skew are given from the layout's own
check (`Laser window and skew`_). Pins, die, pad ring, function and registers are
those of release 2.1.

Release 2.1 has the pins, die and pad ring of release 2.0, and nothing
that the board sees changes with it. It adds a rule to the pairing loop
that holds the pairing on content that repeats within the search window,
and the host enables it with one control field and reads it in one status
field (`Periodic content`_). A host of release 2.0 that leaves the field at
zero sees the chip as before. Release 2.0 had the function, pins, die and
pad ring of release 1.1, and put more of its registers behind clock gates
to lower the core's power (:doc:`spec`, section on power).

Releases 2.1 to 2.3 come as two products from one RTL. The main product runs 8
lags in the correlator. The derivative fortepiano_lags16 runs 16, which
widens the misalignment that the pairing loop can follow and the die
(:doc:`spec`, section on products). Both have the same pinout, package,
SRAMs, clocks, modes, board budgets and register map, so these notes hold
for both. The derivative differs in its die and north and south pad pitch,
in what the loop captures, in its scan chains and in its generated tables,
and the sections below give its figures there.

The tables of the bond list, the board timing, the laser window and the
power come from a run of both levels. ``make handoff-notes RUN=NAME``
writes them into ``doc/tables/`` from that run's own checks and sign-off,
with the run's name in the first line of each file, and with
``LEVEL=fortepiano_lags16`` into ``doc/tables/fortepiano_lags16/`` for the
derivative (`Rebuilding the views`_). ``NOTES_TABLES`` names some of them
(bond_list, board_timing, laser_skew, power). They are never edited by
hand, because the next run of the command overwrites them. All of them
come from the release run release-2.3c, and the README gives the
sign-off's verdict for each release.

Package and bond list
---------------------

The die, seal ring included, is 1,960 x 2,720 um in the main product and
2,152 x 2,720 um in the derivative. Both have 68 pads in the lead order of
the previous part's 76-lead QFN (``flow/pinout.csv``). Leads 1 to 4 and 23
to 26 are not connected. Each pad has a 70 x 70 um bond pad on TopMetal2
outside it, centred 105 um in from the die edge. The pad pitch is 80 um on
the west and east sides in both products, and on the north and south sides
110 um in the main product and 126 um in the derivative, whose die is
192 um wider.

Supplies:

* VDD and VSS (core, 1.2 V) at leads 14 and 16, 30 and 32, 72 and 71
* IOVDD and IOVSS (pad ring, 3.3 V) at leads 33 to 38 and 65 to 68

Each clock pad (vid_clk, clk_core) stands between a VDD and a VSS pad. All
signal pins switch at IOVDD levels.

``make check-bond-list`` reads the pad and bond-pad positions from the final
DEF, numbers the leads anticlockwise from the top of the west side, and
compares lead, side, pad cell and signal with the pinout, and fails on any
lead that differs. The bond list it wrote is:

.. include:: tables/bond_list.inc

The derivative's bond list, from the same check on its own layout (run
lags16-1), is the same lead for lead.

Power and supplies
------------------

The sign-off measures power on the testbench's sustained workload
(``test=workload``) at the typical corner with the extracted parasitics. Its
activity comes from a simulation without cell delays, so glitch power is
left out. In release 2.0 the clock gates stop the registers of the loop
filter and the memory BIST between their short bursts of work, and clock
each stage of the resampler and the scan law only on its own phase of the
sample. The core's target is 21.4 mW at the workload, against 26.8 mW in
release 1.1. The pads took 19.7 mW more in release 1.1, and their share
grows with the board load, since every laser pin drives 8 pF and las_clk
toggles at 60 MHz.

.. include:: tables/power.inc

The derivative has no power target. With twice the lags its core takes
about 1 mW more, as its first layout measured it:

.. include:: tables/fortepiano_lags16/power.inc

The sign-off holds the static drop within the specification's 3% per rail.
The pad ring's own rails are not analysed, and the drop assumes ideal
supplies at the bond pads, so package and bond-wire resistance come on top.
For a package model, the current on VDD is the whole chip's power less the
pads', over 1.2 V: 22 mA in release 1.1, about 18 mA at the target, and
17.3 mA in the derivative's first layout.

Board timing
------------

The constraints in ``constraints/func.sdc`` carry the specification's
budgets at the pins. ``make check-board-timing`` replaces the constraints'
port delays by those budgets and times every pin at the slow and fast
corners with the pad cells, the routed clock tree, 5% OCV, the sign-off's
extracted parasitics and the board loads (8 pF on every laser pin, 10 pF on
ring_out). The board's drivers are modelled as sg13g2_buf_4.

Times count from the launching clock edge, the board's for inputs and the
chip's for outputs. For an input, the chip's figure is the latest arrival it
accepts (setup) or the time the data must be held after the capturing edge
(hold). For an output, it is the time at which the pin settles (setup) or
first changes (hold). Each row gives the worst pin of its group.

.. include:: tables/board_timing.inc

The derivative is held to the same budgets, and its first layout gives:

.. include:: tables/fortepiano_lags16/board_timing.inc

The check fails on a pin that misses its budget at either corner.

Laser window and skew
~~~~~~~~~~~~~~~~~~~~~

The laser driver sees las_data and las_valid change around las_clk's
falling edge, on which the chip launches them. ``make check-laser-skew``
holds every data pin to that edge at its pad, at the slow and fast
corners, with the same pads, loads, tree, OCV and parasitics as above. The
latest change is the late data against the early las_clk, and the earliest
change is the early data against the late las_clk. Only the clock path
that the toggle flop and the pin's flop truly share is given back, as the
timer's reconvergence credit, so the 5% OCV counts on everything below it:
the flops, the test-mode multiplexer of las_data[11:0], the las_clk delay
cell and both output pads into 8 pF. The skew of a pin is the larger of
its two changes, and it must stay within 1.0 ns.

.. include:: tables/laser_skew.inc

The derivative gives:

.. include:: tables/fortepiano_lags16/laser_skew.inc

For example, at the slow corner of the main product the data change from
0.829 ns before las_clk falls to 0.571 ns after it, against a driver that
samples on the rising edge half a laser period (8.333 ns) later. The credit
column is the smallest over the 25 pins.

The window is wide because each of the two paths below the common point
takes about 4.5 ns at the slow corner, most of it in the pad, and each end
of the window carries 5% of both. The data pins without the multiplexer
fall about 0.33 ns ahead of las_clk, which passes its delay cell, and they
rise about 0.3 ns later than they fall. Those pins (las_data[12..23] and
las_valid) set the early end.

The flow places the las_clk toggle flop at its pad among the data flops,
with one delay cell in front of the pad (``flow/laser_clock.tcl``), so that
las_clk leaves the chip with the data. After the clock tree it hangs the
toggle flop and the 25 pad flops under one root buffer in the middle of the
east strip (``flow/laser_leaves.tcl``), so that the whole tree above that
root is common to las_clk and the data and its credit counts for every pin.

A bound on the laser skew must not be taken from the Liberty views.
A view has no common clock path, so it leaves out the credit in the
tables above and overstates the skew by that much. The views built on the
layouts of run release-2.3c gave 1.044 ns at the slow corner of the main
product and 0.973 ns in the derivative.

The laser driver samples las_data and las_valid on the rising edge of
las_clk, and the chip launches them on the falling edge. las_clk stops low
while the core is in reset and rises on the first clk_core edge after it.
At power-up with rst_n low, las_clk and the data may still change on the
first two clk_core edges, before the laser group's clocked reset holds
them.

Operation
---------

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - Functional
     - 0
     - 0
     - clk_core 120 MHz, vid_clk up to 40 MHz, ring_clk up to 10 MHz
   * - Scan shift
     - 1
     - 1
     - each domain's own clock pin, 25 MHz

test_mode and scan_en are static. They must not change while a clock runs
in functional mode, because the constraints time them as constants.

Reset and start-up
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - rst_n (pin, active low)
     - 400 ns, with all clocks running
     - everything
   * - SOFT_RST_VIDEO (CTRL bit 2)
     - 2 us
     - video_in and both sides of the pixel FIFO
   * - SOFT_RST_CORE (CTRL bit 3)
     - 2 us
     - the core datapath and both sides of the pixel FIFO

rst_n is asserted at once and released in each domain through its own
synchronizer, after the second rising edge of that domain's clock after
the pin rises. The
laser pins are the exception on assertion. The laser group's reset is
sampled on clk_core, so they keep running for a few edges after the pin
falls (the edges are given in the interface's Chip reset section). The 400
ns cover four ring_clk periods, which is the slowest clock. A soft reset
lasts at least one ring frame, which is longer than 2 us at any ring_clk of
10 MHz or below. Inputs are ignored while their logic is in reset.

A typical start-up from power-on:

#. Start clk_core, vid_clk and ring_clk, with test_mode and scan_en low.
#. Hold rst_n low for at least 400 ns, then release it.
#. Send a ring frame with GAIN, LOOP_GAINS and PHASE_OFFSET as needed and
   CTRL = 0x0143 (MIN_PEAK 1, AMBIGUITY at the recommended code 2,
   LOOP_EN, OUT_EN). A host of release 2.0 writes 0x0103, which leaves
   AMBIGUITY at 0.
#. With the mirror running and mir_lock high, wait for LOCKED in STATUS.
   The first status frame returns the values
   captured at the ring_load before it, so two frames are needed to see a
   change.
#. After rst_n the chip holds no anchor, so the host searches from its
   PHASE_OFFSET as given in `Pairing loop capture range and recovery`_,
   which ends paired and with CTRL = 0x0143.

las_valid rises at the first window after lock. The loop then corrects the
scan. An estimate measured on line pair n applies from pair n+2, so the
residual settles over a few pairs.

Ring writes
~~~~~~~~~~~

The host may send a frame at any time. Every frame loads all four control
words on the third clk_core edge after its ring_load, so a frame that only
polls the status carries the control values in use. The CTRL bits act from
that edge. GAIN and PHASE_OFFSET reach the scan law at the next pair start,
at most one mirror period later (55.6 us at 18 kHz, 59.9 us at 16.7 kHz),
and both lines of every pair are drawn with one value of each. LOOP_GAINS
reaches the filters at the next sweep start, at most half a period later.
The host therefore needs no timing to the mirror's sweeps and no copy of the
comparator's output. The load points are tabled in :doc:`interface`.

Release 1.0 copied GAIN and PHASE_OFFSET at every sweep start. For a step to
reach whole pairs there, the host had to send ring_load during a reverse
sweep, timed from mir_zc.

Loop
~~~~

The loop runs only while CTRL.LOOP_EN is 1 and the mirror is locked. Each
line pair gives at most one phase and one nonlinearity residual, and the
two PI filters take their gains from a copy of LOOP_GAINS made at each
sweep start (KP 11 and KI 9 for the phase by default). RESIDUAL reads back
the last phase residual, bits 15:13 of STATUS (word 5) show which thirds of
the last pair were accepted, and bits 15:13 of STATUS2 (word 6) which were
ambiguous.
A third with a flat or featureless image is neither accepted nor
ambiguous, so a dark screen holds the corrections where they are. MIN_PEAK
and AMBIGUITY are copied at sweep starts as LOOP_GAINS is, so a write of
them acts on whole pairs.

Mirror sense
~~~~~~~~~~~~

mir_zc comes from the board's mirror position comparator and mir_lock from
the mirror driver. Both are asynchronous. The comparator may bounce for at
most 2 us after each crossing, with each level held for at least one
clk_core period (8.3 ns), and must hold its level at all other times. The
chip ignores the rises of such a bounce, as the specification's section on
phase lock derives. A longer bounce, with a low run of 8.5 us or more
inside it, can give an edge event at a falling crossing. The loop takes it
as a phase error of half a turn, and the lock falls.

Pairing loop capture range and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pairing loop holds the forward and reverse lines together only while
their misalignment stays inside its capture range, as derived in the
specification's section on the capture range:

.. list-table::
   :header-rows: 1

   * - Product
     - Capture range
     - PHASE_OFFSET at 18 kHz
   * - fortepiano (LAGS = 8)
     - -3.25 to +2.25 points
     - about +0x07FD to -0x0587
   * - fortepiano_lags16 (LAGS = 16)
     - -7.25 to +6.25 points
     - about +0x11D1 to -0x0F5C

A larger jump, from a
PHASE_OFFSET write or a sudden change in the mirror's drive delay, moves the
correlation peak out of the search window. From the first pair that sees the
whole jump, the loop holds its last correction and does not come back by
itself. A PHASE_OFFSET write always reaches whole pairs, so that is the
first pair at the new value.

The host sees the loss in the status words of the ring:

.. list-table::
   :header-rows: 1

   * - Word
     - Field
     - In operation
     - After a loss of correlation
   * - 5, STATUS
     - bit 8, LOCKED
     - 1
     - 1, since the phase lock is not affected
   * - 5, STATUS
     - bits 15:13, accepted thirds
     - 111, or at least bit 14 (third 1) set
     - 000
   * - 6, STATUS2
     - bits 15:13, ambiguous thirds
     - 000, or bit 14 set while the pairing is held on periodic content
     - 000
   * - 7, CORR_PHASE
     - 15:0
     - follows the loop
     - holds
   * - 9, RESIDUAL
     - 15:0
     - small, within +-64 once settled
     - holds its last value

The accepted-thirds and ambiguous-thirds fields are written once per pair,
51 clk_core cycles after the last sample strobe of the pair's reverse window
(59 in the derivative), for every pair whose two windows were complete while
locked. That is once per mirror period (55.6
us at 18 kHz) for as long as LOCKED reads 1. A status frame returns the
values captured at the previous ring_load, so a reading is one to two
frames old, and the host should poll at least once a pair. The fields carry
no pair count, so two readings stand for two pairs only if they are a
mirror period apart with LOCKED at 1.

Black or featureless lines also read 000 and hold the correction, which is
harmless, because the loop resumes when detail returns. So the host treats
000 as a loss only while the displayed lines have detail in their middle
third, and only after bit 14 has stayed clear for three pairs running with
LOCKED at 1. A host of release 2.1 that enables the ambiguity rule also
requires third 1 not to be ambiguous in those pairs, and does nothing
while it is (`Periodic content`_). A host of release 2.0, at AMBIGUITY = 0,
never sees an ambiguous third, and its rule is unchanged.

To recover, we keep the pairing value ``CORR_PHASE + PHASE_OFFSET`` (both
in 2^-20 turn) from the last reading with bit 14 set and RESIDUAL within
+-64. CORR_PHASE holds during the loss, so writing ``PHASE_OFFSET = pairing
value - CORR_PHASE`` puts the lines back where they paired. The next pairs
are accepted and the loop trims the rest.

Where no pairing value is known (the first start after rst_n) or the
restore does not bring bit 14 back, the host searches. The chip then need
not hold a trusted anchor (the specification's expected residual), and
without one nothing in a single pair tells a side lobe of detailed content
from the true peak: a value outside the range can read third 1 accepted on
a side lobe, or ambiguous, and a value inside it can read a false ambiguous
third 1 that holds the loop. The search therefore compares the peaks that
one content gives at several values. The lines of a still image are alike
where they pair, so there third 1 peaks highest, and a side lobe peaks
lower.

The host measures each value PHASE_OFFSET = P0 + j * 0x0800, for j = 0,
+1, -1, +2, -2 and so on out to +-J, from the value P0 in use:

#. One frame writes the value with SOFT_RST_CORE set, and the next writes
   CTRL = 0x0101 (OUT_EN and MIN_PEAK 1, with the loop open and the
   ambiguity rule off). The core reset clears the anchor, so that a side
   lobe taken at one value cannot shut the window at the next.
#. It waits for a reading with LOCKED, which comes within the 23 mirror
   periods of the specification's lock time, and one mirror period T more,
   so that every pair it judges was measured whole.
#. It finds by bisection the largest MIN_PEAK, from 1 to 255, at which
   third 1 reads accepted: 128 first, then 64 or 192, eight steps in all.
   Each step writes MIN_PEAK in a frame of its own and reads bit 14 of word
   5 in the status captured at the first ring_load at least 2T after that
   frame's, since MIN_PEAK acts on whole pairs from the next reverse sweep
   start. That MIN_PEAK is the value's score, and a value at which third 1
   is not accepted at MIN_PEAK 1 scores 0.

A step of 0x0800 is 3.3 points at 18 kHz and 3.5 points at 16.7 kHz, less
than the 5.5 points that the range of the main product spans, so one value
of the search lies inside the range wherever the pairing lies within J
steps of P0. The derivative's range spans 13.5 points and holds three or
four of the values. The host sets J by how far its P0 can lie from the
pairing: J = 3 reaches 9.8 points either way at 18 kHz, and J = 5 reaches
16.3. With frames polled back to back a value takes at most about 43T (2.4
ms at 18 kHz), so a search out to J = 3 takes at most about 17 ms and one
out to J = 5 about 26 ms.

The host takes the value with the largest score, the first in search order
among equal scores. Where every value scores 0, the middle third of the
lines has no detail, and the host searches again when it has. It then
settles at the value taken:

#. One frame writes the value with SOFT_RST_CORE set and LOOP_GAINS =
   0x01BB, and the next writes CTRL = 0x0103 (the loop closed, the
   ambiguity rule off).
#. From the first measured pair after LOCKED, the loop settles with
   RESIDUAL within +-64 from the 20th pair in the main product and from
   the 23rd in the derivative, whose steps inside the range reach 7.25
   points. From its seventh accept on the chip holds a trusted anchor.
#. After 30 measured pairs the host writes CTRL = 0x0143 and its own
   LOOP_GAINS. From then on the ambiguity rule holds periodic content, and
   a false ambiguous third 1 after a later step is carried from the
   trusted anchor.

The search rests on one property of the content: at the pairing the lines
of a still image are alike, so there third 1 peaks higher than on any side
lobe. Three limits remain:

* On the lag grid a value inside the range can read its peak lower than
  the true one, by up to half a point's fall of the main lobe, so two
  values inside the range can score alike; either of them settles paired.
  In 200 seeded first starts of the bench on random strokes and textures
  (random_first_start, run record of release 2.3f,
  runs/2026-12-30-first-start-search.rst) every search settled paired; the
  values beyond the range scored at most 0.74 of the value taken at 8 lags
  and 0.53 at 16, and 12 of the 200 searches held two equal best scores.
* MIN_PEAK ends at 255, so two values whose third 1 peaks at 255 * 2^20 or
  more score alike, and the first in search order is taken. The bench's
  stroke lines scored up to 240 at 16 lags, close to that end, so content
  brighter and denser than those strokes can tie there.
* Content with a short period peaks almost alike one period away, so the
  host searches, where it can, while the lines show content without a
  short period (`Periodic content`_). The bench plays no search on
  periodic content, nor on content that changes while the host searches.

Periodic content
~~~~~~~~~~~~~~~~

The pairing loop assumes content whose correlation has one clear peak in
the search window, which spans 8 points in the main product and 16 in the
derivative. Content that repeats with a shorter period, such as regular
bars or a grating across the middle of the line, gives peaks one period
apart, and the loop could pair on an alias. With AMBIGUITY at the
recommended code 2 (a ratio of 0.375), the chip holds such content
instead:

* A third whose largest secondary peak reaches the code's ratio of its
  peak, or whose sums alternate about the peak, reads ambiguous in word 6
  and is not accepted. An ambiguous third 1 holds CORR_PHASE, so the lines
  keep the pairing that they had. A PHASE_OFFSET step made while the
  content is held is carried off by the expected residual where the chip
  has a trusted anchor, as on any other content.
* The rule sees every period from 2 to LAGS/2 points, 2 to 4 points in the
  main product and 2 to 8 in the derivative, because two of its peaks
  then lie in the window wherever the lines stand, and the sums of a
  2-point grating alternate in sign from lag to lag.
* When the content stops being periodic, its thirds are accepted again and
  the loop resumes from the held correction.
* A PHASE_OFFSET step that takes such content beyond the window reads 000
  in both words, as any content does there, once the chip has accepted
  seven thirds 1 on one track before the step (the specification's expected
  residual). Content whose third 1 hops between a peak and its alias never
  builds such a track. The host then sees a loss and restores the pairing as above.

A host of release 2.1 or later therefore works as follows, in both products:

#. It enables the rule with the recommended code, CTRL = 0x0143 with
   MIN_PEAK 1, LOOP_EN and OUT_EN.
#. It counts a loss only while bit 14 of word 5 is clear and third 1 is
   not ambiguous (bit 14 of word 6 clear), for three pairs running with
   LOCKED at 1, and then recovers as above.
#. While third 1 reads ambiguous it does nothing. The pairing is held, and
   the host neither restores PHASE_OFFSET nor searches. Such readings never
   have bit 14 of word 5 set, so they never give a pairing value.
#. Its search (`Pairing loop capture range and recovery`_) measures and
   settles with the rule off and writes CTRL = 0x0143 at its end.

Ordinary content can also read a third ambiguous, in the pair right after a
write of GAIN or PHASE_OFFSET or part-way through a step, where its ratio
can pass 0.375. Away from the pairing the phase filter then goes on with
the expected residual, so the loop settles as after any other step. This
is no loss and needs nothing from the host. One pair in which the two
lines differ, as when the content changes, is not carried on, so it moves
the pairing by no more than its own update.

Longer periods, 5 to 7 points in the main product and 9 to 15 in the
derivative, lie outside what the rule sees. A grating of such a period that is
misaligned by one period shows a single clean peak in the window. After a
PHASE_OFFSET step the chip knows that the true peak lies outside and reads
000. Without a trusted anchor (as after a reset, until seven thirds 1
are accepted on one track), or after a jump that the chip did not make, it
accepts the alias. In the
main product a 5-point grating one period off (a PHASE_OFFSET step of about
+3,145 at 18 kHz) is then accepted 5 points from the pairing. For these
periods, and for every period at AMBIGUITY = 0, this guidance stays. It
comes from the testbench's grating case and is not a guarantee:

* While the lines are paired, the true peak wins. The alias one period
  away comes close, at 87% of the peak in the main product and 99% in the
  derivative, where the two are hard to tell apart.
* Where the chip has no trusted anchor, a step that takes the true peak
  out of the window can have third 1 accepted on an alias instead of
  reading 000, with RESIDUAL about a period off.
* With the loop closed on an alias, the outcome depends on the content.
  The loop can carry the lines beyond the window, where the accepted
  thirds read 000, or hunt between aliases. The outer thirds take other
  aliases than the middle one, so CORR_NL swings.

A host that shows such content should therefore watch RESIDUAL and CORR_NL
as well as bit 14. A jump of RESIDUAL by about a period, or CORR_NL
swinging from pair to pair, is handled like a loss of correlation. The
host writes PHASE_OFFSET back to its pairing value as above, and re-seeds
it by the search if that does not hold. It keeps the pairing value only
from readings with RESIDUAL within +-64 and CORR_NL steady, and where it
can, it takes it while the lines show content without a short period.

Test
----

Scan
~~~~

Every flop is on one of twelve chains. Chain i enters on vid_data[i] and
leaves on las_data[i] while test_mode is 1. The stitch report
(``scan_chains.rpt`` among the flow's reports) gives each chain's length.
The stitcher shares the clk_core flops out over chains 2 to 11 in ten
groups of equal count, and the derivative's added flops are all in
clk_core. The stitch reports of run ``release-2.3c`` gave these lengths:

.. list-table::
   :header-rows: 1

   * - Chain
     - Shift clock
     - Flops, main product
     - Flops, fortepiano_lags16
   * - 0
     - vid_clk
     - 467
     - 467
   * - 1
     - ring_clk
     - 323
     - 323
   * - 2 to 11
     - clk_core
     - 417 or 418 each, 4,173 in all
     - 532 or 533 each, 5,325 in all

Shift procedure:

#. Set test_mode = 1 and scan_en = 1, and hold rst_n high. In test mode
   rst_n reaches every flop directly and the soft resets are off, so no
   domain resets itself during a shift.
#. Shift as many cycles as the longest chain has flops (467 in the main
   product, 533 in the derivative) at 25 MHz, each chain on its own clock
   pin. The tester drives vid_data[i] 2 to 10 ns
   after the shift clock's rising edge, and las_data[i] is valid from 10 ns
   before the next rising edge until that edge, as ``constraints/shift.sdc``
   sets.
#. Chain 0 begins with 15 falling-edge flops of video_in, so its scan-in bit
   is taken at the falling edge of vid_clk. Every other chain takes it at the
   rising edge.

Only the shift mode is timed. Capture (scan_en low in test mode) uses the
functional paths, which are timed at 120 MHz in the functional mode, but
with test_mode high the reset bypass and the scan-out multiplexers are in
their test state and no mode of the sign-off covers that combination.
``make scan-sim`` shifts random patterns through all twelve chains on the
final netlist, 4,963 flops in the main product and 6,115 in the
derivative.

Memory test
~~~~~~~~~~~

The memory test runs March C- on all ten SRAMs at once, and is started
through the register ring:

#. Send a frame with CTRL.SOFT_RST_VIDEO, CTRL.SOFT_RST_CORE and
   MBIST_START set and MIN_PEAK kept at 1 (CTRL = 0x011C). A start in the
   frame that sets both soft resets is accepted, because all control bits
   reach the core in the same cycle. A start while either soft reset is
   clear is refused and sets MBIST_REFUSED.
#. Read STATUS until MBIST_DONE is 1. MBIST_BUSY is 1 while the test runs.
#. MBIST_PASS is 1 when no SRAM failed. Otherwise MBIST_FAIL (word 6) has
   one bit per SRAM, banks 0 to 7 in bits 7:0 and profiles 0 and 1 in bits
   8 and 9.
#. Once MBIST_DONE is 1, send CTRL with MBIST_START and both soft resets
   clear (the operating value, 0x0143, or 0x0103 for a host of release
   2.0, to resume operation). The test leaves the SRAM contents
   undefined, so the datapath must stay in reset until MBIST_DONE, and the
   loop waits for a complete pair after the release.

Only a change of MBIST_START from 0 to 1 is a request. After a refusal the
host must send a frame with MBIST_START clear before it asks again.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``$(FLOW_BUILD)/handoff/``, from the final layout in ``$(FLOW_BUILD)/final/``
and the sign-off's output in ``build/signoff/LEVEL``. The level's folder is
``build/flow`` for the main product and ``build/fortepiano_lags16`` for the
derivative. It reruns nothing of the flow, and a missing input fails the
target. Both products have the same views under the same names, with the
derivative's wider outline in its LEF. The views of releases 1.0 and 1.1
are built from commit 2250b14, and their listings are in the run records
"Release 1.0" and "Release 1.1".

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``gds/fortepiano_chip.gds``
     - the final GDS with seal ring and fill, checked to be the file whose
       hash the sign-off recorded
   * - LEF
     - ``lef/fortepiano_chip.lef``
     - die outline, 56 pins with one port for each of the 68 bond pads on
       TopMetal2, obstructions over the die on Metal1 to TopMetal1 and
       inside the bond pads on TopMetal2
   * - Liberty
     - ``lib/fortepiano_chip_CORNER.lib``, ``lib/fortepiano_chip_CORNER_min.lib``
     - the functional mode at slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C, each corner written with only its own libraries
       loaded: a max view with the late timing and a min view with the
       early timing
   * - Verilog
     - ``netlist/fortepiano_chip.v``, ``netlist/fortepiano_chip.pg.v``
     - the final netlist without physical cells, and the LVS netlist with
       supply pins
   * - SPEF
     - ``spef/fortepiano_chip_CORNER.spef``
     - the sign-off's extraction, one file per corner
   * - SDC
     - ``sdc/fortepiano_chip_MODE.sdc``, ``sdc/source/``
     - each mode of the sign-off written out flat as the sign-off reads it
       (clock tree built, clocks propagated), with the 5% OCV derates of
       the committed files appended, beside those files with their
       written reasons

Points to note when using them:

* The LEF is read back in a fresh session and compared with the pinout. Its
  power pins carry several ports each (VDD 3, VSS 3, IOVDD 5, IOVSS 5).
* Each corner has two Liberty views of one cell, fortepiano_chip, as board
  timing tools take them for min and max analysis. The max view (library
  fortepiano_chip_CORNER) serves setup and the late arrival of every
  output, and the min view (library fortepiano_chip_CORNER_min) serves hold
  and the early arrival. In PrimeTime the min view is given with
  ``set_min_library``, and in OpenSTA with ``read_liberty -min`` beside
  ``read_liberty -max`` for the max view. A tool that reads only the max
  view times hold on the late arcs, which is optimistic.
* Clock-to-output arcs are measured on the final layout with the
  sign-off's parasitics and its 5% OCV: late timing in the max view and
  early timing in the min view. They count from the edge at the clock pin,
  so the board adds its own clock driver and trace in front of them. They
  hold for the edge that the constraints' board driver (sg13g2_buf_4) gives
  the clock pad, 0.53 ns rising and 0.41 ns falling at the slow corner
  (run pad-slew), and have no slew axis. Each is a table over the load, with the board load of its pin among
  the points. The clock tree delays from each clock pin to the registers
  (min_clock_tree_path and max_clock_tree_path) are measured the same way.
* ``make handoff`` holds every output of each corner's views to the
  layout's own timing at the board loads, from the clock pin with the OCV.
  The max view's arc may not be below the late timing, nor the min view's
  above the early timing, by more than 5 ps. The input checks (setup and
  hold of the video and ring inputs), minimum period and pulse width are the
  layout tool's, with the OCV, and are not compared with the layout.
* The arcs include the pad cells. The output pins carry the output pads'
  own Liberty limits (2.6 pF, 1.2 ns), which the board loads of 8 and 10 pF
  exceed. The sign-off holds those pins to the pads' delay tables instead
  (30 pF for the laser pads, 15 pF for ring_out).
* The views must not be used to bound the laser data-to-clock skew (`Laser
  window and skew`_), since they carry no common clock path. They leave out exceptions written with ``-through`` or
  ``-to``, and the one that matters at the board is the laser outputs' hold
  multicycle path, which a Liberty view cannot carry. A user timing the
  laser interface from the views must apply the ``set_multicycle_path
  -hold`` of ``constraints/func.sdc`` itself.
* The LVS netlist keeps every cell with devices (decaps, pad fillers,
  corners, supply pads) and the bond pads, and leaves out only the row fill
  cells. The sign-off's LVS compares the GDS with a netlist of its own,
  and this one has not been compared with the GDS.
* The 52 port nets, each from a bond pad to its pad cell, have no
  parasitics in the SPEF, as in the sign-off's own timing.

Rebuilding the views
--------------------

From a clean checkout, with the tools named in the README, the release run
(NAME below) builds, signs off and hands off both levels with:

.. code-block:: text

   make signoff
   make handoff
   make handoff-notes LEVEL=fortepiano RUN=NAME
   make handoff-notes LEVEL=fortepiano_lags16 RUN=NAME

``make signoff`` builds each level's layout to GDS in the level's folder,
runs its sign-off into ``build/signoff/LEVEL`` and then the project's own
checks, which write the bond list, the board timing tables and the laser
skew logs into ``build/checks`` for the main product and
``build/fortepiano_lags16/checks`` for the derivative. ``make
handoff-notes`` turns those and the sign-off's report into the tables of
``doc/tables/`` and ``doc/tables/fortepiano_lags16/``, which are then
committed with the run's record. ``make signoff`` and ``make handoff`` run
every level, so they must not be given FLOW_BUILD or SIGNOFF_OUT, which
would send both levels into one folder. To keep a run's build apart, each
level is run on its own with its folders, for example ``make signoff-level
LEVEL=fortepiano_lags16 FLOW_BUILD=build/NAME SIGNOFF_OUT=build/signoff/NAME``,
and the same settings are given to ``make handoff-level`` and ``make
handoff-notes``. ``make handoff-fail-cases`` shows that each read-back
check of the views fails on its own bad case.
