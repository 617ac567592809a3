The host's search at a first start, run release-2.3f
=====================================================

At a first start after rst_n the chip holds no anchor. The integration
notes' search of release 2.3e ("Pairing loop capture range and recovery")
stepped PHASE_OFFSET by 0x0800 and stopped at the first value whose reading
had bit 14 of word 5 set, and held a value whose third 1 read ambiguous.
On detailed still content it left the lines apart in two ways:

* a value outside the capture range was taken on a side lobe, or held
  because it read ambiguous;
* at a value inside the range, a false ambiguous third 1 was not carried
  (no trusted anchor), so the loop held part-way.

Release 2.3f changes no RTL (the RTL is that of 61ce35c). The notes' search
now compares the peaks that one content gives at several values: each
value is measured after a core reset with the loop open and the ambiguity
rule off, its score is the largest MIN_PEAK at which third 1 is still
accepted (bisection, eight steps), the value with the largest score is
taken, and the loop settles there with LOOP_GAINS = 0x01BB and the rule
off before the host writes CTRL = 0x0143 and its own gains. The procedure
is in doc/integration.rst, "Pairing loop capture range and recovery", and
the bench's host follows it (tb/fortepiano_tb.sv, host_search).

The old search against the new
------------------------------

Two tests play a first start on strokes that the bench names, each after
the workload test in one run: search_first_start from a value 8.5 points
(8 lags) or 14.2 points (16 lags) from the pairing, and search_first_inside
from a value inside the range (strokes O at 8 lags, N at 16). Both failed
with the old search (bench of bab2dfe, in the simulator, RTL of 61ce35c):

.. code-block:: text

   search_first_start   8 lags   pair 22 at the value found: lines -28.1 pixels apart
   search_first_start  16 lags   held j 0 with third 1 ambiguous for 24 pairs (accepted 000 ambiguous 111)
   search_first_inside  8 lags   held j 0 with third 1 ambiguous for 24 pairs (RESIDUAL -261)
   search_first_inside 16 lags   pair 25 at the value found: lines -10.5 pixels apart (RESIDUAL -765)

With the compare search (04941db) all four pass, and so does search_restore,
which now searches the same way after a restore that does not bring bit 14
back. In the sign-off's runs both first-start tests follow lock and
lock_band (d033bd0; 04941db had put them after workload, which made the run
that gives the sign-off's power activity 60 ms long). That chain, and
host_fast's chain with both tests appended, passed in the simulator at
both levels.

Random first starts
-------------------

The bench's random_first_start test draws stroke lines (1 to 4 pixels of
white, amber or green, 3 to 30 pixels apart) or texture lines (grey knots 3
to 8 pixels apart joined by half cosines) from +content_seed, and a first
value 5 to 9 points (8 lags) or 9 to 15 points (16 lags) from the pairing
on either side, or with +first_inside a value inside the range. The host
then searches with J = 3 at 8 lags and J = 5 at 16 lags. 200 runs at the
commit of 9342415 in the simulator, at mirror turn 0:

.. code-block:: text

   outside the range   seeds 101-130   strokes and texture   8 and 16 lags   120 runs
   inside the range    seeds 201-220   strokes and texture   8 and 16 lags    80 runs
   verdict             200 pass, 0 fail

.. code-block:: text

                                        8 lags     16 lags
   score of the value taken             40-205     39-240
     strokes                            79-205     111-240
     textures                           40-75      39-84
   best score beyond the range,
     as a share of the value taken      0.74       0.53
   searches with two equal best scores  5          7
   largest distance of the value taken  3.06       7.16 points

"Beyond the range" counts values more than 3.5 points (8 lags) or 7.5
points (16 lags) from the pairing. Ties fell between two values inside the
range, and the first in search order settled paired. The highest score, 240
at 16 lags, lies close to the end of MIN_PEAK at 255, above which two values
would tie whatever their peaks.

A first probe of the same 200 runs, before 9342415, left the lines on the
workload pattern whatever the seed and kind, so it measured one content; it
is not counted here.

Commands, from a copy of the tree with the test's +start_turn=0:

.. code-block:: text

   tools/sim_rtl DIR fortepiano_tb +test=random_first_start +content_seed=N \
       +content_kind=strokes|texture +start_turn=0 [+first_inside]
   (DESIGN_JSON=designs/fortepiano_lags16.json at 16 lags; 6 runs side by side)

The bench's build in the sign-off
---------------------------------

The sign-off builds the bench with Verilator, which inlined every test
task into the one initial block that called run_test: one coroutine of
68,388 lines in a C++ file of 37 MB at 04941db (35 MB at cb656ae). The C++
compiler had not finished that file after 35 minutes on one core, so the
CI step that runs the bench, coverage and mutants reached its limit. The
bench now runs each test in an initial block of its own, which run_test
starts through a test number (8f18774); the largest file is 5.6 MB, and
the whole build took about four minutes. Named strings inside a wait
condition broke Verilator's C++ (an unescaped quote), so the blocks wait
on an enum. The sign-off's bench item then passed 17 of 17 at both levels
(8 lags 525 s, runs 1,364 s in all; 16 lags 603 s, runs 1,551 s in all).

