Design review
=============

The plan was reviewed against the requirements before design work began,
and again later from the requirements alone. The derivative at 16 lags and
the ambiguity rule of release 2.1 had reviews of their own, as had the
margins and views of release 2.2. Each row below is a fault that could be shown with a
concrete case, the fix that went into :doc:`spec`, and the bench run or
layout check that covers it. Bench runs are named by their ``+test=``
argument (``tb/fortepiano_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A host 0.1% faster than the sweeps gains a line every 28 ms. With a
       read in every cycle the write has no slot, so the FIFO overflows or
       the line tears. A slower host lets the reader enter a half-written
       slot.
     - serious
     - Slot states free, writing, complete and displayed. A line with no
       free slot is dropped, a sweep with no complete slot repeats the last
       line, and both are counted.
     - ``host_fast``, ``host_slow`` (vid_clk stopped for several lines)
   * - 2
     - One set of lag accumulators was cleared at each third's end, so only
       the last third reached the loop.
     - serious
     - The sums of each third are copied into a holding bank that the loop
       filter reads during the next third.
     - ``thirds``
   * - 3
     - mir_zc was read both as a direction signal and as the sweep centre,
       833 samples apart.
     - serious
     - mir_zc is the position comparator. Direction, sweep starts and the
       window come from the phase accumulator only.
     - ``lock`` (90 degree initial error)
   * - 4
     - The reverse sample grid sits a fraction of a sample off the mirror
       image of the forward grid, so a paired image gave a residual and the
       loop moved the lines apart.
     - serious
     - position_gen reports grid_lag for each pair and the loop subtracts
       it.
     - ``paired`` (several mirror frequencies)
   * - 5
     - Taps at pixels 0 and 846 to 847 read words that were never written.
     - minor
     - Taps are clamped to pixels 0 to 847 by taking the edge pixel.
     - ``workload`` (line ends against the model)
   * - 6
     - mbist could start while a line was shown, breaking the macro's rule
       around A_BIST_EN and sending March data to the laser.
     - serious
     - mbist starts only while both soft resets hold the datapath,
       otherwise it is refused and reported. Enables are held low around
       A_BIST_EN changes. The loop waits for a complete pair afterwards.
     - ``mbist`` (mid-sweep request, planted fault)
   * - 7
     - Reset synchronizers and soft-reset bits on the chains reset a domain
       in the middle of a shift.
     - serious
     - In test mode rst_n goes straight to every domain and the soft resets
       are gated off.
     - scan shift simulation through every chain
   * - 8
     - Products up to 2^30 wrapped the 32-bit accumulator after three
       full-scale edges, and the peak pick chose a wrong lag.
     - serious
     - The truncated Baugh-Wooley product drops the six lowest columns, so
       110 full-scale terms stay below 2^31.
     - ``thirds`` (full-scale edges in every third)
   * - 9
     - A reset just after las_clk rose left a runt pulse and moved
       las_valid inside the driver's hold window.
     - minor
     - The laser group resets synchronously, so las_clk falls one full
       period after it rose and then stays low.
     - ``resets`` (reset in each las_clk phase, pulse-width assertion)
   * - 10
     - A core-only soft reset left the FIFO filling, and the line store took
       mid-line pixels as a line start.
     - minor
     - Either reset clears both FIFO sides, and each word carries a line-start
       flag.
     - ``resets`` (core soft reset in mid-line)
   * - 11
     - With the spare cycle used the pad flop loaded 12 cycles after the
       strobe, and the pin was reached after 12.55 cycles.
     - serious
     - The sample phase follows the las_clk toggle flop, so the pad flop
       loads 11 cycles after the strobe.
     - ``workload`` (FIGURE latency_cycles, sample phase assertion)
   * - 12
     - The input pad's slow falling arc delays vid_clk's falling edge, so
       video hold at the falling-edge flops fails at the slow corner.
     - minor
     - Hold is budgeted at both corners and the data inputs get hold delay.
     - sign-off hold at both corners, board timing report
   * - 13
     - 52% counted over the core less the macros is not the tools' figure
       and left the channel near 75% after repair.
     - minor
     - Utilization is cells plus macros over the core.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Black lines give equal lag sums. A first-maximum search returns the
       end lag, the interpolation divides 0 by 0, and the PI filters
       integrate a false residual on every pair.
     - serious
     - A third is accepted only with an interior peak, strictly above its
       neighbour and at least MIN_PEAK * 2^20. Otherwise the filters hold.
     - ``black``
   * - 15
     - A video-only reset cleared the write pointer to 0 while the read
       pointer stayed at 5, so the reader replayed 27 stale words and a
       stale line-start flag.
     - serious
     - One shared FIFO reset clears both pointers and both synchronizers at
       assertion.
     - ``resets`` (video soft reset in mid-line)
   * - 16
     - When the mirror stops, the accumulator keeps running and the laser
       draws the whole image onto a still beam.
     - serious
     - Loss of mir_lock or two missing mir_zc edges clear the lock flag,
       which blanks the output within 13 cycles and freezes the loop.
     - ``lock`` (mir_lock loss, stopped mir_zc)
   * - 17
     - "{R, G[7:4]} on the rising edge" reads as a launch edge or a capture
       edge, and the two readings swap the halves of adjacent pixels.
     - serious
     - The spec states launch and capture edges for each half and for DE,
       HSYNC and VSYNC.
     - ``workload`` (host drives per the spec's table)
   * - 18
     - A video-only reset in mid-line left the slot in the writing state;
       three such resets left one slot for everything.
     - serious
     - A line start while a slot is writing restarts that slot at pixel 0
       and counts the lost line in DISCARDS.
     - ``resets`` (video soft reset in mid-line, repeated)

Closure
-------

These rows came from the bench and the mutant runs after RTL freeze. Each
case was first run on the frozen RTL of commit 7d89214, as checked out at
commit d590a23, and then on the design with its fix. A log line is quoted where the frozen design failed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A comparator that bounces for up to 2 us after each crossing gave an
       edge event at every rise. From start-up the lock never rose:
       ``no lock within 24 mirror periods`` and ``bounce from start-up: no
       valid sample at the pins 1305.6 us after the core reset ended``. On
       a locked mirror the first bounced falling crossing took the lock:
       ``a run of 707 valid samples ended at the pins, not a window of
       1320`` and ``las_valid has been low for 5000 cycles``.
     - serious
     - A rise counts as an edge event only after 1,024 consecutive low
       cycles of the synchronized sense, and the lock must rise within 23
       mirror periods of the core reset's end. With the fix the first valid
       sample came 1,058.6 us (19.1 periods) after the reset, and every
       window after it was whole.
     - ``lock`` (bounce at every crossing from start-up, 90 degree error),
       ``paired`` (bounce on a locked mirror, six whole windows)
   * - 20
     - The specification gave no capture range for the pairing loop. After
       a PHASE_OFFSET step of 0x0A00 no third was accepted again, and
       neither the loop's behaviour nor what the host could see was
       stated.
     - minor
     - The specification derives the range (-3.25 to +2.25 points) with
       four example steps and a settling bound, and the integration notes
       give the host's view and its recovery. The frozen design already
       behaved as stated for writes that take effect at a pair start.
     - ``loop``: +0x0A00 and -0x0800 read accepted 000 with LOCKED 1 and
       CORR_PHASE and RESIDUAL held for eight pairs, and +0x0700 settled
       to RESIDUAL -1 by pair 24 at LOOP_GAINS 0x01BB
   * - 21
     - A write that takes effect at a reverse sweep start gives a pair that
       sees half the step. For +0x0A00 that pair is accepted, its
       correction applies two pairs later, and the loop recovers by
       itself: ``step 2560 from a reverse sweep, pair 4: accepted 111
       RESIDUAL -792``. The specification's example says accepted 000 and
       CORR_PHASE holds, whenever the write lands.
     - minor
     - The specification's capture-range section states that PHASE_OFFSET
       is copied at every sweep start, so a control load in a forward sweep
       gives one pair at half the step. It derives the lag after that pair's
       correction (-3.24 points for +0x0A00 at LOOP_GAINS 0x01BB, -3.55 at
       the reset gains) and lists both among its examples. The integration
       notes tell the host to issue ring_load in a reverse sweep and what it
       reads otherwise. The outcome is benign, since the host sees third 1
       accepted again.
     - ``loop`` checks the first whole pair (000) and prints the pairs
       after it
   * - 22
     - The specification's high-side example, -0x0700 (+2.85 points), lies
       0.1 point beyond the band where acceptance depends on grid_lag. That
       margin is less than the content's scatter of up to 48 (0.19 point)
       in RESIDUAL. With the bench's random content of seed 4, RESIDUAL
       moved from 000f to 0280 after the step, so third 1 of a pair was
       accepted: ``step -1792, outside the capture range, pair 4: accepted
       000 LOCKED 1 CORR_PHASE fb87 RESIDUAL 0280``.
     - minor
     - The specification's example is -0x0800 (+3.26 points), half a point
       beyond the band, with the scatter given as the reason. The bench
       takes the same step, which no third accepted with seeds 1 to 8.
     - ``loop`` (-0x0800)
   * - 23
     - The bench kept every line completion clear of the sweep starts, so a
       line completing on the edge of a sweep start was never seen, and
       :doc:`interface` gives no outcome for that meeting.
     - minor
     - The bench steps the completion of single lines across a sweep start
       until the two outcomes lie less than a cycle apart, follows both
       outcomes until the pins show which one the chip took, and requires
       the outcome to change only once. :doc:`interface` states the
       outcome. The store hands over on the edge that ends the sweep's
       first cycle, so a line whose pixel 847 is written on that edge or
       later is shown only from the next sweep, and no line is dropped. It
       also places that write from the video pins.
     - ``host_slow``: a line whose nominal arrival came up to 26.49 cycles
       after the sweep start was shown at it, one from 27.06 cycles on only
       from the next
   * - 24
     - The first access after a soft reset was checked only roughly, and no
       soft reset was tested at the shortest length that the ring can give.
     - minor
     - :doc:`interface` gives the release of each soft reset and of both
       together, counted from the ring_clk edge that loads the clearing
       frame: the control registers load on the third clk_core edge after
       it (two synchronizer flops, then the flip), and each domain's reset
       synchronizer releases after two edges of its own clock, so las_clk
       first rises on the sixth clk_core edge and video_in first captures
       the pixel launched on the second vid_clk rising edge. The bench
       checks the first rise of las_clk on that edge, launches a line start
       on that vid_clk edge (kept) and one period earlier (lost), and
       raises mir_zc for the first core edge. Each soft reset alone and
       both together are set by one frame and cleared by the next, 16.2 us
       against the specification's 2 us.
     - ``soft_resets``, with rst_n at 400 ns in ``resets`` and rst_n during a
       memory test with both soft resets set in ``mbist``
   * - 25
     - Mutant: the status-hold clock gate clocked by the inverted clk_core
       survived the mutant draw at commit 7d89214. The hold register then
       captures on the falling edge half a cycle before the control
       registers load, and since every status field is a clk_core register
       it reads the same values, unless a status source changes
       asynchronously in that half cycle.
     - minor
     - A test. Leaving test mode with both soft resets set resets the core
       at once, and ``resets`` does so a quarter cycle before the third
       clk_core edge after a ring_load, where the status is captured. The
       next frame must read the reset state. A simulation of the design with
       the inverted clock read ``LOCKED 1 REPEATS 1 accepted 111 CORR_PHASE
       ffdf RESIDUAL 0021`` there.
     - ``resets``, which catches the mutant in the default draw at commit
       f16f661 (28 of 30 caught, 20 of 20 in control logic)
   * - 26
     - Mutant: the loop filter's grid_seen flag inverted survives. The flag
       is set by the same grid_valid pulse that loads lock_at_last, and
       both clear at pair_start, so the filter's measured condition never
       depends on it. Inverted, it toggles in every cycle after the pulse,
       and the filter decides exactly 30 cycles after grid_valid (a probe
       outside the bench saw 30 in every pair of all twelve runs), an even
       count at which the toggled flag reads 1. Both delays come from fixed
       pipelines behind the reverse window's last sample slot.
     - none
     - None. No input sequence reaches a state where the mutant differs, so
       no test can catch it. The flag is redundant with lock_at_last.
     - listed as a survivor of the mutant run
   * - 27
     - Mutant: the good-event count wraps at the fourth event instead of
       holding there (the condition ``edge_event && good_events == 2'd3``
       stuck at 0 for the count). It survives since the edge-event
       qualifier was added, because the equivalence proof no longer
       finishes. The count only decides the rise of the lock flag, and
       every fall of the flag clears it, so while the flag is set its value
       reaches no output.
     - none
     - None, as for row 26.
     - listed as a survivor of the mutant run

Release 1.1
-----------

These rows concern the change of release 1.1, which loads the copies of
GAIN and PHASE_OFFSET at pair starts, and the ECO that makes it on release
1.0's routed database. Their bench runs are those of the testbench as
patched in ``eco/``.
Release 1.1 has no pair that sees half a PHASE_OFFSET step, so the case of
row 21 no longer arises and the specification no longer derives it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan took the copies' load enable to be one net to reconnect. In
       release 1.0's final netlist it is a buffer tree of both polarities,
       and one of its buffers (net7420) also drives the D input of the
       sweep_start register. Moving that net to the pair-start condition
       halves sweep_start, so the line store hands over one line per mirror
       period and DROPS counts every second line. Moving only the true
       polarity leaves the complement on the sweep start, and at a reverse
       sweep start some copy bits load 0 (gain_copy[12], offset_copy[5],
       offset_copy[10] and offset_copy[15:12]).
     - serious
     - The ECO is a written list of pin moves. sweep_start keeps its net,
       the select pins of both polarities move, and the edited netlist is
       proved equal to the patched RTL before routing.
     - ``runs/2026-12-25-eco1.rst`` (equivalence of the edited netlist
       with the patched RTL before routing, and the bad cases
       sweep_start_moved and true_polarity_only of ``make
       eco1-fail-cases``, which it does not pass), and the
       sign-off of fortepiano_eco1 in ``runs/2026-12-25-release-1.1.rst``
       (equiv, and bench and gatesim, which run ``host_fast``,
       ``host_slow`` and ``workload`` with the other runs on the patched
       RTL and the ECO netlist)
   * - E2
     - The pair-start net and its complement already carry eight loads
       each, the kit's default maximum fanout, and the pair-start tree has
       only four free loads of the true polarity (two each on net7422 and
       net6123), while at least eight pins must move. A plain move fails the sign-off's fanout check, and the
       plan's fallback started only on a setup miss.
     - serious
     - The pin moves borrow the spare loads of the pair-start tree's
       buffers and hang the old tree's buffers beneath it, so every net
       keeps at most eight loads. The fallback (cells added on free sites,
       no start cell moved) also starts on a fanout or slew miss.
     - ``runs/2026-12-25-eco1.rst`` (fanout, slew and slack of the enable
       path before and after the ECO, and the bad case plain_move, which
       stops the edit stage at 17 loads), and the electrical and slack checks
       of fortepiano_eco1 in ``runs/2026-12-25-release-1.1.rst``
   * - E3
     - LOOP_GAINS is copied into the loop filter at every sweep start in
       the RTL and the model, while :doc:`interface` had it act from the
       control load and :doc:`spec` had it read at each filter update. A
       LOOP_GAINS write whose control load falls early in a reverse sweep
       is used one pair later than the documents said.
     - minor
     - :doc:`interface` gives the three load points of the control
       registers (control load, sweep start, pair start) in one table, and
       :doc:`spec` refers to it.
     - ``loop_gains_load`` (a LOOP_GAINS write in each sweep, checked
       against the model) and ``pair_load`` (GAIN and PHASE_OFFSET loads
       around a pair start), in ``runs/2026-12-25-eco1-bench.rst``

Release 2.0
-----------

These rows concern the low-power respin, which puts more registers behind
clock gates, the loop filter, the memory BIST, the resampler and the scan
law among them (:doc:`spec`, section on clock gates). Their bench runs are
those of release 1.1's testbench, which 2.0 must pass unchanged. Where a row
names the release run, its figure comes from the full sign-off of 2.0 and
stands in that run's record.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A loop filter gated off outside its update also stops lock_held,
       lock_history, lock_at_last, grid_seen, grid_value and gains, which
       load at pair and sweep starts while no update runs. After reset
       lock_held stays 0, so no pair is ever measured, CORR_PHASE, CORR_NL,
       ACCEPTED and RESIDUAL never move, and LOOP_GAINS never reaches the
       filters.
     - serious
     - The sequencer and datapath (481 flops) are behind u_gate_datapath,
       open while the state is not IDLE or a third is done. The
       pair-condition registers (38 flops, 0.17 mW in release 1.1) and
       third_accept stay on the free clock.
     - ``loop``, ``lock`` (mir_lock falling right after the last strobe of
       a measured pair), ``thirds`` and ``paired`` on the RTL, and on the
       final netlist in the release run. ``make gating-proof``, and ``make
       gating-proof-bad-case``, in which the case datapath_without_third_done
       ends with a counterexample on the loop filter (row M5). a_idle_cleared and
       a_datapath_clock, each seen to fail on its case in ``make
       gate-check-cases``.
   * - P2
     - A March engine gated off outside a test never sets MBIST_REFUSED on
       a request in mid-sweep. A gate opened only on a rising request lets
       a refused request load start_previous = 1. The host's following
       START = 0 is then not seen, the next START = 1 is no edge, and
       MBIST_DONE never rises.
     - serious
     - u_gate_march is open while a test runs or mbist_start differs from
       start_previous, so start_previous follows every change of the
       request and a refused request still sets MBIST_REFUSED.
     - ``mbist`` (refused in mid-sweep, then accepted) on the RTL, and on
       the final netlist in the release run. The unit bench
       ``tests/bench/mbist_requests_tb.sv`` of two refusals, then two
       accepted tests (``make unit-benches``), which fails on the cases
       that open the gate on rising requests only or only during a test
       (``make gate-check-cases``). a_start_followed, a_refusal_kept and
       ``make gating-proof``.
   * - P3
     - One sample-rate gate per unit breaks pipelines whose stages load on
       alternate phases. In the resampler t_cycle3, the cycle-5 weights,
       p*_high, p*_low and sum keep their reset values. In the scan law the
       shared multiplier's product_top loads on both phases, so quadratic
       takes the previous sample's gain product once CORR_NL is not 0, and
       the delay lines shift on every edge.
     - serious
     - One gate per phase, enabled from the flops that mark it:
       u_gate_odd_stages and u_gate_even_stages in the resampler (tap_strobe
       and in_flight), u_gate_slot and u_gate_between_slots in the position
       generator (coming_slot). The shared multiplier's registers, the delay
       lines and the phase accumulator stay on the free clock.
     - The whole bench on the RTL, and on the final netlist in the release
       run. An assertion on each phase gate and a_half_current, of which
       a_odd_stages_phase, a_slot_phase and a_half_current are seen to fail
       on their cases in ``make phase-assertion-cases``. ``make
       gating-proof``, and ``make gating-proof-bad-case``, in which the case
       even_enable_without_cycle4 ends with a counterexample on the
       resampler (row M5).
   * - P4
     - The plan's basis was wrong. An idle flop clocked on every edge takes
       about 4.3 uW, not 2.6 uW, only 1,883 flops are clocked on every
       edge, and the resampler's gate already opens on 77% of cycles. With
       the measured figures the planned groups save about 3.8 mW of
       register power and about 1.0 mW in their clock buffers, short of the
       5.38 mW that the target needs.
     - minor
     - The measured figures replace the plan's, every gated group is listed
       with its expected saving, and further groups are gated (six in the
       correlator, two in the line store, the ring's control register and
       the window half width). The target of 21.4 mW is kept.
     - The run record "Power of release 1.1" and the same record made with
       ``make power-record`` on the release run, by class, unit and
       register group, and the sign-off's goal on core power in the release
       run.
   * - P5
     - mbist's any_one and all_one are the chip's worst setup ends (+0.277
       ns at all_one[7] at the slow corner in release 1.1) and share bank
       7's clock leaf, whose common path gives 0.246 ns of reconvergence
       credit. Behind a March gate near the root the credit falls to about
       0.105 ns, which takes about 0.14 ns off the slack before any new
       skew.
     - minor
     - The reduction flops stay off the March gate, on the free clock
       beside the SRAM pins, so they can keep sharing the SRAMs' clock
       leaves. The tree builder did not put them on those leaves: in run
       release-2.0b none of the 20 shares its SRAM's leaf, and the common
       clock point lies 2 to 9 cells above the SRAM's clock pin and 2 to 11
       above the flop's, with 0.154 to 0.247 ns of credit. Setup there is
       met by +0.364 ns or more (all_one[1]); the chip's worst setup is the
       laser output budget (+0.201 ns at las_data[2]).
     - ``make reduction-paths`` (scripts/check_reduction_paths) on the
       release run: for each of the 20 ends, the worst setup path at the
       slow corner in func mode, its common clock point and credit, a
       start at an SRAM, no clock gate on either clock path, and a slack
       equal to the sign-off's. It fails on the March engine's address
       flops, on the typical corner's parasitics and with no sign-off table
       (``make fail-case-reduction-paths``). Run release-2.0b: 20 of 20
       passed (runs/2026-12-26-release-2.0b.rst). Release 2.2 moves the
       flops onto the leaf that drives their SRAM's clock pin right after
       the tree (flow/reduction_leaves.tcl), and the check then also
       requires that leaf as the common point, within the fanout of 8 and
       the clock-path slew limit. It failed all 20 on 2.1's layouts, and the
       leaves were reached, 20 of 20 at both levels, in run l22-c and in
       the release run ``release-2.2``.

Derivative fortepiano_lags16
----------------------------

These rows come from the review of the plan for the derivative, the chip at
LAGS = 16 beside release 2.0 (:doc:`spec`, section on products). Run
lags16-1 is the derivative's first layout, and its figures stand in
``runs/2026-12-26-lags16-layout.rst``. Run release-lags16 is the release
run of both levels (``make signoff`` from a clean checkout of commit
ac6d486), recorded in ``runs/2026-12-26-release-lags16.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - LAGS set only by the synthesis script never reaches the sign-off.
       design.json had no define, the sign-off's testbench does not
       override parameters, correlator and loop_filter default to 8 and the
       core passes neither, and the model's LAGS is a package constant. The
       derivative's design, bench, coverage, mutant and RTL checks would
       run the 8-lag RTL and model against a 16-lag netlist with 1,152 more
       registers, and the lags run would fail on that netlist.
     - serious
     - Each level's design description carries the define FORTEPIANO_LAGS
       for the design and the bench. It sets the default of LAGS in
       fortepiano_chip, fortepiano_core, correlator and loop_filter and the
       LAGS constant of the model's package. At 8 the netlist and the
       rebuilt final DEF came out byte-identical to run release-2.0b's.
     - The design and bench checks of both levels, with all twelve runs
       passing at 8 and 16 lags. The derivative's rtl and equiv checks in
       run lags16-1. Its gatesim, with the lags run on the 16-lag netlist,
       in run release-lags16.
   * - L2
     - The lags run swept PHASE_OFFSET over +-2,560 (about +-4.07 points),
       so at 16 lags the peak landed only on lags 4 to 12, and the check
       that every lag 1 to 14 is an accepted peak would fail on lags 1, 2,
       3, 13 and 14 in every run.
     - serious
     - The sweep comes from LAGS. It runs LAGS/2 points either way, rounded
       out to its grid of 512, in steps of 512: +-2,560 (11 offsets) at 8
       lags as before, and +-5,120 (21 offsets) at 16. Every lag 1 to
       LAGS-2 must be an accepted peak, and the run's time limit follows
       the sweep.
     - ``lags`` at both LAGS in the bench check of each level, and on the
       final netlists in run release-lags16
   * - L3
     - The settling bound (RESIDUAL within +-64 from pair 20 at LOOP_GAINS
       = 0x01BB, from pair 90 at the reset gains) was derived for steps up
       to 3.25 points. From -7.25 points the decaying residual is still -28
       at pair 20 (0x01BB) and -30 at pair 90 (reset gains). With 48 of
       content scatter the capture-inside case can then read about 75 and
       fail, and the integration notes' settling statement is false beyond
       about 4 points.
     - serious
     - :doc:`spec` derives the settling pairs of each product from the
       loop's recurrence for the largest step inside its range. RESIDUAL
       must be within +-64 from pair 20 at 0x01BB and pair 90 at the reset
       gains at 8 lags, and from pairs 23 and 105 at 16. :doc:`interface`
       and :doc:`integration` give both products' figures. The testbench
       takes its pair from LAGS, the first from which the recurrence keeps
       the residual within 16 at 0x01BB, with 2.0's 20 as the least (20 at
       8 lags, 23 at 16). Its capture steps also come from LAGS, each at
       its 8-lag distance from its end of the range (4308, 5076 and -4564
       at 16 lags), and a step just inside the high end is added (-0x0500
       at 8 lags, -3796 at 16).
     - ``loop`` at both LAGS, with steps just inside and just outside both
       ends, in the bench check of each level, and on the final netlists in
       run release-lags16. The testbench has no settling check
       at the reset gains at either LAGS.
   * - L4
     - The floorplan step could not make the derivative's outline. The
       frozen pitch of 110 um was written in flow/floorplan.tcl, which
       would stop when the netlist needs a 126 um pitch. At the plan's 124 um
       pitch and 52.2% start, 2.0's growth from synthesis to route (+20.9%)
       gives 57.7% routed, over the floorplan check's 57%.
     - serious
     - The frozen pitch is a setting of each level, 110 um for release 2.0
       and 126 um for the derivative. The derivative's outline is 52%
       rounded up to the next even pitch, 2,152 x 2,720 um at 51.6%. It was
       tried at placement and then frozen as the goal die_area_um2 at most
       5,853,440 um2 in its sign-off configuration. The floorplan check
       keeps its window.
     - The floorplan check of each level at placement and on the routed
       layout: 56.6% routed in run lags16-1, inside the 57%. The
       derivative's die goal, met in run lags16-1, and both again in run
       release-lags16.
   * - L5
     - The plan put the correlator at about 40% of the derivative's cells,
       but the 16 lags alone are about 28,400 of about 54,200 cells, so
       about 55%.
     - minor
     - Figure corrected. The planned size of about 54,200 cells, with the
       correlator about 55% of them, is confirmed.
     - First synthesis at 16 lags (commit 3ff13f5), counted by unit with
       scripts/unit_cells.py: 29,689 of 54,199 standard cells (54.8%), 1,770
       cells a lag
   * - L6
     - The plan expected the wider die to lengthen the tap transport, but
       macro placement fixes the channel at 650 um and centres the SRAM
       columns, so the added width goes to the strips outside them.
     - minor
     - Plan corrected. The channel stays at 650 um, and the 192 um of added
       core width goes to the outer strips.
     - Placed slack of the tap transport into the resampler at the slow
       corner (``make lag-paths``): +4.865 ns at 16 lags against +4.848 ns
       at 8
   * - L7
     - The north band beside the profile SRAMs has about 0.33 mm2 free at a
       1,420 um core, and the 16-lag array needs about 0.43 mm2 placed, so
       it cannot sit in the band alone.
     - minor
     - The plan puts the lag array in the north band and the top of the
       channel, compact around the point register, with the holding bank
       toward the loop filter. The timing-driven placement does this by
       itself, with the point register at the array's middle, and also
       uses the upper parts of the outer strips. A placement region for the
       array was tried and removed, because it cost 23% of wire length and
       up to 1.6 ns of slack.
     - The derivative's placement picture and congestion map (``make
       placed-pictures LEVEL=fortepiano_lags16``) and its placed lag paths
       at the slow corner (``make lag-paths``): point broadcast +1.065 ns,
       lag sums +0.064 ns, holding-bank read +2.773 ns. Run lags16-1 routed
       it with +0.236 ns of setup slack.

