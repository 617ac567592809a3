Pairing loop after run release-2.3b
===================================

On the RTL of run ``release-2.3b`` (commit 1d25e9b, loop filter of 71fe967)
a PHASE_OFFSET step inside the capture range could be held for good on
static content whose third 1 is held at the pairing at some sample-grid
phases. Commits 67e81cb and 5adb8e3 mend it, and run ``release-2.3c``
signs off their RTL (runs/2026-12-27-release-2.3c.rst).

Cause
-----

The carried residual needs a trusted anchor, and trust needs seven accepts
on one track. A pair held at the pairing (third 1 ambiguous, ``|expected|
<= 64``, no carry running) was neither accepted nor carried, so it ended
the track, and the next accept started a new one without trust. Strokes
that read S2 / S[l*] of about 0.38 at two of the three grid phases that a
settled loop visits are held about one pair in three, so the anchor was
never trusted. After a step on which third 1 then read ambiguous in every
pair, nothing was carried and CORR_PHASE stayed where it was: at 16 lags
the lines stayed 11.5 pixels apart after a step of -3.49 points, with
RESIDUAL at 24.

A second limit of the same hold showed in the random sweep of 2.3b (seed
44 at 8 lags): a hold at the pairing right after an accept of -100 kept
RESIDUAL at -100 for five pairs while the expected residual was already
inside +-64. A hold of that kind lasting past the settling pair reads
RESIDUAL above 64 while the lines pair within a quarter point, and the
part of the step that the expected residual still holds is not taken up.

Mends
-----

* A pair whose ambiguous third 1 peaks within 128 of the expected residual
  keeps the track, as a carried pair does. It does not count as an accept.
  A pair that fails the peak rules or lies outside still ends the track
  (commit 67e81cb).
* With a trusted, confirmed anchor, an ambiguous third 1 also carries the
  expected residual while RESIDUAL reads beyond +-64, so a hold at the
  pairing holds only on a settled loop (commit 5adb8e3).

Both rules sit in the loop filter's anchor logic and cost 1,324 um2 of
cells at 8 lags (590,832 against 589,508 um2 in release-2.3b's floorplan),
which still fits the frozen outline at a start of 52.9%.

Tests
-----

The chip bench's held_pairing_step test plays the two reported inputs:
strokes H at 16 lags stepped to PHASE_OFFSET 2196, and strokes I at 8
lags stepped to -573, -1762, 182 and 1000, 41 pairs apart, at CTRL 0x0143
and LOOP_GAINS 0x01BB. It checks RESIDUAL as the ring reads it from the
settling pair on (20 and 23), that CORR_PHASE takes up each step within
half a point, and that a settled pair was held at the pairing before each
step. It runs after track_trust in the lags run of both levels.

.. code-block:: text

   5b14a7e, 8 lags, turn 0:  at PHASE_OFFSET -573 RESIDUAL was beyond +-64 in 24 of 24 pairs from pair 20,
                             up to 225 at pair 20, with third 1 ambiguous in 24 of them
                             (167, 203 and 171 after the later steps; CORR_PHASE -1415 against -1944 at the third)
   5b14a7e, 16 lags, turn 0: RESIDUAL beyond +-64 in 8 of 8 pairs from pair 23, up to 177
   5b14a7e, 16 lags, turn 0.1: 3 of 8 pairs, up to 164 at pair 25
   4fc7cf8, 8 lags:  at PHASE_OFFSET 1000 RESIDUAL stayed within +-64 over 8 pairs from pair 20, up to 40 at pair 20
   4fc7cf8, 16 lags: at PHASE_OFFSET 2196 RESIDUAL stayed within +-64 over 8 pairs from pair 23, up to 41 at pair 27

These runs of the old RTL use its own reference model; with the new model
the bench's status compare stops them first. At 8 lags turn 0.1 of the old
RTL settles every step, so only turn 0 fails there. CORR_PHASE moved by
-30 to +46 units from the step at both levels on the new RTL, against a
bound of 314 (half a point at 18 kHz).

The loop filter's unit bench has a script segment in which the applied
phase stands still (steps 28 to 35): a hold at step 29 keeps the track, so
the accepts trust the anchor by step 35, and step 36 brings the 8-lag
lane's expected residual near 0 after an accept at -256. It passes 2,400
of 2,400 checks on this RTL. On the RTL of 5b14a7e it fails 625 checks,
first at pair 436 (``RESIDUAL -1024, expected the carried -1037`` at 16
lags), and on that of 67e81cb, which has the first mend alone, it fails
two (pairs 556 and 716: ``RESIDUAL -256, expected the carried -45``).

Seed 44 of the random sweep at 8 lags, before and after:

.. code-block:: text

   67e81cb: pair 7 to 11: accepted 101 ambiguous 010 RESIDUAL -100 CORR_PHASE -933
   5adb8e3: pair 7: accepted 101 ambiguous 010 RESIDUAL -64 CORR_PHASE -933
            pair 8: accepted 101 ambiguous 010 RESIDUAL -64 CORR_PHASE -947
            pair 9: accepted 101 ambiguous 010 RESIDUAL -58 CORR_PHASE -979
            pair 10: accepted 111 ambiguous 000 RESIDUAL -51

Random content
--------------

The bench's random_strokes test (outside the sign-off's runs) drew seeded
stroke and texture lines and a step inside the range, at mirror turn 0, on
the RTL of 5adb8e3 (bench of 4fc7cf8):

==============================  ==========  =============================
Set                             Runs        Worst RESIDUAL from the
                                            settling pair (seed)
==============================  ==========  =============================
8 lags, strokes, CTRL 0x0143    60 of 60    46 (14)
8 lags, texture, CTRL 0x0143    20 of 20    31 (11)
16 lags, strokes, CTRL 0x0143   30 of 30    48 (14)
16 lags, texture, CTRL 0x0143   10 of 10    24 (1)
==============================  ==========  =============================

Every run passed. The sweep varies content and step, not the sample grid's
phase, and it did not run at CTRL 0x0103.

Not mended
----------

A pair whose third 1 fails the peak rules still ends the track, because
the track_trust test's white line relies on it to tell a new track. Static
content whose third 1 falls below MIN_PEAK at some grid phases would
therefore keep its anchor untrusted in the same way. No bench content does
so, and the README lists it.
