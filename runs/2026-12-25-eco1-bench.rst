Run eco1-bench: testbench and model of release 1.1
===================================================

Release 1.1 loads the position generator's copies of GAIN and PHASE_OFFSET
at pair starts only. The reference model and the testbench follow it in two
patches, ``eco/model.patch`` and ``eco/bench.patch``, which ``make
eco-sources`` applies with ``eco/rtl.patch`` to a copy of the frozen
sources in ``build/eco1/src``. Every run below used that copy. For the runs
against release 1.0 the patched model and bench were put beside the
unpatched ``rtl/``.

Model
-----

The model copies GAIN and PHASE_OFFSET on the pair-start edge and
LOOP_GAINS on the edge after each turnaround, which is where the loop
filter's copy loads in the RTL. The model of 1.0 copied all three on the
turnaround edge, so a LOOP_GAINS control load on that edge itself reached
the next pair in the model and the same pair in the RTL. After a core
reset the copies hold their own reset values (GAIN 0xE000, PHASE_OFFSET 0,
LOOP_GAINS 0) until their first load point. Each sample now carries the
GAIN, PHASE_OFFSET and CORR_NL that its scan law used.

Testbench
---------

The bench of 1.0 handed control values to the model eight clk_core cycles
after ring_load, which was safe only because every frame landed well away
from a sweep start. The model now takes them right after its step of the
control-load edge (the third clk_core edge after ring_load). A frame can be
placed on a chosen edge: it starts up to two ring periods early, and four
ring periods before ring_load one half period of ring_clk is stretched by
what the model then predicts, so that ring_load falls half a clk_core period
between two core edges. Every placed frame checks that its control load
landed on the intended edge.

.. list-table::
   :header-rows: 1

   * - Test
     - Cases
     - Check
   * - pair_load
     - GAIN and PHASE_OFFSET written six times, with the control load 1200
       edges into a forward sweep, 1200 edges into a reverse sweep, one
       edge before, on and one edge after a pair start, and one edge before
       a reverse sweep start
     - Every window at the pins is matched against the values of every
       write. Both windows of each pair must show exactly the write whose
       control load came last before the pair-start edge, and every write
       must be seen in at least one pair. The samples are also compared
       with the model as in every run.
   * - loop_gains_load
     - LOOP_GAINS written four times, 1200 edges into a forward sweep,
       1200 edges into a reverse sweep, and on and one edge after a reverse
       sweep start, from a loop settling after a PHASE_OFFSET step of
       0x0300
     - Status read in every sweep and the samples compared with the model.
       For each case the updates of the first pair with the new gains and
       of the pair before must differ between the old and new gains, so
       that a copy taken a pair early or late shows.
   * - loop (mid-pair case)
     - The step of +0x0A00 written 400 edges into a forward sweep
     - In 1.0 this pair saw half the step and the loop recovered. Now the
       pair of the load must still have third 1 accepted, and from the next
       pair on the step acts whole: accepted 000 and CORR_PHASE and RESIDUAL
       held for three pairs, then the host's restore of PHASE_OFFSET.

The sign-off allows twelve bench runs, and design.json of 1.0 already lists
twelve, so the new tests run after an existing one in the same run:
``+test=paired +then=pair_load`` and ``+test=loop +then=loop_gains_load``.
The second test starts again from rst_n. ``+test=pair_load`` and
``+test=loop_gains_load`` also run alone, and ``+pair_load_case=N`` runs one
case of pair_load.

Release 1.0 against 1.1
-----------------------

The whole list of ``eco/design.json`` ran in Verilator through the
sign-off's bench check, once on each RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0 RTL
     - 1.1 RTL
   * - test=paired,then=pair_load
     - FAIL
     - PASS
   * - test=loop,then=loop_gains_load
     - FAIL
     - PASS
   * - test=host_fast
     - FAIL
     - PASS
   * - the nine other runs
     - PASS
     - PASS

The first lines of the failures on 1.0::

   BENCH ERROR at 1727114.246 ns: pair 5: reverse sample 0 is not drawn with
     the forward line's GAIN and PHASE_OFFSET (write 0)
   BENCH ERROR at 3685402.578 ns: window 133 (reverse) sample 81, cycle 442216:
     las_valid 1 las_data eded83, expected 1 ebeb83 (line 131, idx 820, frac 165)
   BENCH ERROR at 850715.970 ns: window 31 (reverse) sample 0, cycle 102040:
     las_valid 1 las_data e38427, expected 1 11a427 (line 39, idx 847, frac 0)

In pair_load the forward-sweep write reaches the reverse line of its own
pair in 1.0. The loop failure is the reverse window of the pair in which the
mid-pair step was loaded, drawn at the new PHASE_OFFSET. host_fast writes
GAIN 0xC800 150 edges after a sweep start, which here fell in a forward sweep.
Run alone in the simulator on 1.0, the pair_load cases fail where the two
releases differ (forward sweep, on and one edge after a pair start, one
edge before a reverse sweep start) and pass where they agree (reverse sweep
and one edge before a pair start). loop_gains_load passes on both, because
the LOOP_GAINS copy did not change. It was seen to fail on two wrong models,
one copying LOOP_GAINS on the turnaround edge and one reading it at the
filter update, each with sample errors from 713 us or 935 us on.

The same list ran in the simulator on both RTL versions, with the same
outcome except host_slow (see below).

Sign-off checks
---------------

From the worktree root after ``make eco-sources``, with a scratch
configuration in the build folder that includes
``signoff/fortepiano_eco1.limits.toml`` and names ``eco/design.json``, with
the platform, corner, macro and crossing entries of
``signoff/fortepiano.toml``. Each ran with ``-j 4`` and its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - design
     - PASS, 12 runs (at most 12)
     - 1 s
   * - bench
     - PASS, 17 of 17 items, 27.1 s of simulation over the twelve runs (40 s allowed)
     - 168 s
   * - coverage
     - PASS, lines 99.93%, branches 99.85% (sine_table.sv:268 not reached)
     - 205 s
   * - mutants
     - PASS, 28 of 30 caught over all modules, 20 of 20 in control logic
     - 431 s

The four take 13.4 minutes together. The bench check of 1.0's bench on the
patched RTL took 132 s, and its C++ build is most of the 36 s more now.
A first version called the selected test from two places, which the
bench's compiler expanded twice and which took the conversion from 15 s to
130 s. The two tests now go through one call.

Open and unchecked
------------------

* Two mutants survive, both in the frozen RTL of 1.0 and neither one that a
  test can show. Mutant 5 (position_gen.sv:161, the condition of the lock
  set, stuck at 0 in good_events' logic) only lets good_events wrap while
  the lock is already set, and every path that clears the lock clears
  good_events too. Mutant 27 (loop_filter.sv:60, grid_seen inverted)
  toggles the flag every cycle, but a measured pair also needs
  lock_at_last, which only grid_valid sets. The filter step follows
  grid_valid by a fixed number of cycles, so the flag has the same value
  there in every pair, and in these runs that value was 1.
* host_slow fails in the simulator on both RTL versions, and with the
  unpatched bench and model of 1.0 as well: its search for the edge at
  which a completing line joins a sweep stops with the two outcomes 1.15
  cycles apart, where Verilator brings them within a cycle. The search's
  random jitter differs between the simulators.
* gatesim, equivalence and the layout checks of the ECO were not run here.
