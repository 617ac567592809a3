Pairing loop after the first release run of 2.3
===============================================

Four outcomes of the pairing loop were still wrong at the recommended CTRL
(0x0143) and LOOP_GAINS 0x01BB after run ``release-2.3`` (commit 3d8adb6).
Each has a bench test now, which failed on that RTL (commit e7eadde, the
same loop filter) and passes on commit 71fe967, whose RTL run
``release-2.3b`` signs off (commit 1d25e9b). The tests run one mirror turn each below; in the bench
they run two (turns 0 and 0.1).

Cases
-----

Step held from its first pair (16 lags, test step_held_first). Strokes E
stepped by 0xF24B (+5.58 points) read third 1 ambiguous from the first
pair at the new value. The carried residual needed an anchor measured after
the last PHASE_OFFSET change, and the change had cleared it, so nothing was
carried and CORR_PHASE never moved:

.. code-block:: text

   e7eadde: third 1 not accepted at pair 33 (accepted 001 ambiguous 110 RESIDUAL 8 CORR_PHASE 5 CORR_NL -3)
   71fe967: RESIDUAL within +-64 from pair 23, third 1 accepted by pair 33, from 2 mirror turns

The step of the report (0xF204) held for at most five pairs in this bench,
whose sample grid moves from pair to pair, and then settled. At 8 lags no
step of strokes E or F kept third 1 ambiguous at every grid phase, so the
test runs at 16 lags only.

Text-like content hunting (test settle_text_recommended). Strokes F
stepped by 0x05DC at 8 lags and strokes G by 0x0FA0 at 16 set the
nonlinearity loop ringing. At KP 1 and KI 0 that filter moved CORR_NL by
three times rn in a pair, and a unit of CORR_NL moves the middle third by
about 0.3 in Q8 two pairs later, so the loop's roots were 0.81 and a
complex pair of 0.86 with a period of about four pairs. The middle third's
peak then jumped by a point from pair to pair and took RESIDUAL with it:

.. code-block:: text

   e7eadde, 8 lags:  RESIDUAL beyond +-64 in 11 of 11 pairs from pair 20, up to 275 at pair 28
   e7eadde, 16 lags: RESIDUAL beyond +-64 in 8 of 11 pairs from pair 23, up to 279 at pair 27
   71fe967: settled with third 1 accepted, from 2 mirror turns at both levels

The report's own inputs (0x02E6 on strokes F, 0xF798 on strokes G) settled
in this bench at both turns; the test uses the two of about twenty steps
that hunted.

Grating alias after a core reset (test grating_reset_alias). The 2-point
grating (6.7557 pixels, white for 0.3364) after SOFT_RST_CORE, stepped by
0xF1FF (5.70 points), had third 1 accepted on an alias with S2 / S[l*] of
0.32 to 0.35, and CORR_PHASE walked:

.. code-block:: text

   e7eadde, 8 lags: third 1 accepted in 1 of 16 pairs, first at pair 1 (accepted 010 ... RESIDUAL 521);
                    CORR_PHASE moved from 0 in 15 of 16 pairs
   71fe967: third 1 never accepted, CORR_PHASE held, 16 pairs, both levels

At 16 lags the case passed on e7eadde too, since the ratio of a 2-point
grating there stays above 0.55.

One false pair carried on a grating (tests false_pair_grating and
false_pair_grating_open). A reverse line of strokes A moved 10 pixels
accepted third 1 about 3 points off. The anchor moved there, and every pair
of the grey 3-point (16 lags: 7-point) grating after it read third 1
ambiguous and carried that residual on:

.. code-block:: text

   e7eadde: CORR_PHASE moved from -793 in 16 of 16 grating pairs, first in grating pair 2 (... CORR_PHASE -1198)
   e7eadde, loop open during the false pair: CORR_PHASE moved from -17 in 16 of 16 grating pairs (walks to -1462)
   71fe967: CORR_PHASE holds on the grating after the false pair's own update, both tests, both levels

Mends
-----

* A PHASE_OFFSET change no longer clears the anchor's measured flag; the
  anchor's phase includes PHASE_OFFSET, so its expected residual follows
  the step. offset_stepped is gone from position_gen and the core.
* An accept confirms the anchor only when it lies within 128 (half a point)
  of the residual that the anchor before it expected, and only a trusted
  and confirmed anchor carries. A carried pair keeps the track of accepts
  going. A carry that has started goes on while third 1 stays ambiguous,
  below 64 too, so RESIDUAL ends near 0.
* A third whose peak's curvature exceeds 128/37 of the peak
  (``128 * b < 37 * (2b - a - c)``, the neighbours summing to less than
  -1.46 b) is ambiguous at AMBIGUITY 1 to 7. The loop filter's divider finds
  ``floor(128 * b / (2b - a - c))`` in a third run of seven steps, so DIVIDE
  takes 26 cycles (18 before) and the status loads 43 + LAGS edges after the
  reverse window. Over the ratio logs of release 2.3 third 1 of ordinary
  content at the pairing kept a + c at or above -1.16 b and third 1 of
  every 2-point grating at or below -1.90 b.
