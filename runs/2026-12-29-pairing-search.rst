Pairing loop's track rules and the host's search, run release-2.3e
===================================================================

Three faults of the loop filter's anchor track showed when the host follows
the integration notes' recovery on detailed still content:

* A search after a restore ended the track with its outside pairs. The
  first accept at a value inside the range then started an untrusted track
  even where it agreed with the anchor, so a false ambiguous third 1 while
  the loop settled there was not carried and the lines stayed up to 7.8
  pixels apart for good (16 lags).
* Three failing pairs at a search value whose expected lag lay just beyond
  the window's end dropped the anchor, which then let a side lobe at the
  next value end the search with the lines 27.8 and 43.8 pixels apart
  (8 lags).
* An alias accepted with no pair without an accept before it went on with a
  trusted track and moved the anchor by a period, so non-periodic content at
  the true pairing read outside from then on.

Commit 61ce35c changes the track in rtl/loop_filter.sv and in the model. An
accept within half a point of the expected residual goes on with the
anchor's track whatever came before it, and every other accept starts a new
track. A failing third 1 whose expected residual lies within a lag of the
window's ends (below -(LAGS*128 - 256) or above LAGS*128 - 512) counts no
miss. The gap count and the confirmed flag go, since trust now implies that
the last accept agreed.

A fourth fault stays open: at a first start the chip has no anchor, and a
search value outside the range can be accepted on a side lobe of detailed
content (8 lags) or read ambiguous (16 lags), so the search ends with the
lines apart. No mend of it is in the tree.

What was run
------------

Both levels were built from clean clones of 61ce35c with ``make final
NUM_CORES=4``, side by side, and ``signoff run --only slack,electrical``
ran on each:

.. code-block:: text

   fortepiano         setup_slack_ns=0.099798 hold_slack_ns=0.094463   slack 39 of 39, electrical 19 of 19
   fortepiano_lags16  setup_slack_ns=0.1749   hold_slack_ns=0.085694   slack 39 of 39, electrical 19 of 19

The full ``make signoff-level`` of each level then ran on those layouts
with the bench of commit a2f4791. Both ended at SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL fortepiano (not signed off): 26 passed; failed: rtl, record; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL fortepiano_lags16 (not signed off): 27 passed; failed: record; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   fail excepted_endpoints: 6941, recorded as 6957 (within 0.02)      (8 lags)
   fail excepted_endpoints: 8225, recorded as 8233 (within 0.02)      (16 lags)

Commit cb656ae renews excepted_endpoints from these layouts (``--only
exceptions,record --record``, run rec23e); the full sign-off was not run
again after it. The 8-lag rtl failure below is listed in signoff/pending.
Routing is open on the
top-layer row alone, and the own clock-slew check fails on the clock pads.
Mutants passed, with survivors 6 and 26 at 8 lags and 7 and 27 at 16. At
8 lags the rtl item failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 9028 s
         fail registers: 535 of 4044 registers' next states differ from the RTL: u_core.u_correlator.hold_data[0], ...
         note: 920 registers of the RTL have no partner: u_core.u_correlator.hold[17], ...
         note: 920 registers of the final netlist have no partner: u_core.u_correlator.capture[0][0], ...

The same item rerun alone on the same layout passed (``--only rtl``, out
rtl8, 7 of 7 items in 274 s), as release-2.3d's 16-lag item did; the cause
was not found and the full run's FAIL stands. The bench passed 17 of 17
items and gatesim 24 of 24 at both levels. The own clock-slew check
on the sign-off's slow parasitics:

.. code-block:: text

   fortepiano         OVER u_pad_vid_clk/p2c 0.1803  u_pad_ring_clk/p2c 0.1798  u_pad_clk_core/p2c 0.1793 (fall, limit 0.165)
   fortepiano_lags16  OVER u_pad_vid_clk/p2c 0.1811  u_pad_clk_core/p2c 0.1797  u_pad_ring_clk/p2c 0.1796

Bench
-----

Three tests play the integration notes' host on the inputs of the faults
(stroke lists J to M of the bench). Each was run on a tree with the RTL and
model of 523ca4a and on the RTL of 61ce35c, at both levels, from mirror
turns 0 and 0.1:

.. list-table::
   :header-rows: 1

   * - Test
     - 523ca4a, 8 lags
     - 523ca4a, 16 lags
     - 61ce35c, 8 lags
     - 61ce35c, 16 lags
   * - search_first_start
     - fail
     - fail
     - fail
     - fail
   * - search_restore
     - fail
     - fail
     - pass
     - pass
   * - alias_trusted
     - fail
     - fail
     - pass
     - pass

search_first_start on 61ce35c, 8 lags:

.. code-block:: text

   search j 0, PHASE_OFFSET 5337 (-8.48 points): accepted 010 ambiguous 001 RESIDUAL -1 CORR_PHASE 3 CORR_NL 0 LOCKED 1
   search stops at j 0, PHASE_OFFSET 5337
   settling pair 20: accepted 010 ambiguous 001 RESIDUAL -6 CORR_PHASE -49 CORR_NL 0, true lag -2158 (-28.5 pixels apart)

and at 16 lags the search holds j 0 (PHASE_OFFSET 8949, -14.22 points) with
all three thirds ambiguous for the 24 pairs that the test waits. The test is
not among the sign-off's bench runs, since it fails; it runs with
``tools/sim_rtl W fortepiano_tb +test=search_first_start``.

search_restore and alias_trusted join the sign-off's runs (``+test=resets
+then=search_restore`` and ``+test=lock +then=lock_band,alias_trusted``).
Two older tests asserted the old rules and were changed with the documents
(commit a2f4791): track_trust now expects a restore that confirms the anchor
to read outside at once, and makes its short track with one moved line; the
periodic case takes its outside step on a grating of LAGS/2 + 1 points,
because third 1 of the LAGS/2 - 1 grating hops between the true peak and an
alias at AMBIGUITY 0, which now starts a new track at each hop. All 24 runs
of the two design descriptions passed in the simulator on 61ce35c with the
bench of a2f4791.

Peak against energy, not taken
------------------------------

For the first start we measured whether a floor on the peak against the
reverse line's own energy, the sum of R(k)^2 over the third, could tell a
side lobe from the true peak. A bench copy logged it for every third that
passed the peak rules, over 48 random stroke and texture runs a level, half
stepped inside the range and half 5 to 9 points (8 lags) or 9 to 15 points
(16 lags) beyond it:

.. list-table::
   :header-rows: 1

   * - Third 1, peak / energy
     - 8 lags
     - 16 lags
   * - true peak, lowest (1,981 and 548 thirds)
     - 0.379
     - 0.458
   * - side lobe with the true peak outside, highest (582 and 231 thirds)
     - 0.391
     - 0.353

The two sets overlap at 8 lags, so no floor separates them there, and a
floor would also reject true peaks of lines that differ from the line before.
The floor was not built, and the fault stays open.

Not run or unchecked
--------------------

* The loop filter's unit bench follows the new rules and passes, but it
  also passes on the loop filter of 523ca4a, so it does not tell the rules
  apart.
* The bench was not built in Verilator outside the sign-off.
* No search after a jump that the chip did not make was played.
* CI from a clean clone of e061bcb stopped its 8-lag sign-off step at the
  50-minute limit, with bench and mutants unfinished, while both full
  sign-offs ran beside it. The limit is 75 minutes from a0b24f0, and CI was
  not run again.
* The three new tests ran in the simulator, not in the sign-off's bench,
  since the full sign-off took the bench of a2f4791.