The review could not show whether periodic content gives false peaks in
the 16-lag window. The testbench's periodic case (``thirds`` followed by
``periodic``) shows that it can at both LAGS, with the alias at 88% of the
true peak at 8 lags and 99% at 16. The acceptance rules of release 2.0
cannot tell such peaks apart, and release 2.1 adds the ambiguity rule for
them (rows A1 to A5).

Release 2.1
-----------

These rows concern the ambiguity rule of release 2.1, which holds the
pairing on content that repeats within the search window (:doc:`spec`,
section on ambiguous thirds). Both levels are built from the same RTL. The
periodic case is ``thirds`` followed by ``periodic`` (``+test=thirds
+then=periodic``), run at both LAGS in the bench check of each level. The
loop filter's unit bench ``tests/bench/loop_filter_tb.sv`` runs three loop
filters, at 8, 16 and 24 lags, against the rule over the whole array
(``make unit-benches``), and each of its bad cases in
``tests/cases/gate_checks`` must make it fail (``make gate-check-cases``).
Run ``release-2.1`` is the release run of 2.1, ``make signoff`` of both
levels from a clean checkout of commit d7c5422.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With code 0 meaning the rule on at a default ratio, a host of release
       2.0, which writes CTRL = 0x0103, sees third 1 ambiguous on a paired
       grating. Bit 14 stays clear for three pairs, which release 2.0's
       integration notes call a loss. The host restores PHASE_OFFSET, which
       does nothing since CORR_PHASE is held, and then searches in steps of
       0x0800, where a grating of 3 points still shows two peaks, so the
       image jumps at every step of the search or stops on an alias.
     - serious
     - AMBIGUITY = 0, the reset value, turns the rule off and gives release
       2.0's acceptance exactly. A host of release 2.1 enables the rule with
       the recommended code and counts a loss only while third 1 is neither
       accepted nor ambiguous.
     - The periodic case at both LAGS, in which AMBIGUITY = 0 gives back
       the readings of release 2.0, the alias accepted two periods away.
       The host procedures of both releases in :doc:`integration`.
   * - A2
     - A black line has every sum 0, so l* = 0 and S2 = 0 reaches any ratio
       of S[l*] = 0. A dark screen would read ambiguous 111, and a real loss
       with l* at an end lag could read ambiguous too, so the host could not
       tell a held pairing from a lost one. S2 can also be negative, and
       S2 - R * S[l*] spans about -3.8e9 to +1.9e9, beyond a 32-bit signed
       compare.
     - serious
     - Ambiguity is judged only on a third that passes the peak rules, so
       S[l*] >= MIN_PEAK * 2^20 > 0. A negative S2, or no secondary peak,
       is never ambiguous. The loop filter takes the sign of S2 apart and
       divides the magnitudes with its 36-bit trial subtractor, so the
       compare is exact over the sums' whole signed range.
     - The periodic case at both LAGS, in which a black third is neither
       accepted nor ambiguous. The unit bench, whose random thirds include
       negative sums, and its case second_from_zero (the secondary peak started
       from 0), which it must fail on a_second_below_peak. The RTL against
       the reference model in every bench run.
   * - A3
     - A grating of LAGS/2 + 1 to LAGS - 1 points misaligned by one period
       (at 8 lags 5 points, a step of +3,145) has its true peak at d = -5,
       outside the window, and one alias at l* = 4, with lag 0 at about 0.3
       of it. The third is accepted on the alias and the loop holds the
       lines 5 points apart. A table of ratios that stopped at LAGS/2 - 1
       points would not show the limit.
     - serious
     - :doc:`spec` states that the rule sees aliases for periods of 2 to
       LAGS/2 points, and its ratio table includes LAGS/2. :doc:`integration`
       keeps release 2.0's guidance to the host for longer periods.
     - The periodic case at both LAGS, which reads a grating of LAGS/2
       + 1 points one period off six times and fails if a third 1 is
       accepted anywhere but on the alias or the pairing moves. At 8 lags
       3 reads were accepted on the alias, 2 ambiguous and 1 neither, at 16
       lags 0, 5 and 1, and the pairing stayed one period off. The ratio
       table (runs/ratio_table.rst) includes the period LAGS/2.
   * - A4
     - A change of AMBIGUITY between thirds that acts from the next third
       does not match the reference model bit for bit, because the model
       takes one control value a pair, while the loop filter decides third
       2 about 880 cycles and third 1 about 1,760 cycles into the reverse
       window. MIN_PEAK had the same hidden mismatch in release 2.0, which
       the bench never saw because it never wrote MIN_PEAK in mid-pair.
     - serious
     - The loop filter copies AMBIGUITY and MIN_PEAK at every sweep start
       with LOOP_GAINS, so every third of a pair is decided with the values
       of its reverse sweep start and a write between thirds acts from the
       next pair. The load-point table of :doc:`interface` gives it.
     - The periodic case at both LAGS, in which a write of AMBIGUITY and
       one of MIN_PEAK between thirds each act from the next pair, with the
       RTL and the model equal bit for bit. The unit bench's case
       ambiguity_every_cycle (the copy loaded on every edge), which it
       must fail.
   * - A5
     - A second pass over the holding bank to find S2 overflows the loop
       filter's 5-bit step counter (33 steps at 16 lags, 49 at 24, where
       scan_done compares the step with LAGS), and the restarted read at
       address 0 takes a stale S[0], because hold_data loads only in the
       cycle after third_done or while hold_addr is not 0.
     - serious
     - One pass, as in release 2.0. The scan keeps the largest local
       maximum other than the running peak in the divider's remainder,
       with a flag for a rising run, and a running peak overtaken from two
       or more lags away moves there. The divider then runs the ratio
       division and the lag fraction in turn, so DIVIDE takes 18 cycles and
       the step counter reaches at most 24 in SCAN and 17 in DIVIDE.
     - The unit bench at 8, 16 and 24 lags and its cases
       shoulder_not_peak, ratio_divisor_off and ambiguous_still_accepted,
       which it must fail. The RTL against the model at 8 and 16 lags in
       the bench. ``make gating-proof`` of the loop filter's gate.
       Run ``release-2.1``, with the bench on the final netlists of both
       levels.