CI
--

CI from a clean clone of 09cbf74, with an empty HOME and only PATH,
PDK_ROOT, FLOW_HOME and PYTHON_EXE set, passed 17 steps and failed one:
the 8-lag sign-off step reached its 110-minute limit in the mutants item,
after bench (603 s) and coverage (845 s) had passed. Every mutant runs the
bench's runs one after another (about 23 minutes of one core in all for
a mutant that no run catches), and replacement mutants were still starting
in the step's 108th minute, with two to three of eight jobs busy from its
70th minute on. The runs of the
8-lag bench in that step took, in seconds of one core:

.. code-block:: text

   paired, pair_load, settle_strokes, flat_lines, search_restore            434
   lock, lock_band, search_first_start, search_first_inside                 395
   lags, track_trust, held_pairing_step, text_rows_step, text_bands_step    244
   loop, loop_gains_load, settle_text, settle_strokes_rule_off, alias_trusted 145
   mbist, loss_rule_off, loss_rule_on                                         92
   thirds, periodic, grating_hold                                             84
   host_slow, false_pair_grating, grating_reset_alias                         68
   host_fast, carried_residual, false_pair_grating_open                       66
   soft_resets, carried_after_miss, settle_text_recommended                   63
   resets                                                                     15
   mbist with a bank and a profile fault                                      12
   workload                                                                    2

The searches (search_restore and both first-start tests, each case at two
mirror turns) take about 40% of it. From acaf387 CI leaves mutants to the
full sign-off and runs lock, design, bench and coverage in that step.

What was run
------------

Both levels were built from clean clones of 04941db with ``make final
NUM_CORES=4``, side by side. The layouts are those of release-2.3e (the
RTL, constraints and flow did not change), and ``signoff run --only
slack,electrical`` gave the same figures:

.. code-block:: text

   fortepiano         setup_slack_ns=0.099798 hold_slack_ns=0.094463   slack 39 of 39, electrical 19 of 19
   fortepiano_lags16  setup_slack_ns=0.1749   hold_slack_ns=0.085694   slack 39 of 39, electrical 19 of 19

The 8-lag full ``make signoff-level`` of 09cbf74 ran on that layout (its
synthesis gave the same netlist, so the layout was not redone), from
23:15, with six jobs, beside CI. When this was written it was still in
its mutants item, and these items had ended:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 3046 s
   FAIL  rtl          7 of 8 items passed, 3059 s
         fail pending/registers: nothing fails under the pending row fortepiano:rtl:registers: remove the row
   PASS  coverage     3 of 3 items passed, 3855 s
   PASS  drc          3 of 3 items passed, 3877 s
   FAIL  gatesim      18 of 24 items passed, 7076 s
         fail final/test=lock,then=lock_band,search_first_start,search_first_inside: ... no verdict after 20 minutes
         fail final/test=paired,then=pair_load,settle_strokes,flat_lines,search_restore: ... no verdict after 20 minutes
         (the four runs after them on the final netlist were not run)
   OPEN  routing      5 of 6 items passed, 769 s   (top_layer: 52 bond-pad nets on TopMetal2)

design, size, structure, equiv, antenna, parasitics, electrical, slack,
corners, placement, grid, clocks, constrained, sdc, exceptions, lvs,
power, crossings, ir and macros passed. Commit 29d80a2 removes the rtl
row. The gatesim failure is open: the host's search costs about 13 ms of
mirror time a case, and the two runs that hold search cases, each at two
mirror turns, do not finish on the final netlist within 20 minutes. The
16-lag full sign-off was not run on this bench.

The own clock-slew check (``scripts/check_clock_slew --tree``) on those
sign-off parasitics still fails on the clock pads at the slow corner, as
in release 2.3e:

.. code-block:: text

   fortepiano         u_pad_vid_clk/p2c 0.180, u_pad_ring_clk/p2c 0.180, u_pad_clk_core/p2c 0.179 ns (fall, limit 0.165)
   fortepiano_lags16  u_pad_vid_clk/p2c 0.181, u_pad_clk_core/p2c 0.180, u_pad_ring_clk/p2c 0.180 ns

CI from a clean clone of acaf387, with mutants left to the full
sign-off, passed: 18 passed, 0 failed, the 8-lag sign-off step in 690 s
and the derivative's bench in 730 s.

Not run or unchecked
--------------------

* Mutants of the new bench had not ended when this was written; CI no
  longer runs them.

* No search on periodic content, on content that changes while the host
  searches, at other mirror frequencies than 18 kHz, or at levels other
  than 8 and 16 lags.
* The run that chains resets before search_first_inside stops reading
  status after the resets test and hangs; the sign-off's runs put the
  first-start tests after workload, and the cause was not found.
* The first-start tests were written to follow workload in one run and
  were not run alone.
* The loop filter's unit bench does not tell the RTL of 61ce35c from that
  of 523ca4a (as in release 2.3e).
