Run gates-lf: clock gates of the loop filter and the memory BIST
===============================================================

Release 2.0 puts the loop filter's sequencer and datapath and the memory
BIST's March engine behind one clock gate each. Both units spend almost
every cycle waiting. The loop filter works for a few dozen cycles around
each third's end, and the memory BIST runs only on request from the ring.
Each gate is a ``clock_gate`` wrapper with its test enable on scan_en, and
its enable is a decode of the unit's own state flops and one or two other
flops.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Flops behind it
     - Left on the free clock
     - Enable high on the workload
     - Expected saving
   * - ``u_core.u_loop_filter.u_gate_datapath``
     - ``state != IDLE || third_done``
     - 481 of 522
     - 41: the 38 pair-condition flops and third_accept
     - 385 of 58,461 cycles (0.66%)
     - 2.05 mW in the flops, about 0.4 mW in the clock buffers
   * - ``u_core.u_mbist.u_gate_march``
     - ``state != IDLE || mbist_start != start_previous``
     - 44 of 64
     - 20: any_one and all_one
     - never
     - 0.19 mW in the flops, about 0.04 mW in the clock buffers

The flop figure is 4.3 uW for each flop that the gate stops, less the
cycles in which its enable is high. The buffer figure takes the plan's ratio
of about 1.0 mW in the buffers to 4.9 mW in the flops of all gated groups.
Together the two gates are expected to save about 2.7 mW of the 5.4 mW that
the target needs. The flop counts are those of the synthesized netlist (the
flops whose clock pin is on each gate's output). The duty was counted on the
workload run in the simulator, from the end of the datapath reset, with a
probe module that is not kept.

RTL changes
-----------

A gate may only stop flops that would not change on that edge, so every
load that the free clock made with an unchanged value was written out as a
condition inside the enable.

* Loop filter. IDLE zeroed step and hold_addr on every cycle. Both are now
  zeroed at the end of DIVIDE, and step again at the end of FILTER, so they
  are already 0 on entering IDLE, and IDLE loads nothing until third_done.
  third_accept clears at every pair start, also in IDLE, so it moved to an
  always block of its own on the free clock. third_lag stays behind the gate
  and keeps its rule that a pair start blocks its load. The pair-condition
  registers (lock_held, lock_history, lock_at_last, grid_seen, grid_value,
  gains) stay on the free clock, because they load at pair and sweep starts
  outside any update.
* Memory BIST. start_previous loads only when mbist_start differs from it,
  so the edge detector sees every change of the request, and MBIST_REFUSED
  is set under refuse. The engine registers load under ``running ||
  accept``, and the read check pipeline and MBIST_FAIL under running. The
  reduction flops stay beside the SRAM capture flops on the free clock.

One difference to release 1.1 remains inside the chip. hold_addr reads 0
from the end of DIVIDE on, where 1.1 held the last SCAN address (9) through
FILTER and the first IDLE cycle, so the correlator's hold_data flop holds
lag 0's sum there instead of 0. hold_data is read only in SCAN, so nothing
at the ports changes.

Assertions
----------

Each unit has assertions, clocked by the free clock or by its gated clock,
that run in every RTL run of the chip bench and that synthesis drops.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Holds that
     - Case that fails it (``tests/cases/gate_checks``)
   * - ``a_idle_cleared``
     - step and hold_addr are 0 in IDLE
     - ``idle_hold_addr.sed``, run thirds
   * - ``a_datapath_clock``
     - the gated clock pulses only with its enable (or scan_en) high
     - ``datapath_clock_open.sed``, run thirds
   * - ``a_idle_at_rest``
     - in IDLE the BIST port registers and the read check are idle and
       write_ones equals element[0]
     - ``check_left_set.sed``, run mbist
   * - ``a_start_followed``
     - start_previous holds the previous cycle's mbist_start
     - ``march_start_edge.sed``, run mbist
   * - ``a_refusal_kept``
     - MBIST_REFUSED is set in the cycle after a refused request
     - ``march_test_only.sed``, run mbist
   * - ``a_march_clock``
     - the gated clock pulses only with its enable (or scan_en) high
     - ``march_clock_open.sed``, run mbist

The unit bench ``tests/bench/mbist_requests_tb.sv`` makes a request with
the datapath running, one with only the video side held, and then two tests
with both soft resets held, withdrawing the request in between. It passes 9
of 9 checks on the gated RTL. With the enable opened on rising requests only
it fails 6 checks, because the third request is never seen, and with the
enable open only during a test it fails 8.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make gating-proof`` for ``u_core.u_loop_filter.u_gate_*``
     - equivalent (exit 0), 36 s
   * - ``make gating-proof`` for ``u_core.u_mbist.u_gate_*``
     - equivalent (exit 0), 39 s
   * - ``make gating-proof-bad-case`` (third_done left out of the loop
       filter's enable)
     - fails, as no answer (exit 2) after 8.5 minutes
   * - sign-off ``lock,design,bench``
     - design 14 of 14, bench 17 of 17 (141 s), 60.002 Msample/s, latency
       11 cycles
   * - sign-off ``lock`` on a copy of the tree beside the locked files
     - 0 of 14 locked files missing or changed
   * - sign-off ``coverage,mutants``
     - lines 99.93% (1387 of 1388), branches 99.86% (697 of 698); mutants
       29 of 30 caught over all modules, 20 of 20 in control logic
   * - sign-off ``gatesim``
     - all 12 runs pass on the synthesized netlist from three random starts
       and from all ones; the final netlist was not built
   * - ``make reset-sim`` on the synthesized netlist
     - 27 of 27 outputs known after reset
   * - ``make gate-check-cases``
     - all 8 runs of the 6 cases fail on their named assertion or check
   * - ``make unit-benches``
     - 9 of 9

The sign-off's lines for the bench and the mutants read::

  PASS  bench        17 of 17 items passed, 141 s
  figures: bench_sample_rate_msps=60.002 bench_latency_cycles=11
  PASS  mutants      2 of 2 items passed, 578 s
          note: survivor 28 (all): rtl/loop_filter.sv:64: u_core.u_loop_filter.grid_seen inverted

Synthesis gave 37,862 cells with 4,889 registers, against 37,897 and 4,889
for release 1.1. Both report an estimated miss of about 0.3 ns (0.28 and
0.29 ns) on a path from a laser pad flop to its pad, before any layout.

Two mutants were drawn on the new enables. ``running`` stuck at 1 in the
March gate's enable was proved equivalent, and ``running`` inverted in the
condition of MBIST_FAIL's load was caught by the run with a planted fault.
The one survivor, grid_seen inverted, is on a free-clock pair-condition
register that this change left as it was, and it also survived on release
1.1.

Open and unchecked
------------------

* The savings are estimates from the plan's per-flop figure. No layout was
  built, so neither the power report nor the clock tree below the gates was
  seen, and gatesim on the final netlist, the timing of the enables and the
  scan shift simulation were not run.
* The proof of the bad case ends with no answer, not with a shown
  difference. The equivalence checker named three points that differ but
  pairs no registers in this job and has no reset, and found no trace to
  them. The check fails as it must, because only a proof passes.
* The lock check reads the locked files beside the project's folder, which
  a worktree lacks, so it was run on a copy of the committed tree.
