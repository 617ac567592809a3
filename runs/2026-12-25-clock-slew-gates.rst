Clock-path slew behind clock gates, run flowfix
===============================================

Release 2.0 adds clock gates in the loop filter, mbist, resampler and
position generator, and the tree is built below each of them. The
clock-slew check (``scripts/clock_slew.tcl``) judged every pin that carries
a clock in the timer, so a branch that the timer does not carry a clock
into, below a gate for instance, dropped out of the check without a word.

Fix
---

The check now also traces each clock from its sources through the netlist:
through pads, buffers, inverters, clock gates and muxes, to the clock pins
of registers and SRAMs, stopping only at pins that case analysis holds
constant. Every pin so found must be among the judged ones, or the check
fails. A pin below any cell other than a buffer, inverter or pad counts as
behind a gate, and the verdict gives their number. No gate is named in the
script.

Figures
-------

On ``flowfix``'s final layout, with the sign-off's parasitics:

.. code-block:: text

   PASS  func/slow_1p08V_125C: 7331 clock pins (2358 buffer and inverter, 64 gate and mux, 4889 register,
         20 SRAM), 3967 of them behind 32 clock gates and muxes, worst 0.135 ns (fall) at clkslew_187702/A
         (sg13g2_buf_4), limit 0.165 ns

Both modes and all three corners found the same 7,331 pins, the worst
0.135 ns at slow, 0.086 ns typical and 0.055 ns fast. Release 1.1's layout
gave 7,385 pins, 3,925 of them behind its 32 gates.

Two new bad cases are extra constraints read after the mode's own
(``tests/cases/clock_slew``). One disables the clock arc of every clock
gate, the other gives every pin that a gate drives a 0.4 ns edge:

.. code-block:: text

   FAIL  func/slow_1p08V_125C/network: 3967 of 7331 pins on the clock networks carry no clock in the timer,
         so their slew is not measured: clkbuf_0__00358_/A, ...
   FAIL  func/slow_1p08V_125C: 56 of 7331 clock pins over the limit (56 behind clock gates), worst 0.400 ns
         (rise) at clkbuf_0__00358_/A (sg13g2_inv_4), limit 0.165 ns; ...

The check as it was passed the first case, with 3,364 pins judged and no
note of the 3,967 it had lost. The weak-buffer case of the trunk still
fails as before. The gates of 2.0 are not in this layout yet, so the check
has not seen them.
