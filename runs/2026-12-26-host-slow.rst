Run host-slow-2: the sweep-edge search on its own, and settling at the reset gains
==================================================================================

Two weaknesses of release 2.0's bench are mended here. The host_slow run's
search for the sweep edge passed or failed with the bench's random draws
(run ``host-slow``, runs/2026-12-25-host-slow.rst), and the settling after a
capture step at the reset gains was derived in doc/spec.rst ("Capture
range") but never run.

The sweep-edge search
---------------------

``sweep_edge_lines`` sends single lines whose last pixel reaches the store
near a sweep start and narrows the offsets where the outcome changes until
two probes either side of it lie less than a cycle apart. In 2.0 a probe
was launched on the first vid_clk rising edge after its aim, so it landed up
to 1.5 cycles from it, and the fine probes added a random jitter of up to
5 ns. Whether a probe happened to land inside the last bracket depended on
the vid_clk and ring_clk start offsets and the jitter, which the two
simulators draw differently from the same seed.

A probe now lands where it aims. The video host stretches one low phase of
vid_clk (``video_host.align``), so that the probe's first pixel goes out on
a rising edge at the exact time that puts its last pixel at the store the
aimed offset after a sweep start. The sweep start is counted from the
present phase and increment (``exact_sweep_start``) instead of from the
spacing of the first one, and the fine probes have no jitter. The search is
therefore a plain bisection, and the start offsets of the two clocks no
longer reach it. The other timed lines of the bench are launched on the
vid_clk grid as before.

A probe can still land one cycle late when a mirror edge corrects the phase
between the aim and the sweep start, because the count assumes the present
increment. The search takes that probe as it lands and aims again, which
costs one of its eight fine probes. In every run below four of the
thirteen probes landed one cycle late, the same four each time::

   [403.234 us] probe aimed at -14.14 cycles, completed -13.14 cycles from the sweep start
   [903.239 us] probe aimed at 26.83 cycles, completed 27.83 cycles from the sweep start
   [958.787 us] probe aimed at 26.83 cycles, completed 26.83 cycles from the sweep start
   [958.787 us] 13 lines completed near a sweep start: shown at it up to 26.83 cycles, from the next from 27.48 cycles

The runs were made on commit 3192bea, whose RTL is main's 2.1 RTL at
035d8d8. In Verilator each seed ran the sign-off's bench binary of each
level (``build/ratio/bench8/bench/obj/bench`` and ``bench16``, built by the
bench check that ``make ratio-table`` runs) as ``+verilator+seed+N +test=host_slow +seed=N
+period_ns=8.333``. In the project's simulator each ran ``make bench-sim
LEVEL=L BENCH_SIM_RUN=host_slow SEED=N BENCH_SIM_DIR=build/host_slow_poppy_L``.

.. list-table::
   :header-rows: 1

   * - Simulator, level
     - Seeds 1 to 40
     - Lines near the sweep start
     - Last bracket
   * - Verilator, LAGS = 8
     - 40 passed
     - 13 in every run
     - shown at it up to 26.83 cycles, from the next from 27.48
   * - Verilator, LAGS = 16
     - 40 passed
     - 13 in every run
     - the same
   * - Project's simulator, LAGS = 8
     - 40 passed
     - 13 in every run
     - the same
   * - Project's simulator, LAGS = 16
     - 40 passed
     - 13 in every run
     - the same

Every one of the 160 runs sent the same thirteen probes to the same offsets
and read the same outcome for each, so the run now passes or fails with the
chip alone. Before the change the same seeds failed 6 times of 40 in
Verilator and 9 times in the project's simulator at 8 lags. The edge lies
between 26.83 and 27.48 cycles, which agrees with the threshold between
26.98 and 26.99 cycles that run host-slow found over 1,111 probe lines.

Settling at the reset gains
---------------------------

``+test=settle_reset`` brings the chip up on the paired-image content with
the reset LOOP_GAINS (0x019B), steps PHASE_OFFSET to just inside the low end
of the capture range (CAPTURE_INSIDE_LOW, 0x0700 at 8 lags and 0x10D4 at
16, -2.85 and -6.85 points) and reads the status every pair. RESIDUAL must
stay within +-64 and third 1 accepted from the pair that the loop's
recurrence gives, but not before pair 90, for ten pairs. The run takes over
100 pairs, so it is not in the sign-off's run list or CI. It ran once per
level on the RTL with the sign-off's bench binaries of commit baf1838 (the
same test as at 3192bea), at seed 1, as ``+verilator+seed+1
+test=settle_reset +period_ns=8.333``, in 6.1 and 6.9 ms simulated:

.. list-table::
   :header-rows: 1

   * - Level
     - Checked from pair
     - RESIDUAL within +-64 from pair
     - RESIDUAL within +-16 from pair
     - Result
   * - LAGS = 8
     - 90 to 100
     - 54
     - 99
     - passed
   * - LAGS = 16
     - 104 to 114
     - 72
     - 114
     - passed

The figures are from the model's RESIDUAL after each pair, which the status
reads compared with the chip's at every pair. The step is the bench's
inside step, smaller than the range's end that the specification's table
uses (-3.25 and -7.25 points), so the residual enters +-64 earlier than the
table's pairs 55 and 73. Within +-16 it comes late because the ramp edges
of this content scatter RESIDUAL by up to 48 from pair to pair, so the
last pair outside +-16 says more about the content than about the decay.

Not checked
-----------

* The settling run was made at seed 1 only, in Verilator only. make
  bench-sim runs the design description's runs, which do not include it.
* No netlist ran either test.
