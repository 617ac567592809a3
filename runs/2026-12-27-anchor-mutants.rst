Mutants of the loop filter's anchor, release 2.3
================================================

The sign-off's mutant check on release 2.3's RTL left three survivors in
the anchor of the expected residual, the same three at 8 and at 16 lags
(run ``rel23-a``, the first release run of 2.3, ``make signoff`` from a
clean clone of commit 5878e86):

.. code-block:: text

   survivor 24 (all): rtl/loop_filter.sv:549: 'state == IDLE && pair_start' stuck at 1 as the
     condition of 'if (offset_stepped) begin', in the logic of u_core.u_loop_filter.anchor_measured
   survivor 91 (control): rtl/loop_filter.sv:564: bit 2 of 'accept_run + 3'd1' inverted, in the
     logic of u_core.u_loop_filter.accept_run
   survivor 99 (control): rtl/loop_filter.sv:571: u_core.u_loop_filter.anchor_measured stuck at 0
     in 'end else if (miss_count == MISS_LIMIT - 2'd1) begin'

Mutant 24 never sets anchor_measured, so no ambiguous third 1 carries the
expected residual. Mutant 91 counts the track 0, 5, 2, 7 and trusts the
anchor from the fourth accept. Mutant 99 clears anchor_measured on the first
and second failing pair as well as the third. No bench run reached these
states: settle_strokes keeps third 1 accepted through its step, and the
loss tests step after a track of 24 accepts.

Fix
---

Three bench tests play the rules of the expected residual, each after a
short run so that the run count stays at twelve:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Test (run)
     - Case
     - Catches
   * - carried_residual (host_fast)
     - Strokes A at CTRL 0x0143 stepped inside the range, then the
       grating of grating_hold. An ambiguous third 1 must move RESIDUAL.
     - 24 and 99 at 8 lags, by the status compare at pair 4
   * - carried_after_miss (soft_resets)
     - As above with one white line between, so one or two pairs fail the
       peak rules before the grating.
     - 24 and 99
   * - track_trust (lags)
     - Strokes D at CTRL 0x0103, one white line to end the track, then the
       step of the loss tests after seven accepts (outside, 000) and after
       four to six (the peak rules decide, side lobes accepted).
     - 91 at 8 lags, 000 read where the model accepts 111

The white line gives points of 0, so every pair that it reaches has all its
lag sums at 0 and fails the peak rules, and no pair mixes the contents on
either side. At 16 lags pair 3 of carried_residual already reads the
grating ambiguous with no failing pair before it, which is mutant 24's case
alone.

Run times
---------

Verilator wall time of each changed run, from the sign-off's bench check on
this branch before and after the tests (the other nine runs are unchanged):

.. list-table::
   :header-rows: 1

   * - Run
     - LAGS 8, before
     - LAGS 8, after
     - LAGS 16, before
     - LAGS 16, after
   * - host_fast
     - 1.3 s
     - 6.9 s
     - 2.0 s
     - 8.2 s
   * - soft_resets
     - 2.9 s
     - 8.8 s
     - 3.6 s
     - 9.5 s
   * - lags
     - 3.0 s
     - 10.2 s
     - 4.4 s
     - 12.6 s
   * - all twelve runs
     - 103 s
     - 120 s
     - 110 s
     - 134 s

Result
------

With the tests, the mutant check at 8 lags catches 24 and 99 in
host_fast's run and 91 in lags' run:

.. code-block:: text

   24,all,caught,"test=host_fast,then=carried_residual"
   91,control,caught,"test=lags,then=track_trust"
   99,control,caught,"test=host_fast,then=carried_residual"
   survivor 93 (control): rtl/scan_law.sv:183: u_core.u_position_gen.coming_slot stuck at 1 as the
     condition of 'negative_4 <= negative_3;', in the logic of u_core.u_position_gen.u_scan_law.negative_4

Mutant 93 is the coming_slot survivor that earlier draws numbered 92. Its
edit is unchanged, and tests/cases/mutants still finds it in
rtl/scan_law.sv. Each test was also run alone on the mutant check's bench
at both LAGS with each mutant selected. carried_residual and
carried_after_miss fail with 24 and with 99, and track_trust fails with 91.
In every case the status compare with the model stops the run at its fifth
error (RESIDUAL, or the accepted thirds read 000 where the model has 111
at 8 lags and 110 at 16), before the test's own verdict.