Release 2.2
-----------

These rows come from the review of the plan for release 2.2, which
restores the setup margin, puts mbist's reduction flops on their SRAMs'
clock leaves and gives the hand-off Liberty views the sign-off's OCV, on
release 2.1's RTL at both levels. The bench, the model and the unit
benches are those of 2.1. Run ``release-2.2`` is the release run of 2.2,
``make signoff`` of both levels from a clean checkout of commit f7870b5,
recorded in ``runs/2026-12-26-release-2.2.rst``. The layout runs before it
are in ``runs/2026-12-26-layout-2.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The sign-off target of +0.10 ns equals the flow's setup margin, and
       the last setup repair works on the placement's estimate behind the
       tree and gives slack above that margin back as area. Release 2.1's
       worst path, bank 3's read into all_one[3], ended at +0.079 ns in the
       sign-off, and no later step repairs setup. The leaf alone was
       expected to add only about 0.035 ns there.
     - serious
     - The loss from the estimate to the sign-off was measured end by end
       on 2.1's layouts (``make setup-loss``). all_one[3] had +0.209 ns on
       the estimate, +0.083 ns on the global routes and +0.079 ns in the
       sign-off, and its 0.13 ns came from the skew between the SRAM's leaf
       and the flop's, which the leaf move removes. The other register ends
       lost at most 0.037 ns, so the margin and give-back level is 0.14 ns.
       No end is under the target afterwards, so no path needed a fix of
       its own. The laser outputs lose about 0.1 ns on the forwarded
       clock's side, which the margin does not cover.
     - The sign-off's slack of both levels in run ``release-2.2``: +0.180
       ns at 8 lags and +0.153 ns at 16 (func, slow), and ``make
       fill-timing`` met at every corner and mode. Growth by class before
       and after (``make growth-classes``): 3,433 um2 at 8 lags, 4,119 at
       16, both levels within 57%.
   * - M2
     - A late 5% derate on release 1.0's 6.31 ns gives 6.63 ns, still
       0.31 ns under the layout's 6.94 ns, so the gap is not the derate
       alone.
     - serious
     - The pair was reproduced on 2.1's layout (6.56 against 7.20 ns) and
       traced: 0.33 ns of late derate that the model writer leaves off every
       clock-to-output arc, 0.30 ns of board driver delay into clk_core's
       pad that the layout's figure counts and a Liberty arc from the clock
       pin does not, and a few picoseconds of pad slew and timer. The max
       view is written from late-derated and the min view from
       early-derated timing of the layout, measured at every load point.
     - The Liberty check in ``make handoff`` at each corner of both
       levels (runs/2026-12-26-liberty-ocv.rst), and its bad case
       lib_without_derate, which fails at every output. Run
       ``release-2.2``'s hand-off.
   * - M3
     - A Liberty view has no common clock path, so a board tool that bounds
       the laser data-to-clock skew from the late and early arcs of
       las_data and las_clk counts the OCV on about 1.9 ns of shared clock
       path twice, about 1.08 ns against the 1.0 ns requirement, which the
       layout's own check then met at 0.42 ns, measured same-edge (row N7
       gives the measurement late against early).
     - serious
     - :doc:`integration` gives the laser window and skew at each corner
       from the layout's own check, states that the views must not bound
       that skew, and keeps the note on the laser outputs' hold multicycle
       path.
     - ``make check-laser-skew`` on both levels and the generated table in
       :doc:`integration` (``make handoff-notes``) of run ``release-2.2``.
       The bound from the views, printed by the read-back, is 1.113 ns at
       the slow corner on 2.1's layout at 8 lags.
   * - M4
     - A tolerance of 1% lets a 6.88 ns arc pass against 6.94 ns, more than
       half of the 0.12 ns that the laser budget leaves after OCV.
     - minor
     - The comparison is one-sided with a rounding allowance of 5 ps.
     - The bad case lib_without_derate of ``make handoff-fail-cases``
       (6.573 ns against the layout's late 6.902 ns at las_data[0]).
   * - M5
     - The gating proof compares the whole chip from reset, and a missing
       third-done condition first acts about 2,900 cycles after lock,
       beyond any bounded check of 40,500 cells. Its bad cases ended with
       no answer after 7 to 8 minutes.
     - minor
     - Each gated unit is synthesized alone and compared with its copy with
       the gates held open, from the unit's reset with its inputs free and
       register by register from a common state. The equivalence checker
       proves or refutes these without a depth, so the good gates are
       proved rather than bounded.
     - ``make gating-units`` and ``make gating-proof-bad-case`` at both
       levels (runs/2026-12-26-gating-bounded.rst): the three bad cases end
       with a counterexample in frames 6, 16 and 1,700 from reset and in
       frame 1 from a common state, and the 16 gates are proved on their
       seven units.

Release 2.3
-----------

These rows come from the review of release 2.3's changes: eight-sample
gradient points, the loop filter's expected residual, INC_MIN, the laser
group's clocked reset, the laser flops' own clock subtree and the laser
skew measured late against early, at both levels. Rows N1 to N8 are the
faults that led to the release, rows N9 to N13 the faults that the review
of the changes found in them, rows N14 to N17 the faults of the loop
found after the first release run of 2.3, and rows N18 and N19 those found
in the layouts of run ``release-2.3b``. The bench runs named below are in
both design descriptions unless a level is given, and run
``release-2.3c`` is the release run
(``runs/2026-12-27-release-2.3c.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Stroke content (list A) at AMBIGUITY 2 after a PHASE_OFFSET step of
       -2.13 points: third 1 reads ambiguous or fails in every later pair
       on unchanging content, and RESIDUAL freezes at about -230.
     - serious
     - Points of eight samples, with which the content's ratios stay low
       part-way through the step, and a carried residual for an ambiguous
       third 1 part-way through a measured step (:doc:`spec`, sections on
       points and on the expected residual).
     - The bench's settle_strokes test at both LAGS from two mirror phases,
       and its carried_residual and carried_after_miss tests, in which a
       grating after the step reads third 1 ambiguous, directly and after
       one white line whose pair fails the peak rules.
   * - N2
     - Text-like content at AMBIGUITY 0 (lists B and C) hunts: third 1 is
       accepted at different lags, RESIDUAL reaches 546 and 1,557.
     - serious
     - Points of eight samples. In a sweep of the bench's stroke, text and
       random-texture content the first maximum lay where the lines pair at
       every misalignment inside the range, against 70 to 85% of them with
       four-sample points (runs/2026-12-27-loop-2.3.rst).
     - The bench's settle_text and settle_strokes_rule_off tests.
   * - N3
     - Beyond the capture range (list D, -5.44 and -9.65 points) side lobes
       are accepted or read ambiguous, and CORR_PHASE moves.
     - serious
     - The expected residual: a trusted anchor carried by the applied phase
       decides the pair outside, and no third is accepted or ambiguous.
     - The bench's loss_rule_off and loss_rule_on tests, and the periodic run's
       step at AMBIGUITY 0.
   * - N4
     - A grating of 2 points at 8 lags, 0.47 point from the pairing, has
       third 1 accepted on an alias in one pair of three; 8 points at 16
       lags, stepped one period off, settles there with third 1 accepted.
     - serious
     - Points of eight samples keep third 1 of the 2-point grating
       ambiguous at every misalignment swept. The 16-lag step lies beyond
       the window, where the trusted anchor reads the pair outside, 000 in
       both fields, and the pairing holds, so the host sees a loss and
       restores the pairing.
     - The bench's grating_hold test.
   * - N5
     - A mirror at 16,700.0 Hz never locks: inc clamps at 16,708.4 Hz and
       the edge error stays around the good-event limit.
     - serious
     - INC_MIN 0x91C00 (16,679.8 Hz), 0.12% below the band.
     - The bench's lock_band test and the position generator's unit bench, with
       the bad case inc_min_above_band.
   * - N6
     - The laser group's synchronous reset fell with rst_n at once, so a
       fall of rst_n inside a clk_core edge's window reached the D pins of
       las_clk_q and the pad flops there.
     - serious
     - The laser group's reset passes two clk_core flops without a clear
       (reset_sync_clocked), and the pins reset on the third edge.
     - ``make check-laser-reset`` on each netlist, with its bad case built
       from the old RTL, and the bench's reset runs.
   * - N7
     - The laser skew check took late data against late las_clk, which
       cancels the OCV of the unshared paths. Measured late against early,
       release 2.2's derivative has 1.024 ns at the slow corner.
     - serious
     - The check measures late against early with the common-path credit
       only, and the flow hangs the laser flops under a subtree of their
       own (flow/laser_leaves.tcl).
     - ``make check-laser-skew`` and its bad case derate_10pct.
   * - N8
     - The soft-reset crossing entry took every control bit as a reset.
     - minor
     - It names bits 51 and 50 alone.
     - The crossing check failed bit 50 as unlisted with bit 51 alone
       listed (runs/2026-12-27-loop-2.3.rst).
   * - N9
     - With samples beyond the window taken as 0, a flat bright line gives
       points 0 and 329 of c/4 and -c/4, whose products peak at lag 0 in
       thirds 0 and 2, so a white screen reads ACCEPTED 101 and an edge
       term drives CORR_NL.
     - serious
     - The two-sample groups at the window's ends count twice, which the
       specification writes as the edge samples repeated.
     - The reference model's points follow the same rule, so the bench
       compares the chip with it at every pair. The bench's flat_lines
       test shows white and then mid grey lines after a
       settled loop at both LAGS, and every flat pair must read 000 with
       CORR_PHASE, CORR_NL and RESIDUAL held. A correlator copy that reads
       0 beyond the window fails it (``make bench-sim-case``).
   * - N10
     - An anchor taken on one side lobe during a loss makes every search
       value two steps away read outside, and outside pairs never drop it,
       so the host's search cannot find the pairing.
     - serious
     - Only an anchor on a track of seven accepted thirds 1 decides a pair
       outside.
     - The loop filter's unit bench checks the track and the trust against
       its reference at 8, 16 and 24 lags. The bench's track_trust test
       steps beyond the window after a new track of seven accepts, which
       reads outside, and after one of four to six, which the peak rules
       decide. No bench run plays the host's
       search (listed in the README).
   * - N11
     - The expected residual does not carry CORR_NL. Two pending updates
       of about 200 units near an end of the capture range can read a
       pair outside while its true peak is in the window.
     - minor
     - Stated in :doc:`spec` (expected residual); on a settled loop the
       updates are a few units.
     - None.
   * - N12
     - The documents gave the datapath gate's enable and the release
       without the pair start, and said that no filter moves while no
       third is accepted.
     - minor
     - Mended in :doc:`spec` and :doc:`integration`.
     - Reading.
   * - N13
     - The new logic raises the 8-lag netlist's starting utilization on the
       frozen outline to 52.9%, and the routed layout to about 57.4%, above
       the 57% that the floorplan check allowed.
     - minor
     - The expected residual shares the loop filter's divider and its
       phase register, and the points use one adder and one subtractor,
       which took the first netlist's 30,800 um2 down to 12,098 um2. The
       starting utilization stays within the point of 52% that
       ``make check-utilization`` allows, and the routed check allows 6
       points above 52% for placement on top of it.
     - ``make checks`` (utilization, floorplan) of run ``release-2.3``.
   * - N14
     - Strokes E at 16 lags and AMBIGUITY 2, stepped +5.58 points: third 1
       reads ambiguous from the first pair at the new value, nothing is
       carried, and CORR_PHASE never moves.
     - serious
     - A PHASE_OFFSET change no longer marks the anchor as unmeasured,
       since the anchor's phase includes PHASE_OFFSET. A carry that has
       started goes on while third 1 stays ambiguous (:doc:`spec`, section
       on the expected residual).
     - The bench's step_held_first test (16 lags). At 8 lags no step of
       strokes E or F kept third 1 ambiguous at every sample-grid phase.
   * - N15
     - Text-like strokes at AMBIGUITY 2 (F at 8 lags, G at 16) set the
       nonlinearity loop ringing, and RESIDUAL passes 64 after pair 20 or
       23.
     - serious
     - The nonlinearity filter's terms are a quarter of the shifted
       residual, which takes that loop's roots at KP 1 and KI 0 from 0.81
       and 0.86 to 0.93 and 0.40 (:doc:`spec`, section on residuals and
       PI filters).
     - The bench's settle_text_recommended test, and the loop filter's
       unit bench, which checks CORR_NL against quarter terms at random
       gains.
   * - N16
     - A 2-point grating stepped about three periods off after a core
       reset has third 1 accepted on an alias, with S2 / S[l*] from 0.32
       to 0.35, and CORR_PHASE walks.
     - serious
     - A third whose neighbours sum to less than -1.46 of its peak is
       ambiguous too, found by a third division in the loop filter's
       divider (:doc:`spec`, section on ambiguous thirds).
     - The bench's grating_reset_alias test, and the loop filter's unit
       bench, whose alternating sums put the neighbours from 0.3 to 1.2
       of the peak.
   * - N17
     - One pair whose reverse line is moved 10 pixels accepts third 1
       about 3 points off, and the grating after it, read ambiguous,
       carries that residual on as a whole step.
     - serious
     - An accept confirms the anchor only within half a point of the
       residual expected from the anchor before it, and only a trusted,
       confirmed anchor carries (:doc:`spec`, section on the expected
       residual).
     - The bench's false_pair_grating and false_pair_grating_open tests,
       and the unit bench's scripted pairs.
   * - N18
     - Static strokes whose third 1 is held at the pairing at some
       sample-grid phases (strokes H at 16 lags, I at 8) end the track of
       accepts at every hold, so the anchor is never trusted. A
       PHASE_OFFSET step inside the range on which third 1 then reads
       ambiguous is never carried, and the lines stay apart (11.5 pixels
       at 16 lags).
     - serious
     - A pair whose ambiguous third 1 peaks within half a point of the
       expected residual keeps the track, as a carried pair does
       (:doc:`spec`, section on the expected residual).
     - The bench's held_pairing_step test at both levels, and the loop
       filter's unit bench (steps 28 to 36 of its script).
   * - N19
     - A hold at the pairing that comes right after an accept beyond 64
       keeps RESIDUAL at that accept and leaves the rest of the expected
       residual uncorrected. Lasting past the settling pair, it reads
       RESIDUAL above 64 while the lines pair within a quarter point
       (strokes seed 44 of the random sweep at 8 lags held -100 in pairs 7
       to 11).
     - serious
     - While RESIDUAL reads beyond +-64, an ambiguous third 1 carries the
       expected residual from a trusted, confirmed anchor at the pairing
       too (:doc:`spec`, section on the expected residual).
     - The loop filter's unit bench (step 36 of its script) and the
       random_strokes case of seed 44. No chip bench test in the sign-off's
       runs plays a hold that begins after the settling pair.
