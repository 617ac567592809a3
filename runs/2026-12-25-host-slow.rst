Run host-slow: the host_slow run in two simulators
==================================================

The bench's host_slow run passes in Verilator, which the sign-off's bench
check uses, and fails in the project's four-state simulator
(``make bench-sim``, tools/README.rst). It fails the same way on the RTL of
commit 1046875 (release 1.1) and on that of commit 2e2154a (release 1.0,
with 1.0's own bench and model)::

   [1125.455 us] 16 lines completed near a sweep start: shown at it up to 26.46 cycles, from the next from 27.61 cycles
   BENCH ERROR at 1125454.980 ns: the completions either side of the sweep start are 1.15 cycles apart, not within one

The cause lies in the bench, not in the RTL. The chip takes every probe
line the same way in both simulators, and the run passes or fails with the
bench's random draws, which the two simulators make differently.

The search
----------

``sweep_edge_lines`` (tb/fortepiano_tb.sv, lines 2528 to 2563) sends single
lines whose last pixel reaches the store near a sweep start. Eight coarse
probes find a bracket where the outcome changes, and up to eight fine probes
(``EDGE_FINE_PROBES``, line 2502) aim at the middle of the bracket with
a jitter of up to 5 ns either way (lines 2549 and 2550). The run fails at
line 2557 unless the last bracket is under one clk_core cycle.

A probe cannot land where it aims. ``probe_sweep_edge`` launches the line
on the first vid_clk rising edge after its aim (line 2519), and vid_clk
runs at 25.05 ns, which is 3.006 clk_core cycles. A probe therefore lands up
to 1.5 cycles either side of its aim, plus the jitter and the error of the
extrapolated sweep start. A bracket of about 1.15 cycles shrinks below one
cycle only when a probe happens to land inside it, and eight tries are often
not enough. At seed 1 the fine probes went as follows:

.. list-table::
   :header-rows: 1

   * - Probe
     - Verilator: middle, landed, shown
     - Four-state simulator: middle, landed, shown
   * - 1
     - 28.99, 28.35, next
     - 29.54, 28.89, next
   * - 2
     - 26.27, 28.92, next
     - 26.82, 26.46, at it
   * - 3
     - 26.27, 26.49, at it
     - 27.68, 30.04, next
   * - 4
     - 27.42, 27.06, next (bracket 0.57, stop)
     - 27.68, 27.61, next
   * - 5 to 8
     -
     - 27.04 each, landed 29.19, 27.75, 25.32 and 28.90

All figures are cycles from the sweep start. In the second simulator no
probe after the fourth landed between 26.61 and 27.46 cycles, where it
would have closed the bracket.

Where the simulators part
-------------------------

The first signal that differs is vid_clk. Its first rising edge comes at
5.760 ns in Verilator and at 10.310 ns in the four-state simulator, and
ring_clk's at 44.090 ns and 23.530 ns. Both offsets are drawn at
tb/fortepiano_tb.sv lines 3442 to 3445, after ``$urandom(seed)`` with the
same seed 1: ``$urandom_range(0, 2000)`` gives 276 in Verilator and 731 in
the other. The language standard leaves the generator to the simulator. A
small test also showed that Verilator keeps one generator for all
processes, where the four-state simulator keeps one for each, so in
Verilator the jitter of line 2549 also depends on how many junk values the
video host has drawn by then (tb/video_host.sv, lines 86 to 89).

Before that edge the only difference is a note. In four states clk_core
goes from X to 0 at 0 ns, which counts as a falling edge, so "reset has
acted on the laser pins" is printed at 0.000 us instead of 0.008 us. No
check depends on it.

With Verilator's two start offsets forced into the four-state simulator
(through a wrapper top in the build folder, which is not committed), its
seven coarse probes and its first fine probe land exactly where
Verilator's did, from -34.37 to 33.78 cycles and then 28.35 cycles. The
second fine probe then lands at 25.92 cycles against Verilator's 28.92,
one vid_clk period away, because its jitter was drawn differently. With the
same offsets the runs workload, resets, soft_resets, host_fast, lock, lags
and both mbist runs print the same lines as in Verilator. In thirds,
paired and loop only figures of the random image content differ (largest
lag sum, settled residual, held CORR_PHASE), and all three pass.

The chip's answer
-----------------

host_slow ran for seeds 1 to 40 in each simulator (``+seed=N``, with the
simulator's own seed set to N as well):

.. list-table::
   :header-rows: 1

   * - Simulator
     - Failing seeds
     - Probe lines shown at the sweep start
     - Probe lines shown from the next
   * - Verilator
     - 20, 21, 24, 26, 38, 40 (6 of 40)
     - 358, up to 26.96 cycles
     - 198, from 27.00 cycles
   * - four-state
     - 1, 11, 21, 22, 24, 26, 27, 38, 39 (9 of 40)
     - 367, up to 26.98 cycles
     - 188, from 26.99 cycles

Every failure is the same error at line 2557, with the bracket 1.14 to 1.87
cycles wide. Over all 80 runs and 1,111 probe lines no line contradicts one
threshold between 26.98 and 26.99 cycles, in either simulator. The store
therefore hands over on one fixed edge, as doc/interface.rst states, and
the sign-off's pass at seed 1 rests on a favourable draw.

The bench is locked, so it stays as it is. A bench that judged the search
by what a probe can reach (one vid_clk period) or kept probing until the
bracket closed, and that drew its offsets and jitter from the seed by a
fixed formula, would give the same result in every simulator.

Other runs
----------

At seed 1, without forced offsets:

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator (sign-off bench check)
     - Four-state simulator
   * - test=host_slow
     - PASS
     - FAIL (above)
   * - the other eleven
     - PASS
     - PASS

The sign-off's bench check took 147 s with ``-j 2``, and ``make bench-sim``
56 s on two threads. The small differences in sample counts between the
two (for example 106,284 and 106,283 samples in resets) disappear with
Verilator's start offsets forced, as above.

Not checked
-----------

* The seed sweep covered host_slow only. The other eleven runs ran at seed
  1 alone in each simulator.
* No run of the synthesized or final netlist was made here.
