Run gating-units: clock gates proved unit by unit, bad cases with a counterexample
===================================================================================

Each unit that holds a power-group gate is now checked on its own. The unit is
synthesized alone with the level's defines, and a copy of its netlist is made
in which the gate cells named by ``GATING_PATTERNS`` are plain wires from
clock to gated clock. The equivalence checker compares the open copy with the
gated netlist twice. From reset, the unit's resets are low for one clock tick
and every other input is free, with ``scan_en`` held at 0, and the outputs and
SRAM pins are compared. From a common state, every register is paired with
its namesake and the two copies are compared one edge on from any state that
they share. ``make gating-units`` runs both for the 16 gates of the seven
units, and ``make gating-proof-bad-case`` runs both for each case of
``tests/cases/gating`` on its unit.

Cause
-----

The three bad cases drop a load condition from one enable each. On the whole
chip the proof of each case had ended with no answer after about 8 minutes,
which the old target counted as a refusal. That showed the proof refusing
the case, not finding the fault. A bounded run of the whole chip from reset
does not reach these faults either, because a missing third-done condition
first acts about 2,900 cycles after lock.

Fix
---

On its unit, with the unit's inputs free, each fault is a few cycles away,
and from a common state the register behind the gate differs one edge on.
Both runs end with a counterexample in about a second, except the line
store's run from reset, whose trace is 849 cycles long and takes about
15 s.

The comparison is made on the synthesized unit against its open copy. The
checker reads a library gate cell as the enable of its registers only in a
netlist and does not take a word-level reference of the RTL as the gated
side. With the same netlist on both sides, the gate cells are the only
difference, so any difference found is the gate's. The link from the RTL to
the chip's netlist stays with the whole-chip gating proof and the
equivalence check, which are unchanged. In a trial outside the targets, the
open RTL of each unit against its gated netlist, from reset,
also passed for all seven units at 8 lags.

A bounded check to a few cycles was the first plan. The checker has no
setting for a depth, and both of its runs used here end with a proof or with
a trace, so no open tool was needed as a stand-in, and the good units are
proved rather than bounded to a depth. The tools README (section "Gates
unit by unit") holds the checker's own lines and settings.

What the passes prove
---------------------

* From reset: for every sequence of the unit's inputs after one tick of its
  resets, in functional mode, the gated unit's outputs and SRAM pins equal
  those of the open copy at every cycle. Because the inputs are free, this
  holds for whatever the rest of the chip drives.
* From a common state: from any state shared by the two copies, every
  register behind the gates takes the same value on the next edge, so by
  induction the two copies never differ. This is register by register and
  does not depend on reset, but the checker's guard against pulses on
  clocks and resets is off in this run (with all state free, it takes a
  data pin of mbist's start_previous for a control that may pulse).

Neither run covers scan mode (``scan_en`` is held at 0), glitches on the
ring's two clocks, or the chip's netlist itself, which the whole-chip proof
covers.

Bad cases
---------

A frame is half a clock period. The reset tick takes frames 0 and 1, so a
difference in frame F from reset appears F/2 - 1 cycles after the reset
tick. From a common state, frame 1 is the first edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Unit
     - From reset: point, trace depth in frames (cycle)
     - From a common state: register, frame
   * - datapath_without_third_done
     - loop_filter
     - hold_addr[0], frame 6 (cycle 2)
     - state[0], frame 1
   * - even_enable_without_cycle4
     - resampler
     - smp_dir, frame 16 (cycle 7)
     - w2_cycle5[0], frame 1
   * - write_without_sweep_start
     - line_store
     - g_bank[0].u_ram A_REN (an SRAM pin), frame 1700 (cycle 849)
     - complete_order[2], frame 1

The figures are the same at 8 and 16 lags, and each case records its two
frames on its ``# differs`` lines. The target fails if a run proves the
unit, ends with no answer, or differs in another frame, and if the register
named from a common state is not behind the case's gate. The loop filter's
lines::

  gating-units: datapath_without_third_done: loop_filter (FORTEPIANO_LAGS=8), from reset: exit 1, 0.7 s
    difference at hold_addr[0] in frame 6
    counterexample in frame 6, as recorded
  gating-units: datapath_without_third_done: loop_filter (FORTEPIANO_LAGS=8), from a common state: exit 1, 0.5 s
    difference at state[0]$_DFFE_PN0P_:data in frame 1
    counterexample in frame 1, as recorded

The cycle in which the gated register itself first differs from reset was
not read. The trace's waves do not hold every net (in the loop filter's
trace hold_addr never changes in either copy), so only the checker's own
frame is used.

Good units
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers behind them
     - From reset
     - From a common state
   * - loop_filter
     - u_gate_datapath
     - 479
     - proved
     - proved
   * - mbist
     - u_gate_march
     - 43
     - proved
     - proved
   * - resampler
     - u_gate_odd_stages, u_gate_even_stages
     - 740
     - proved
     - proved
   * - position_gen
     - u_gate_slot, u_gate_between_slots, u_gate_half
     - 165
     - proved
     - proved
   * - correlator
     - u_gate_input, u_gate_luma, u_gate_point, u_gate_even, u_gate_fetch,
       u_gate_hold_data
     - 184 (185 at 16 lags)
     - proved
     - proved
   * - line_store
     - u_gate_write, u_gate_count
     - 83
     - proved
     - proved
   * - reg_ring
     - u_gate_control
     - 64
     - proved
     - proved

Only loop_filter and correlator take ``FORTEPIANO_LAGS``, but every unit is
run at both levels. No run has a depth, since each pass is a proof. Each
run took 0.1 to 3.3 s. The last lines of the target at 16 lags::

  gating-units: reg_ring (FORTEPIANO_LAGS=16), 64 registers behind u_gate_control.u_cell, from reset: exit 0, 0.2 s
  gating-units: reg_ring (FORTEPIANO_LAGS=16), 64 registers behind u_gate_control.u_cell, from a common state: exit 0, 0.1 s
  gating-units: PASS: 7 units proved equivalent

Run times
---------

Commit e3b6188, one job at a time, with synthesis and the checker each on
one thread. The checker still runs threads of its own, about 2.1 cores on
average in the bad-case target and about 2.4 in the line store's case.

.. list-table::
   :header-rows: 1

   * - Target
     - 8 lags
     - 16 lags
   * - ``make gating-units``
     - 13.6 s
     - 21.0 s
   * - ``make gating-proof-bad-case``
     - 19.7 s
     - 21.2 s

Before, the whole-chip proof of one case took about 8.5 minutes and ended
with no answer.

Checks seen to fail
-------------------

The good target fails on each case of ``tests/cases/gating``, because the
bad-case target runs the same check on them. The bad-case target was seen
to fail three ways on copies of the cases that were not kept: a case whose
edit only adds a term to the loop filter's enable was proved in both runs
("proved equivalent, the fault was not found"), cases that recorded frame 0
failed on their frames, and the line store's case with a 2 s budget ended
with no answer from reset and failed.

Open and unchecked
------------------

* The new steps of ``.ci/run`` and the targets added to ``make signoff``
  were not run through those entry points, only by ``make`` directly.
* The recorded frames depend on the trace that the checker finds. A later
  version may find another trace and fail the target, after which the
  case's lines must be checked and renewed.
* Gates outside ``GATING_PATTERNS`` (the correlator's window, product, sum
  and hold gates, the ring's shadow and hold gates, the line store's capture
  and transport gates and the pixel FIFO's) are not checked here, as
  before.
* The design review's rows P1 and P3 still name ``make gating-proof`` as the
  run that must refuse these cases.
