Pairing loop after run release-2.3c
===================================

On the RTL of run ``release-2.3c`` (commit 722ad8a) a PHASE_OFFSET step
inside the capture range was held for good on still text rows with black
lines between them, at both levels. Commits f63b915 and bc746ba mend it,
and run ``release-2.3d`` signs off their RTL
(runs/2026-12-28-release-2.3d.rst).

Cause
-----

The carried residual needs a trusted anchor, and trust needs seven accepts
on one track. Every measured pair without an accept that was neither
carried nor held at the pairing ended the track. A pair that takes one
black line has sums of 0 in every third, so it fails the peak rules, and
rows with two black lines in twelve give two such pairs in every six. The
track never reached seven, and after a step on which third 1 read
ambiguous nothing was carried: at 8 lags RESIDUAL stayed at 227 after a
step of +0.91 points, and at 16 lags the loop held at -179.

The same cause showed in two cases found by reasoning, which no bench
content had played: a third 1 with detail below MIN_PEAK at some grid
phases, and a pair read outside near an end of the range through pending
CORR_NL updates.

Mends
-----

* A measured pair without an accept that neither carries nor holds at the
  pairing now leaves a gap in the track. The first accept after a gap goes
  on with the track when it lies within 128 of the expected residual (it
  confirms the anchor), and starts a new one otherwise, so a side lobe
  accepted after a loss still starts an untrusted track. Three gap pairs
  running end the track, so a run of three outside pairs still does, as
  the track_trust test expects (commit f63b915).
* With the gap rule alone, a black band of three pairs or more still
  ended the track and dropped the anchor (three misses). The correlator
  now keeps two flags per pair, set by a point other than 0 in the middle
  third of the forward and of the reverse sweep. A pair without an accept
  that lacks either leaves the track, its gaps and the anchor's misses as
  they stand (commit bc746ba). Sparse strokes pushed beyond the window
  still have detail in both sweeps, so their pairs count as misses and the
  drop after a jump that the chip did not make is kept.

The floorplan counts 592,033 um2 of cells at 8 lags against 590,832 in
release-2.3c (f63b915 alone gave 590,834), and the start is 53.0% on the
frozen outline. The derived pad pitch is 112 um at 8 lags, the most that
the frozen 110 um allows, with about 530 um2 of cells to spare.

Tests
-----

Two tests of the chip bench play the rows at CTRL 0x0143 and LOOP_GAINS
0x01BB, strokes I at 8 lags and H at 16, 24 settled pairs, then a step to
PHASE_OFFSET -573 (8 lags) or 2196 (16 lags). text_rows_step has lines 0
and 1 of every 12 black, text_bands_step lines 1 to 6 of every 18 (bands
of three black pairs with six detail pairs between). Both check that the
black pairs read 000 before the step, RESIDUAL as the ring reads it within
+-64 from pair 30 (8 lags) or 35 (16 lags) for twelve pairs, an accepted
third 1 in that window, and CORR_PHASE taking up the step within half a
point. They run after held_pairing_step in the lags run of both levels.

.. code-block:: text

   b172321, text_rows_step, 8 lags, turn 0:   RESIDUAL beyond +-64 in 13 of 13 pairs from pair 30, up to 227,
                                              third 1 accepted in 0 of them
   b172321, text_rows_step, 16 lags, turn 0:  13 of 13 pairs from pair 35, up to 179
   b172321, text_rows_step, 16 lags, turn 0.1: 13 of 13 pairs, up to 175
   f63b915, text_bands_step, 8 lags, turn 0:  13 of 13 pairs from pair 30, up to 226, third 1 accepted in 0
   f63b915, text_bands_step, 16 lags, turn 0.1: 13 of 13 pairs from pair 35, up to 186
   bc746ba, text_rows_step:  worst RESIDUAL from the settling pair 21 and 31 (8 lags), 43 and 48 (16 lags)
   bc746ba, text_bands_step: 31 and 21 (8 lags), 39 and 35 (16 lags)

At 8 lags turn 0.1 of the old RTL settles text_rows_step, so only turn 0
fails there. The CORR_PHASE check alone catches neither fault (off by 237
to 267 against a bound of 314); RESIDUAL and the accepted third 1 do.

The loop filter's unit bench puts a featureless third 1 with detail at
steps 31 and 33 of its still segment and a blank one at 32, so the 8-lag
carry at step 39 needs both rules, and random pairs get blank middle
thirds or the flag alone. It passes 2,400 of 2,400 checks on bc746ba, and
fails 704 on the RTL of f63b915 (given an unused middle-detail port). Its
version of f63b915, without the blank thirds, failed 355 checks on the
RTL of b172321. Its count of
outside pairs depends on the random stream (0 to 586 for the script
lengths tried), and the script length was chosen where every count passes
its floor.

Chip bench, twelve runs at each level, on bc746ba before the two tests were
added: all passed, the lags run in 69 s at 8 lags and 63 s at 16.

Random content
--------------

The bench's random_strokes test on the RTL of bc746ba, at mirror turns 0
and 0.1 for each seed, CTRL 0x0143:

==============================  ==============  =============================
Set                             Runs            Worst RESIDUAL from the
                                                settling pair (seed, turn)
==============================  ==============  =============================
8 lags, strokes, seeds 1-30     60 of 60        46 (14, 0.1)
8 lags, texture, seeds 1-30     60 of 60        31 (11, 0)
16 lags, strokes, seeds 1-20    40 of 40        48 (14, 0)
16 lags, texture, seeds 1-19    38 of 38        32 (11, 0.1)
==============================  ==============  =============================

Every run passed. The sweep was stopped before 16-lag texture seed 20. Its
content has no black rows.

Not mended
----------

* The middle-detail flags look at points k = 110 to 219, while the sums of
  third 1 reach LAGS/2 points beyond, so a line with detail only just
  beside the middle third can be flagged as without detail.
* After one or two gap pairs, a side lobe within half a point of the
  expected residual goes on with a trusted track.
* The tests use one row layout each, one step per level and two mirror
  turns, with the bench's stroke lists I and H.