* The nonlinearity filter's terms are a quarter of the shifted residual.
  Its loop's roots at KP 1 and KI 0 are now 0.93 and a pair of 0.40.

Area
----

The first form of the alternation test compared both neighbours with
19/32 of the peak in shift-add logic. A release run started from it (commit
3bac9c1, run ``rel23b-a``) stopped at the 8-lag floorplan:

.. code-block:: text

   standard-cell area (um2)        600177.5
   Error: floorplan.tcl, 5 floorplan: the netlist needs a 114 um pad pitch at 52% utilization, the frozen outline has 110 um

The 8-lag netlist of release 2.3 stood 423 um2 short of needing the next
pitch. Per unit (the loop filter alone in the open synthesizer, typical
library), the shift-add test cost about 6,700 um2, the confirmation about
1,100 um2 and the rest little. The test on the curvature, on the divider,
costs a load path into the remainder. To pay for it and the confirmation,
the PI filters' sum is formed in the step that writes it instead of in a
register of 33 flops, the quarter is taken at the adder, and |c - a| comes
from one subtractor:

==========================================  ===========  ===========  ===========
Loop filter alone, open synthesizer (um2)   release 2.3  3bac9c1      71fe967
==========================================  ===========  ===========  ===========
Cell area                                   67,601       75,981       67,685
==========================================  ===========  ===========  ===========

The project's synthesis then gave 589,508 um2 of cells and 4,963 registers
at 8 lags (release 2.3: 591,989 and 4,995), a start of 52.9% and the
derived pitch of 112 um, within one step of the frozen 110 um.

Checks
------

* The bench's twelve runs at each LAGS pass on 71fe967 in the simulator,
  one run each from seed 1 (the sign-off runs them from four starts).
* The loop filter's unit bench checks the new rules against its own
  reference at 8, 16 and 24 lags, CORR_NL against quarter terms at random
  gains, RESIDUAL held on every pair that takes none, and a scripted part
  with an untrusted carry, a carry near 0 and an unconfirmed anchor. Seven
  edits of the RTL, each dropping one rule (the confirmation, the carry
  run, the track kept by a carried pair, the trust needed to carry, the
  quarter, the alternation test, S2 starting from LOWEST), each fail it.
* ``make gate-check-cases`` ran on 71fe967. Its case ambiguous_still_accepted
  had matched no line since the outside rule changed the acceptance line,
  and now matches the current one.
* The bench window in which a status read may still hold the value before
  a change grew from 64 to 64 + LAGS cycles, since the status now loads
  43 + LAGS edges after the model's change and a snapshot comes 16 cycles
  after its ring_load. At 16 lags one read of RESIDUAL fell between the two
  before the window grew.

Random content
--------------

The bench's random_strokes test (``+test=random_strokes``, not in the
sign-off's runs) draws a line of 40 to 53 strokes of 1 to 4 pixels in the
three colours of the stroke lists, or a smooth grey texture with features
3 to 8 pixels apart, and a PHASE_OFFSET step uniformly inside the capture
range, from ``+content_seed``, and checks it as settle_strokes does. Each
run took one mirror turn (turn 0) and about 20 s:

==============================  ======================  ======================
Set                             3bac9c1 (first mends)   71fe967 (this RTL)
==============================  ======================  ======================
8 lags, strokes, CTRL 0x0143    100 of 100 pass         100 of 100 pass
8 lags, texture, CTRL 0x0143    30 of 30                30 of 30
8 lags, strokes, CTRL 0x0103    40 of 40                16 of 16 (stopped)
16 lags, strokes, CTRL 0x0143   50 of 50                not run
16 lags, texture, CTRL 0x0143   20 of 20                not run
==============================  ======================  ======================

The worst RESIDUAL from the settling pair on was 46 at 8 lags and 48 at
16, and the ten worst cases passed again at turn 0.1. The two RTLs differ
only in the form of the alternation test and in where the quarter of the
nonlinearity term is taken. The runs on 71fe967 were stopped to free the
machine for the release run. Every run starts at turn 0, so the sweep
varies content and step but not the sample grid's phase.

One run shows a limit of the hold at the pairing: strokes seed 44 at 8
lags (-1.85 points) read third 1 ambiguous in pairs 7 to 11 with the
expected residual already within +-64, so nothing was carried and RESIDUAL
kept the last measured -100 until pair 12 measured -70. A hold that began
after the settling pair on content that stays ambiguous would show a
RESIDUAL above 64 while the lines pair within a quarter point. No run did
so; it is listed among the README's weaknesses.
