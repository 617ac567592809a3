Fortepiano-LBS specification
============================

Fortepiano-LBS sits between a host's video output and a three-channel laser
driver in a head-up display whose mirror resonates near 18 kHz and draws one
line in each direction. Pixels arrive on the west pads at up to 40 Mpixel/s
and are held in a four-line store. A position generator locked to the mirror
maps each output sample onto the line through the sine scan law, and a
four-tap cubic resampler produces one RGB sample every two core cycles
(60 Msample/s), which leaves on the east pads with a forwarded 60 MHz clock.
A correlator compares the luminance gradient of each forward line with the
reverse line that follows it, and a loop corrects the position generator so
that the two directions pair up on the screen.

The pad ring is in ``fortepiano_chip`` and the logic in
``fortepiano_core``. Ports, ring registers and the outcome of colliding
requests are listed in :doc:`interface`. This is release 2.3. Its pairing
loop takes gradient points of eight samples and carries an expected
residual from pair to pair (`Expected residual`_), its phase lock reaches
the low end of the mirror band, and its laser group's reset asserts on
clk_core edges. Release 2.1 added the ambiguity rule for content that
repeats within the correlator's window (`Ambiguous thirds`_), release 2.2
restored the layout's margins, and release 2.0 was the low-power respin of
release 1.1 (`Clock gates`_, `Power`_). The changes are listed in `Changes
from release 2.2`_, `Changes from release 2.0`_ and `Changes from release
1.1`_.

Products
--------

One RTL gives two products, which differ only in ``LAGS``, the number of
parallel lags in the correlator. The chip at LAGS = 8 is the main
product. The derivative ``fortepiano_lags16`` runs the planned 16 lags,
for mirrors with more phase drift and hosts that step PHASE_OFFSET further
than the main product can follow. Each product is one flat sign-off level
with its own design description, sign-off configuration and build folder.
Release 2.3 is a release of both levels, each rebuilt on the outline that
was frozen for it in release 2.0 and the derivative:

.. list-table::
   :header-rows: 1

   * - Level
     - LAGS
     - Design description
     - Sign-off configuration
   * - ``fortepiano``
     - 8
     - ``design.json``
     - ``signoff/fortepiano.toml``
   * - ``fortepiano_lags16``
     - 16
     - ``designs/fortepiano_lags16.json``
     - ``signoff/fortepiano_lags16.toml``

The define ``FORTEPIANO_LAGS`` in each design description, for the design
and for the testbench, sets the default of LAGS in ``fortepiano_chip``,
``fortepiano_core``, ``correlator`` and ``loop_filter`` and the LAGS
constant of the reference model's package. The define is needed because
the sign-off's testbench does not override parameters and a package takes
none. The flow's targets build the 8-lag level unless they are given
``LEVEL=fortepiano_lags16``, and ``make signoff`` builds and signs off
both levels.

The pinout, package, SRAMs, clocks, modes, board budgets, register map,
reset values and load points are the same in both. A host sees the
derivative only in a wider capture range and in the number of pairs that
the loop takes to settle after a step (`Capture range`_). Inside the chip
the correlator and the die grow (`LAGS`_, `Die outline`_). Where a figure
of this document depends on LAGS, it is given for both products.

Data flow
---------

.. code-block:: text

   vid_* --> video_in --> pixel_fifo --> line_store (8 x 512x32 SRAM)
                 vid_clk   |  clk_core        |
                                              v
   mir_zc --> position_gen --(strobe)--> tap reads --> resampler --> laser_out --> las_*
                  ^                                        |
                  |                                        v
             loop_filter <------- correlator (2 x 256x32 profile SRAM)

   ring_* <--> reg_ring (ring_clk) <--> control and status (clk_core)
   mbist: March C- on all ten SRAMs through their BIST ports

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 50 18

   * - Unit
     - Clock
     - Function
     - Cells (estimate)
   * - ``video_in``
     - vid_clk
     - DDR capture of 12-bit halves into 24-bit pixels, line start from DE, HSYNC and VSYNC
     - 800
   * - ``pixel_fifo``
     - vid_clk to clk_core
     - asynchronous FIFO, 16 words of pixel plus line-start flag, Gray pointers
     - 1,000
   * - ``line_store``
     - clk_core
     - slot states of the four-line ring, write addressing, tap reads, read capture, tap transport
     - 3,000
   * - ``position_gen``
     - clk_core
     - phase lock to mir_zc, sweep and window sequencing, sine scan law with corrections, grid offset
     - 4,500
   * - ``resampler``
     - clk_core
     - Catmull-Rom weights, 4 taps x 3 colours, round and clip
     - 6,000
   * - ``laser_out``
     - clk_core
     - pad flops, las_clk toggle flop, blanking, scan-out muxes
     - 300
   * - ``correlator``
     - clk_core
     - luminance, gradient points, profile store, LAGS truncated Baugh-Wooley multipliers and sums, holding bank
     - 12,000 at LAGS = 16
   * - ``loop_filter``
     - clk_core
     - peak pick and acceptance, parabolic interpolation, residuals, two PI filters
     - 2,000
   * - ``reg_ring``
     - ring_clk and clk_core
     - serial register ring, control shadow and update handshake, status capture
     - 1,500
   * - ``mbist``
     - clk_core
     - March C- on all ten SRAMs, pass/fail per SRAM
     - 1,500
   * - ``resets``
     - all
     - reset synchronizers, soft resets, test-mode bypass
     - 300

The sizing parameter is ``LAGS``, the number of parallel lags in the
correlator (8 to 24, even). The plan estimated about 650 cells a lag, and
the first synthesis measured about 1,775 (see `LAGS`_). Each lag widens the
search window by one point. Release 2.0 takes the value that comes nearest
32,000 cells and the derivative the planned 16, as `Sizes and margins`_
records.

Notation
--------

All arithmetic is on integers. ``>>>`` is an arithmetic (floor) shift right,
``>>`` a logical shift of a non-negative value, ``trunc(a / b)`` integer
division rounded toward zero, and ``clamp(x, lo, hi)`` limits x to the range.
A phase is an unsigned 32-bit number of 2^-32 turn, and ``signed(x)`` reads a
32-bit phase as two's complement. Q8 means a value in units of 1/256.

Clocks and timing base
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func period
     - shift period
   * - ``clk_core``
     - pad clk_core
     - 8.333 ns (120 MHz)
     - 40 ns
   * - ``las_clk``
     - port las_clk, clk_core divided by 2 in laser_out
     - 16.666 ns
     - 80 ns
   * - ``vid_clk``
     - pad vid_clk
     - 25 ns (40 MHz)
     - 40 ns
   * - ``ring_clk``
     - pad ring_clk
     - 100 ns (10 MHz)
     - 40 ns

vid_clk, ring_clk and clk_core are asynchronous to each other. las_clk is a
toggle flop on clk_core (``las_clk_q``). Every clk_core edge is either an
edge where las_clk rises (las_clk_q is 0 before it) or one where it falls.

The sample grid follows las_clk. A *sample slot* is a clk_core edge where
las_clk rises. The position strobe of every sample is registered on a sample
slot, and the laser pad flops load only on edges where las_clk falls, exactly
11 clk_core cycles after the sample's strobe. So each sample is driven at the
pad for one las_clk period, launched by the falling edge and centred on the
next rising edge, where the laser driver samples it.

Clock-path slew
~~~~~~~~~~~~~~~

The sign-off holds the registers' clock pins to 150 ps at the typical
corner, but the tree is built and repaired at the slow corner, so the
constraints give the slow-corner limit that keeps the typical one. Every
transition table of the tree's buffers, inverters and clock gate is at least
1.17 times slower at the slow corner than at the typical one for the same
input slew and load, and the slow corner's extraction gives the wires 12%
more capacitance with the same resistance. A pin's slew at the slow corner
is therefore at least 1.12 times its slew at the typical corner, however
much of it comes from the wire, and 150 ps x 1.12 = 168 ps. Both modes set
``set_max_transition 0.165 -clock_path`` on every clock. In practice the
margin is larger, because the cells dominate: on run rel6 the worst register
clock pin had 81 ps at the slow corner and 53 ps at the typical one.

The limit holds at every corner, for every pin of the tree from the
core-side output (p2c) of each clock pad to the clock pins of the registers
and SRAMs. A pad's pin on the bond pad carries the edge of the board's
driver, which the constraints model with ``set_driving_cell``, and is not
held to it.

The three clock pads (clk_core, vid_clk, ring_clk) miss the limit at the
slow corner at p2c, and no load can mend it. The kit's Liberty gives
sg13g2_IOPadIn's p2c a falling edge of 208 ps (10% to 90%) into 0.024 pF,
the smallest load of its table, rising by 1.68 ps for each fF; the timer
extrapolates below the table, to 167.5 ps with no load at all. The
derivation above does not hold for this cell, whose falling edge is about
1.6 times slower at the slow corner than at the typical one. At the
typical corner these pins meet both the limit and the 150 ps of the
registers' clock pins. The figures of the layouts are in the README's
known issues.

Clock gates
~~~~~~~~~~~

Every clock gate is the wrapper ``clock_gate`` around sg13g2_slgcp_1, with
its test enable on scan_en, so a scan shift opens all of them. A gate may
only cover registers that load on no edge where its enable is low, because a
shut gate must never stop a change. For each group this follows from the
load conditions in the RTL, as the tables give, and not from the unit's
duty. The enable of each new gate is a flop or a small decode of flops, so
its path is short and the gate can sit at the root of its group's subtree. The clock tree is
built below the gates, so the buffers behind a shut gate stop as well.

Release 2.0 has 47 gates in front of 3,708 of its 4,891 flops (at
LAGS = 8). The derivative has the same gates in front of 4,860 of its 6,043
flops, because its 1,152 added flops are all lag registers (144 a lag)
behind the correlator's window, product, sum and holding gates. Release
2.1 adds no gate. Its RTL has 32 flops more than 2.0's at either LAGS, 20
in the loop filter and 12 in the ring, and 15 of them load behind the gates
that their units already had, as the counts below give. The 16 gates that
are new in 2.0 come first, with their instance names below ``u_core``:

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - Gate
     - Enable
     - Registers behind it (flops)
     - Why they load only while it is open
   * - ``u_resampler.u_gate_odd_stages``
     - ``tap_strobe``, ``in_flight[3]``, ``in_flight[5]`` or
       ``in_flight[7]``
     - flags_cycle2, 4 and 6, the output flags, t_cycle2,
       t_squared_cycle2, the four weights, pair_lo, pair_hi, and each
       colour's product0 to product3 and clipped (384)
     - Each stage loads only at the end of its own cycle of the sample (1,
       3, 5 or 7), under that cycle's flag, and the enable is the OR of
       those flags.
   * - ``u_resampler.u_gate_even_stages``
     - ``in_flight[2]``, ``in_flight[4]`` or ``in_flight[6]``
     - flags_cycle3, 5 and 7, t_cycle3, t_squared_cycle3, t_cubed_cycle3,
       the cycle-5 weights, and each colour's p0_high to p3_high, p0_low
       to p3_low and sum (356)
     - As for the odd stages, in cycles 2, 4 and 6. Samples are two
       cycles apart, so no stage of one gate loads on an edge of the other.
   * - ``u_position_gen.u_gate_slot``
     - ``coming_slot``
     - theta_top, magnitude, negative_3, negative_4, quadratic, and the
       strobe register's idx, frac, s_dir, s_first, s_last, s_lock and
       window_lock (74)
     - They load only on sample slots, under coming_slot, which equals
       slot in every cycle after reset.
   * - ``u_position_gen.u_gate_between_slots``
     - not ``coming_slot``
     - sine, slope, fine, negative_2, gain_term, nl_term (67)
     - They load only on the edges between sample slots.
   * - ``u_position_gen.u_gate_half``
     - ``inc_loaded``
     - half (30)
     - half is loaded from inc, which changes only in reset and at an edge
       event. inc_loaded is set on the edge after each edge event and in
       reset.
   * - ``u_loop_filter.u_gate_datapath``
     - ``state`` not IDLE, ``third_done`` or ``pair_start``
     - state, step, third, hold_addr, the peak search with its rising
       flag, the divider with the ratio's sign and verdict, third_lag, the
       residuals, the PI terms and integrators, CORR_PHASE, CORR_NL,
       ACCEPTED, AMBIGUOUS and RESIDUAL (487)
     - In IDLE only a pair start, which starts PREDICT, or a done third
       loads anything. step and hold_addr are zeroed on the way into IDLE,
       not in it.
   * - ``u_mbist.u_gate_march``
     - ``state`` not IDLE, or ``mbist_start`` differs from
       ``start_previous``
     - state, element, second, address, start_previous, the BIST port
       registers, the read check, MBIST_BUSY, MBIST_DONE, MBIST_PASS,
       MBIST_REFUSED and MBIST_FAIL (44)
     - start_previous loads only on a change of the request, and every
       request, accepted or refused, is such a change. The engine loads
       only in a test or on an accepted start, the read check and
       MBIST_FAIL only in a test.
   * - ``u_correlator.u_gate_input``
     - ``smp_valid``
     - in_rgb, in_dir, in_first, in_last, in_lock (28)
     - They load only with a sample, and are read only while in_valid is
       high in the cycle after.
   * - ``u_correlator.u_gate_luma``
     - ``window_step``: ``in_valid`` with ``in_first`` or ``window_open``
     - window_open, sample_count, y_luma, y_index, y_dir (40)
     - They load only on a sample that opens or continues a window, and
       y_take, which reads the luminance stage, needs such a sample.
   * - ``u_correlator.u_gate_point``
     - ``y_take``
     - group_sum, point_value, point_index, point_forward (44)
     - y_take is their load condition.
   * - ``u_correlator.u_gate_even``
     - ``point_valid``, ``point_forward`` and ``point_index[0]`` low
     - even_value (16)
     - The enable is its load condition.
   * - ``u_correlator.u_gate_fetch``
     - ``point_valid``, ``issue_wait``, fetch credit left, or
       ``fetch_step`` not 0
     - fetch_index, fetch_credit, fetch_step, mem_addr (25)
     - Every load needs a point, a waiting issue, credit or a read step.
   * - ``u_correlator.u_gate_hold_data``
     - ``third_done_q``, or ``hold_addr`` not 0
     - hold_data (32)
     - The loop filter reads it only in its scan, which addresses word 0
       in the cycle after third_done and then counts hold_addr up from 0.
   * - ``u_line_store.u_gate_write``
     - ``fifo_valid`` or ``sweep_start``
     - write_pixel, write_addr_q, write_data_q, slot_state,
       complete_order (59)
     - The writer acts only on a FIFO word and the reader only at a sweep
       start. The write address and data load only with a FIFO word.
   * - ``u_line_store.u_gate_count``
     - a FIFO word with the line-start flag, or ``sweep_start``
     - DROPS, REPEATS, DISCARDS (24)
     - A drop or a discard needs a line start and a repeat a sweep start.
   * - ``u_reg_ring.u_gate_control``
     - ``update_flip``
     - the control registers (64)
     - They load only when the synchronized update toggle flips.

The other 31 gates come from release 1.1, except its single datapath gate
of the resampler, which the two phase gates replace. Their registers have no
load condition of their own, so the gate's enable is their load enable:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Gate
     - Enable
     - Registers behind it (flops)
   * - ``u_pixel_fifo.g_word[i].u_gate``, 16 on vid_clk
     - a push into word i
     - word i (25 each)
   * - ``u_reg_ring.u_gate_shadow``, on ring_clk
     - ``ring_load``
     - the control shadow (64)
   * - ``u_reg_ring.u_gate_hold``
     - ``update_flip``
     - the status hold register (93)
   * - ``u_line_store.g_bank[n].u_capture_gate``, 8
     - a read of bank n in the cycle before (``access_slot_q``)
     - bank n's capture flops (24 each)
   * - ``u_line_store.u_transport_gate``
     - ``capture_valid_q``
     - tap_lo, tap_hi (48)
   * - ``u_correlator.u_gate_window``
     - ``shift``
     - the lag window (16 x LAGS)
   * - ``u_correlator.u_gate_product``
     - ``issue``
     - the carry-save products (64 x LAGS)
   * - ``u_correlator.u_gate_sum``
     - ``sum_enable`` or ``sum_clear``
     - the lag sums (32 x LAGS)
   * - ``u_correlator.u_gate_hold``
     - ``copy_enable``
     - the holding bank (32 x LAGS)

These registers stay on the free clock, because they load on edges that no
gate of their unit would pass, or because a gate would cost timing margin:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Registers (flops)
     - Why they stay on the free clock
   * - loop filter: lock_held, lock_history, lock_at_last, grid_seen,
       grid_value and the copies gains, peak_floor and ratio_code (49),
       third_accept and third_ambiguous (6)
     - They follow the lock in every cycle and load at pair starts, sweep
       starts and the arrival of grid_lag, mostly while no update runs and
       the datapath gate is shut. Behind it lock_held would stay 0 after
       reset, so no pair would ever be measured, and LOOP_GAINS would
       never reach the filters.
   * - mbist: any_one, all_one (20)
     - They reduce the SRAM outputs on every edge and held the chip's worst
       internal setup end (+0.277 ns at the slow corner in release 1.1). On
       the free clock the clock path they share with the SRAM pins is
       credited against the OCV derate (0.154 to 0.247 ns in release 2.0,
       with the common point 2 to 11 cells above the pins). Behind a gate
       near the root that credit would fall to about 0.1 ns.
   * - scan law: product_top, product_sticky (18)
     - The shared multiplier takes the square on one phase and the gain
       product on the other, so they load on every edge.
   * - scan law: flags, gain_delay, nl_delay (168)
     - Delay lines that shift on every edge.
   * - position_gen: phase (32)
     - The accumulator adds inc on every edge.
   * - laser_out: las_clk_q, las_valid_q, las_data_q (26)
     - The toggle flop and the 25 pad flops share one balanced, ungated
       branch, because the laser data must reach the pads within
       0.58 ns of las_clk falling (`Timing budgets`_).
   * - SRAM clock pins, and the correlator's capture flops at the profile
       banks' pins (64)
     - The SRAM read leaves about 1.2 ns for the wire at the slow corner,
       so the clock pins and the capture flops are balanced against each
       other. The line store's capture flops keep the gates that they had
       in release 1.1.

The flops of the enables themselves (in_flight, coming_slot, inc_loaded,
third_done_q, y_take and the like), the synchronizers and the FIFO pointers
also stay on the free clock. A few groups that load seldom were not gated in
this release: the copies of GAIN, PHASE_OFFSET and the corrections, inc,
the start offsets and the grid divider in position_gen, and the transport
and staging registers of laser_out, which reset synchronously, so that a
gate in front of them would have to stay open in reset.

Gated registers keep their resets. rst_n and both soft resets reach them
asynchronously through the reset synchronizers, so a shut gate does not
delay a reset. Note that a simulation whose rst_n is low from time 0 has
no reset edge, and a gated register then takes its reset value only on a
clock edge in reset. For this reason u_gate_half is held open in reset
(inc_loaded resets to 1), so that half is known from the first edge.
u_gate_between_slots is shut in reset (coming_slot resets to 1), so the
scan law's stages 2 and 6 stay unknown in such a simulation until the
second edge after reset, before any sample is valid.

Assertions in the RTL watch each gate of 2.0 in every simulation: that its
registers hold while it is shut (``a_write_phase``, ``a_point_phase`` and
the like), that it opens only on its phase of the sample
(``a_odd_stages_phase``, ``a_even_stages_phase``, ``a_slot_phase``,
``a_between_slots_phase``), or that its gated clock pulses only with its
enable (``a_datapath_clock``, ``a_march_clock``). Synthesis drops them.

Video input
-----------

The host sends RGB 8:8:8 as two 12-bit halves per vid_clk period.

.. list-table::
   :header-rows: 1

   * - Signals
     - Launched by the host at
     - Captured by video_in at
   * - ``vid_data`` = {R[7:0], G[7:4]}, ``vid_de``, ``vid_hsync``, ``vid_vsync``
     - rising edge of vid_clk
     - the following falling edge
   * - ``vid_data`` = {G[3:0], B[7:0]}
     - falling edge of vid_clk
     - the following rising edge

Each input is valid from 6.0 ns after its launch edge until 1.0 ns after the
next edge. A pixel is the first half with the second half that follows it.
DE, HSYNC and VSYNC are active high and belong to the pixel whose first half
they travel with.

Line framing in video_in works on whole pixels:

* VSYNC high ends the line in progress and disarms the line start.
* HSYNC high arms the line start.
* A pixel with DE high and the line start armed is the first pixel of a new
  line. It is pushed into the FIFO with its line-start flag set, and disarms
  the line start.
* A later pixel with DE high is pushed with the flag clear, until VSYNC ends
  the line. Pixels with DE high before the first armed line start are not
  pushed.
* A pixel with DE low is not pushed.

The three are applied in that order on one pixel, so an HSYNC on a pixel
with DE high makes that pixel a line start.

The host sends 848 active pixels per line. video_in does not count pixels.

Pixel FIFO
----------

``pixel_fifo`` is an asynchronous FIFO of 16 words of 25 bits (pixel and
line-start flag), written in the vid_clk domain and read in the clk_core
domain through Gray-coded 5-bit pointers, each passed through two
synchronizer flops. The reader pops one word in any clk_core cycle in which
the FIFO is not empty. A write into a full FIFO is dropped. At 40 Mpixel/s
and one pop per 8.333 ns the FIFO never fills in operation.

Both sides of the FIFO share one reset, the OR of the video-domain reset and
the core-domain reset. Its assertion clears both pointers and both pointer
synchronizers at once (asynchronously), so no word is read after either
reset begins, and each side leaves reset through its own reset
synchronizer. Because both sides start from zero, no stale word is replayed
when one side alone was reset.

Line store
----------

Pixel x of a line (x = 0 to 847) is stored in bank ``g_bank[2*slot + x%2]``
at word ``x/2``, with R in bits 23:16, G in 15:8, B in 7:0 and bits 31:24
written 0. The eight banks are RM_IHPSG13_1P_512x32_c2_bm_bist macros behind
the wrapper ``sram_512x32``; words 424 to 511 are never used.

Each of the four slots has a state: free, writing, complete or displayed.
After reset all slots are free.

Writer, for each word popped from the FIFO:

1. A word with the line-start flag set, while a slot is writing, restarts
   that slot at pixel 0 (the interrupted line is discarded and counted in
   DISCARDS).
2. A word with the line-start flag set, while no slot is writing, takes the
   free slot with the lowest index and writes it from pixel 0. If no slot is
   free, the line is dropped (counted in DROPS) and every word up to the
   next line start is ignored.
3. A word without the flag is written at the next pixel of the writing slot.
   When pixel 847 has been written the slot becomes complete. Words after
   pixel 847, and words while no slot is writing, are ignored.

Reader, at each sweep start (see `Position generator`_), on the clk_core
edge that ends the first cycle of the sweep and from the slot states before
that edge:

1. If a slot is complete, the oldest complete slot (the one completed first)
   becomes displayed and the previously displayed slot becomes free.
2. Otherwise the displayed slot is shown again and REPEATS is incremented.
   If no slot has been displayed since reset, the sweep is blanked, which
   REPEATS does not count.

The writer never writes a displayed slot and the reader never reads a slot
that is not displayed, so a write and a read never meet on one bank. DROPS,
REPEATS and DISCARDS are 8-bit saturating counters, cleared by the core
reset. DROPS and DISCARDS count on the edge on which the store takes the
line-start word and REPEATS on the hand-over edge, so a status capture on
that same edge still holds the old count.

Position generator
------------------

Phase lock
~~~~~~~~~~

``mir_zc`` is the mirror position comparator: high while the mirror is on
the right half of its swing. Its rising edge is the centre of a forward
sweep and its falling edge the centre of a reverse sweep. It passes through
two synchronizer flops (``zc1``, ``zc2``).

The comparator may bounce. Within 2 us (240 clk_core cycles) after each
crossing its output can change level any number of times, each level lasting
at least one clk_core cycle, and outside these intervals it must not change.
We therefore count only rises that follow a long low run. ``low_cycles``
counts the consecutive cycles with zc2 = 0, stops at ``ZC_LOW_MIN`` = 1,024
(8.5 us) and clears in every cycle with zc2 = 1. An *edge event* is a cycle
with zc2 = 1 and low_cycles = 1,024. Because the count clears on every high
cycle, zc2 was 0 in the cycle before, so an edge event is always a rising
edge of zc2 (zc2 = 1 after zc2 = 0).

The value 1,024 comes from the bounce and the shortest half period of the
mirror, 26.0 us or 3,125 cycles at 19.2 kHz:

* At a rising crossing the first rise follows the whole low half period,
  less the bounce of the falling crossing before it, so at least
  3,125 - 240 = 2,885 low cycles, and it counts. The low runs inside the
  bounce are shorter than 240 cycles, so no later rise counts.
* At a falling crossing every rise inside the bounce follows a low run
  shorter than 240 cycles, so none counts.

1,024 is about four times the bounce and a third of the shortest half
period. The event thus falls on the first rise at each rising crossing, in
the same cycle as with a clean comparator.

The phase accumulator ``phase`` (32 bits) and the increment ``inc`` (32
bits) are updated on every clk_core edge:

.. code-block:: text

   if edge event:
       err   = signed(phase)
       phase = phase + inc - (err >>> 1)
       inc   = clamp(inc - (err >>> 14), INC_MIN, INC_MAX)
   else:
       phase = phase + inc

with ``INC_MIN`` = 0x00091C00 (16,679.8 Hz), ``INC_MAX`` = 0x000A8000
(19,226.1 Hz) and the reset values phase = 0, inc = 0x0009D495 (18.000 kHz).

A mirror at f needs ``inc = 2^32 * f / 120 MHz``, which is 597,716
(0x91ED4) at 16.7 kHz and 687,195 (0xA7C3B) at 19.2 kHz. Both clamps must
lie outside the band, with some room. While inc sits at a clamp the loop
cannot remove the frequency error, and the edge error settles at twice the
phase drift of one period, ``2 * T * (inc - 2^32 / T)`` for a period of T
cycles. A clamp of 0x92000 (16,708.4 Hz), for example, is 300 units above
16.7 kHz and holds the error near 2 * 7,186 * 300 = 4.3 * 10^6, which is
over the good-event limit of 2^22, so a mirror at 16,700.0 Hz never locks.
We place INC_MIN 0.12% below the band and INC_MAX 0.14% above it. This
covers a clk_core up to 0.1% away from 120 MHz (a faster clock lowers the
increment that the band needs, a slower one raises it), and the loop then
never rests on a clamp inside the band.

The lock flag ``locked`` rises at the fourth consecutive edge event with
``|err| < 2^22`` while the synchronized ``mir_lock`` (two synchronizer flops)
is high. The count of good events clears at an event with
``|err| >= 2^22``, in any cycle with the synchronized mir_lock low, when the
flag falls, and on every edge from the second rise of phase bit 31 since the
last edge event up to the next event. The last holds whether or not the
flag is set, so a comparator period that goes missing during acquisition
restarts the count as well. The flag falls when the synchronized
``mir_lock`` is low, at an edge event with ``|err| >= 2^24``, or on the edge
on which phase bit 31 rises for the second time since the last edge event,
which is 1.5 mirror periods after the last rising edge of mir_zc (one whole
mir_zc period missing). The flags, the
count, zc1, zc2 and low_cycles reset to 0, and ``half`` to ``1320 * inc`` of
the reset value. The low run is counted from the first edge after reset, so
the first edge event is the first rise of zc2 after 1,024 cycles with zc2 = 0
(the two cycles in which the synchronizer still holds its reset value count
among them). mir_zc high at the end of reset gives no edge event.

Lock time
~~~~~~~~~

Take a mirror period of T cycles, the error ``e_k`` at edge event k, and
``x_k = T * (inc - 2^32 / T)``, the frequency error over one period with the
increment that follows event k. One period later

.. code-block:: text

   e_(k+1) = e_k / 2 + x_k
   x_k     = x_(k-1) - g * e_k,      g = T / 2^14

where g is 0.44 at 16.7 kHz, 0.41 at 18 kHz and 0.38 at 19.2 kHz. The
matrix of this step, ``[[1/2 - g, 1], [-g, 1]]``, has the determinant 1/2
for every g, and its two roots are complex, so both have the magnitude
1/sqrt(2) and the error halves every two periods. The worst start is an
error of half a turn (2^31) at the first event, and nine halvings, 18
periods, bring it under the good-event limit of 2^22. The flag rises three
events later. The first event comes at most one period plus 1,026 cycles
after the release of reset (a rise just before the low run is complete,
plus the synchronizer), which is 1.14 periods at 16.7 kHz.

With mir_lock high and a mirror between 16.7 and 19.2 kHz at any starting
phase, ``locked`` must therefore rise within 23 mirror periods of the
first clk_core edge after the core reset ends, which is 1,380 us at
16.7 kHz and 1,280 us at 18 kHz. With clk_core at exactly 120 MHz and a
clean mir_zc, the RTL locked within 21.7 periods at worst (at 17.2 to
17.4 kHz) from 24 starting phases at each of 26 frequencies from 16.7 to
19.2 kHz, 100 Hz apart. The unit bench of the position generator
(``position_lock_tb``) repeats this from 16 phases at both ends of the
band and 0.1% beyond each end (16,683.3 and 19,219.2 Hz), where the latest
lock comes after 16.5 periods. When mir_lock rises while
the phase is already tracked, the flag rises at the fourth edge event with
the synchronized mir_lock high, at most four periods and two cycles after
mir_lock rises (240 us at 16.7 kHz).

Sweeps and the active window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep direction is forward while phase[31:30] is 3 or 0 and reverse
while it is 1 or 2. A sweep starts at each change of direction (the
turnarounds at -90 and +90 degrees). A *pair* is a forward sweep and the
reverse sweep that follows it, so a pair starts at the -90 degree turnaround.

The active window is 1,320 samples centred on the sweep centre (phase 0 for
a forward sweep, 2^31 for a reverse sweep). The half width is
``half = inc * 1320`` (registered from inc). At each sample slot the
generator computes ``rel = signed(phase - centre)`` for the current
direction. Outside a window, the first sample slot with
``-half <= rel < 0`` opens the window. The window then covers exactly 1,320
sample slots, including the first. For each window the generator records
the *start offset* ``f = rel + half`` of its first sample, which lies in
[0, 2*inc).

Grid offset
~~~~~~~~~~~

The reverse sample grid is in general a fraction of a sample off the mirror
image of the forward grid. With the start offsets ``f_fwd`` and ``f_rev`` of
the forward and reverse windows of one pair, the lag (in Q8 points) at which
a correctly paired image peaks in the correlator is

.. code-block:: text

   grid_lag = trunc(256 * (2*inc - f_fwd - f_rev) / (8*inc))

which lies in (-64, 64] once the phase is locked; during acquisition a
phase jump can push a start offset past 2*inc, so the value is limited to
-64 to 64. It is reported to the loop filter at the end of
each pair's reverse window, with the value of inc at the window's last
sample, and only for a pair whose two windows were both complete.

Scan law
~~~~~~~~

For a sample in a window the displayed phase is

.. code-block:: text

   theta = phase + sign_extend(CORR_PHASE) + (PHASE_OFFSET << 12)

where CORR_PHASE is the applied phase correction (28-bit signed) and
PHASE_OFFSET the ring register (16-bit signed). The sine comes from a
quarter-wave table ``SIN[i] = round(32767 * sin(pi * i / 512))`` for
i = 0 to 256, with ``SIN[257] = 32767``:

.. code-block:: text

   q   = theta[31:30]
   u   = theta[29:14]
   v   = (q == 1 or q == 3) ? 65536 - u : u
   i   = v >> 8          # 0 to 256
   f   = v & 255
   mag = SIN[i] + (((SIN[i+1] - SIN[i]) * f) >> 8)
   s   = (q >= 2) ? -mag : mag          # Q15

The position in Q8 pixels is

.. code-block:: text

   t   = ((s * s) >>> 15) - 16384
   p   = 108416 + ((s * GAIN) >>> 14) + dir * ((t * CORR_NL) >>> 15)
   pc  = clamp(p, 0, 847 * 256)
   idx = pc >> 8
   frac = pc & 255

with ``dir`` = +1 for a sample of a forward window and -1 for a reverse
one (each window keeps the direction it opened with), GAIN the ring register
(unsigned, Q7 pixels per unit of s) and CORR_NL the applied nonlinearity
correction (16-bit signed, Q8 pixels). The constant 108416 is pixel 423.5
in Q8.

The scan law runs in a pipeline. At each sample slot the generator takes
phase, half, the window state and the copies of GAIN, PHASE_OFFSET,
CORR_PHASE and CORR_NL as they are before that edge. The position strobe
register loads the resulting sample (``idx``, ``frac``, direction,
first/last flags and lock bit) three sample slots, six clk_core cycles,
later. The strobe is 1 for the one cycle after that load. sweep_start and
pair_start are registered with phase, so they are 1 in the first cycle of
the new sweep. The copies of GAIN, PHASE_OFFSET and the corrections load on
the edge that sets pair_start, so a window's samples always use the copies
of the pair it belongs to.

When corrections change
~~~~~~~~~~~~~~~~~~~~~~~

GAIN and PHASE_OFFSET, written through the ring, take effect at the first
pair start after their control load, so both sweeps of a pair are always
drawn with one value of each. The loop filter takes LOOP_GAINS, MIN_PEAK
and AMBIGUITY from copies that load at every sweep start. It decides the
thirds of a pair and updates its filters in the pair's reverse sweep with
the copies of that sweep's start, so a write that lands between the thirds
of a pair acts from the next pair. The edges of these load points, and what
happens when a control load falls on one of them, are given in the
interface's table of load points (:doc:`interface`).

The loop filter's outputs take effect two pairs after the pair they were
measured on. At each pair start the generator loads the applied corrections
from a held copy, and loads the held copy from the loop filter's current
outputs. An estimate from pair n, which is complete before pair n+1 starts,
is therefore applied from the start of pair n+2.

Read path and resampler
-----------------------

The four taps of a sample are the pixels ``idx-1``, ``idx``, ``idx+1`` and
``idx+2``, each clamped to 0 to 847. A clamped tap takes the value of the
edge pixel, and no SRAM word outside the line is read. The taps are read in
two cycles from the two banks of the displayed slot: first the pair
(idx-1, idx), then the pair (idx+1, idx+2), each pair one even and one odd
pixel.

Catmull-Rom weights in Q12 from ``T = frac``:

.. code-block:: text

   T2 = T * T
   T3 = (T2 * T) >> 8
   W0 = (-T3 + 2*T2 - 256*T) >>> 5
   W1 = (3*T3 - 5*T2 + 131072) >>> 5
   W2 = (-3*T3 + 4*T2 + 256*T) >>> 5
   W3 = (T3 - T2) >>> 5

For each colour c with tap values P0 to P3 (8 bits),

.. code-block:: text

   acc = W0*P0 + W1*P1 + W2*P2 + W3*P3
   out = clamp((acc + 2048) >>> 12, 0, 255)

and the sample is {R, G, B} = bits 23:16, 15:8, 7:0.

Pipeline from the strobe to the pad:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - position strobe (idx, frac, flags registered)
   * - 1
     - address of the first tap pair registered at the two banks
   * - 2
     - first pair read, captured in flops at the SRAM pins
   * - 3
     - second pair read and captured, first pair to the resampler
   * - 4
     - second pair at the resampler, weights ready
   * - 5, 6
     - twelve multiplies
   * - 7
     - four-product sums per colour
   * - 8
     - round and clip, resampler output register
   * - 9
     - transport across the east SRAM column
   * - 10
     - register beside the pad flops
   * - 11
     - laser pad flop, loaded on the edge where las_clk falls

Laser output
------------

``las_valid`` is high for every sample of a window while the output is
enabled: CTRL.OUT_EN is 1 after the edge on which the sample leaves the
resampler (eight edges after the edge that registers its strobe), the
sample's lock bit is 1, and the sweep is not blanked. Otherwise
``las_valid`` and ``las_data`` are 0. A control load of OUT_EN on that edge
or earlier acts on the sample, and a later one does not. A sample's lock
bit is 1 when ``locked`` is 1 both before the edge that registers its
strobe and before the edge that registers the first strobe of its window.
So loss of lock (mir_lock low or a missing mir_zc period) blanks the output
within 13 clk_core cycles of the lock flag falling, and after relock, which
happens at an edge event in the middle of a forward window, the output
resumes at the next window.

``las_clk`` toggles on every clk_core edge outside reset. The pad flops of
las_data and las_valid load only on edges where las_clk falls. In test mode
``las_data[11:0]`` carry the twelve scan outputs.

The laser group uses a synchronous reset from the core reset. An edge in
reset drives las_clk_q to 0, so a high phase of las_clk that had begun
ends one full clk_core period after it rose and no runt pulse leaves the
chip. The data flops are cleared on every edge in reset. After the core
reset ends, las_clk rises on the first edge.

Because that reset is synchronous, it must also assert on a clk_core edge.
Had rst_n reached the D pins of las_clk_q and the pad flops directly, a fall
of rst_n inside the setup and hold window of an edge could leave las_clk_q
metastable and put a runt pulse on las_clk. The laser group's reset
synchronizer therefore samples its source through two flops without an
asynchronous clear, and its output asserts two clk_core edges after the
source falls and releases two edges after it rises, on the same edge as
the datapath's reset. At power-up with rst_n low, las_clk and the laser
data may therefore change on the first two clk_core edges, and the third
edge holds them.

Correlator
----------

Points
~~~~~~

The correlator takes every output sample of a window while ``locked`` is 1,
whether or not the output is enabled (a blanked sweep gives samples of 0).
For each sample the luminance is kept at full precision,

.. code-block:: text

   Y = 77*R + 150*G + 29*B                     # 0 to 65,280

and the samples (numbered from 0 at the window start) give the gradient
point n (n = 0 to 329), centred between samples 4n+1 and 4n+2:

.. code-block:: text

   right = Y[4n+2] + Y[4n+3] + Y[4n+4] + Y[4n+5]
   left  = Y[4n-2] + Y[4n-1] + Y[4n] + Y[4n+1]
   Y[-2] = Y[0], Y[-1] = Y[1], Y[1320] = Y[1318], Y[1321] = Y[1319]
   forward:  point = (right - left) >>> 3
   reverse:  point = (left - right) >>> 3

Each point spans eight samples and overlaps each neighbour by four. A
feature narrower than a point, such as a stroke of one to four pixels,
then moves its weight from one point to the next as the line shifts by a
fraction of a point, rather than changing the sign of one point, and the
lag sums keep one peak where the lines pair. The two samples beyond each
end of the window repeat the window's first two and last two, so that a
flat line gives points of 0 at its ends too, and a bright featureless line
has no sum at all. Point n is complete with sample 4n+5, and point 329 with
the window's last sample (1319).

The reverse point is negated because the reverse sweep runs right to left.
Points are 16-bit signed (at most +-32,640) and use all their bits, so the
products below are real 16 x 16 products. Reverse point n in time order
lies at the forward position ``k = 329 - n``.

Profile store
~~~~~~~~~~~~~

The forward points of pair m are written to profile bank ``g_profile[m % 2]``
(RM_IHPSG13_1P_256x32_c2_bm_bist behind ``sram_256x32``), point 2w in bits
15:0 and point 2w+1 in bits 31:16 of word w (w = 0 to 164). During the
reverse window of the same pair the bank is read back. A forward window that
was not complete while ``locked`` marks the bank invalid, and the reverse
sweep of that pair gives no residual.

Truncated products
~~~~~~~~~~~~~~~~~~

Each product is a 16 x 16 signed Baugh-Wooley product with the partial
products of the six lowest columns dropped, as in the approximate
Baugh-Wooley multiplier of "Approximate Computing Circuits for Embedded
Tactile Data Processing" (Electronics, 2022), Section 5.1.2, whose
approximate part here is left out entirely rather than added
approximately. For inputs a and b the product is exactly

.. code-block:: text

   D = sum of a[i]*b[j]*2^(i+j) over i + j < 6       # 0 to 321
   mul(a, b) = (a*b - D) / 64                         # exact, 26-bit signed

since every kept partial product, including the inverted sign terms and the
constants of the Baugh-Wooley form, lies in column 6 or above. With points
of at most 32,640, ``|mul| < 2^24`` and the sum of 110 terms stays below
1.9 * 10^9, inside a 32-bit signed accumulator, which therefore never wraps.

Lags and thirds
~~~~~~~~~~~~~~~

Lag l (l = 0 to LAGS-1) has the offset ``d = l - LAGS/2`` points. The line is
cut into thirds by forward position: third t holds k = 110t to 110t+109.
For each third and lag

.. code-block:: text

   S[t][l] = sum over k in third t of mul(R(k), F(k + d))

where R(k) is the reverse point at position k, F(j) the stored forward point
j, and F(j) = 0 for j outside 0 to 329. Reverse points arrive with k falling,
so third 2 completes first, then third 1, then third 0. Each reverse point is
multiplied by all LAGS forward points at once. At the end of each third the
LAGS sums are copied into a holding bank and the accumulators clear, so the
loop filter reads all three thirds of the pair. The correlator also keeps
two flags from each pair start, set by a point other than 0 at k = 110 to
219 in the forward and in the reverse sweep, which tell the loop filter
whether the pair's middle third had detail in both lines (`Expected
residual`_).

The offsets run from -4 to +3 points at LAGS = 8 and from -8 to +7 points at
LAGS = 16. The loop filter reads a third's sums from the holding bank while
the next third accumulates, which takes 110 points, about 880 cycles. At 16
lags it reads 16 sums instead of 8 and still finishes long before that.
hold_addr and the loop filter's step counter have five bits in both
products, and the interpolated lag L (`Peak pick`_) stays within -2,175 to
+1,919 in Q8 at 16 lags, so RESIDUAL and the PI filters keep their widths.

A correctly paired image peaks at ``d = grid_lag / 256`` (see
`Grid offset`_).

Loop filter
-----------

Peak pick
~~~~~~~~~

For each third, ``l*`` is the lowest lag with the largest S (signed). The
third passes the peak rules only if all of these hold:

* ``1 <= l* <= LAGS-2`` (the peak is inside the search window),
* ``S[l*] > S[l*+1]`` (it is a strict peak; ``S[l*] > S[l*-1]`` holds since
  l* is the first maximum),
* ``S[l*] >= MIN_PEAK * 2^20``.

A third is *accepted* when it passes the peak rules, is not ambiguous
(`Ambiguous thirds`_) and its pair's expected lag does not lie outside the
window (`Expected residual`_). With AMBIGUITY = 0 a third is accepted when
it passes the peak rules and its pair is not outside. A black or
featureless third has equal sums and is never accepted. MIN_PEAK and
AMBIGUITY are the loop filter's copies, which load at every sweep start
(`When corrections change`_), so all three thirds of a pair are decided
with the values of its reverse sweep start. The interpolated lag of an
accepted third, in Q8 points, is

.. code-block:: text

   a = S[l*-1], b = S[l*], c = S[l*+1]
   L = (l* - LAGS/2) * 256 + trunc(128 * (c - a) / (2*b - a - c))

where the fraction lies in (-128, 128).

Ambiguous thirds
~~~~~~~~~~~~~~~~

Content that repeats within the search window, such as evenly spaced bars,
dashed lines or text at a steady pitch, gives lag sums with peaks one
period apart. The peak rules cannot tell the true peak from such an alias,
so a third could be accepted a whole period or more from the pairing and
the loop would walk the lines apart or hunt between aliases. A third whose
second peak comes too close to its first is therefore called ambiguous and
is not accepted.

Ambiguity is judged only on a third that passes the peak rules, so
``S[l*] >= MIN_PEAK * 2^20``, which is positive for MIN_PEAK >= 1. A
*secondary peak* is a lag l with ``|l - l*| >= 2`` whose sum is not below
either neighbour inside the window. An end lag (0 or LAGS-1) is compared
with its one neighbour. S2 is the largest sum of a secondary peak. With
CTRL.AMBIGUITY = c, from 1 to 7, the third is ambiguous when

.. code-block:: text

   128 * S2 >= N[c] * S[l*]

that is ``S2 >= (N[c] / 128) * S[l*]``, evaluated exactly for either sign
of S2. The values N[c] are given with the field in :doc:`interface`. A
negative S2, or a third without a secondary peak, is never ambiguous by
this ratio.

With AMBIGUITY from 1 to 7 a third is also ambiguous when its sums
alternate about the peak, that is when the peak's curvature exceeds 128/37
of the peak:

.. code-block:: text

   a = S[l*-1], b = S[l*], c = S[l*+1]
   128 * b < 37 * (2*b - a - c)         # a + c below -1.46 b

A period of two points makes the sums change sign from lag to lag, so both
neighbours of the peak lie deep below zero. Far from the pairing such a
grating has all its peaks in the window, but the sine scan's chirp weakens
them unevenly, so the largest secondary peak can read as little as a third
of the peak while the neighbours stay deep. The bound lies between the two
sets of the bench's ratio logs (`Ratio codes`_): in third 1 of ordinary
content at the pairing ``a + c`` stays at or above -1.16 b, and in third 1
of a 2-point grating at or below -1.90 b. With AMBIGUITY = 0 no third is
ambiguous.

The thirds of every measured pair fall into three kinds, which the status
words report:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Third
     - Accepted (word 5)
     - Ambiguous (word 6)
   * - passes the peak rules, not ambiguous
     - 1
     - 0
   * - passes the peak rules, ambiguous
     - 0
     - 1
   * - fails a peak rule (black, featureless, peak at an end lag or below
       MIN_PEAK * 2^20)
     - 0
     - 0

A black or featureless third has equal sums and l* = 0, so it fails the
peak rules and is neither accepted nor ambiguous. The host can therefore
tell a pairing that is held on periodic content from one that is lost. The
neighbour test keeps smooth content accepted. Its broad main lobe can have
sums well above N[c]/128 of the peak two or three lags out, but they fall
away from l*, so none of them is a secondary peak. Two thirds at 8 lags,
with their sums in units of 2^20, show the difference:

.. code-block:: text

   lag            0    1    2    3    4    5    6    7
   periodic      10   60   20   15  100   30    5   70    l* = 4, peaks at 1 and 7, S2 = 70
   smooth        20   50   80  100   90   70   40   10    l* = 3, no secondary peak

Since 128 * 70 = 8,960, the periodic third is ambiguous at every code with
``N[c] <= 89``, codes 1 to 4 and the recommended code 2 among them. In the
smooth third lag 5 holds 70% of the peak, but it lies below lag 4, so the
third is accepted at every code.

An ambiguous third 1 leaves the pair without a measured phase residual,
and an ambiguous outer third the nonlinearity residual invalid
(`Residuals and PI filters`_). The PI filters and CORR_PHASE then hold, and
the image keeps the pairing that it had until the content changes, except
that the phase filter goes on with the expected residual where the loop
has a trusted anchor and the pair's expected lag lies away
from the pairing (`Expected residual`_). A PHASE_OFFSET step on held
content is therefore carried off like a step on any other content. When
the content stops being periodic, its thirds are accepted again and the
loop resumes from the held correction, settling as after any other step.
A misalignment that arose while the pairing was held without such an
anchor is then seen like any other step, and one beyond the capture range
is a loss (`Capture range`_).

The ratio sees an alias only while two peaks of the pattern lie in the
window. For l* from 1 to LAGS-2 that is sure for periods of 2 to LAGS/2
points, 4 at 8 lags and 8 at 16, because another peak then lies one period
below l* or one period above it inside the window. For a period of 2
points the alternation test holds the third even where those peaks read
below the ratio. A grating of a longer
period that is misaligned by one period shows a single clean peak in the
window. After a PHASE_OFFSET step with a trusted anchor the pair is outside
(`Expected residual`_); without one the peak is accepted on that alias. At
8 lags a grating of 5 points one period off (a PHASE_OFFSET step of about
+3,145 at 18 kHz) has its true peak at d = -5, outside the window, and its
alias at l* = 4, so the loop then holds the lines 5 points apart. In the
testbench, with no trusted anchor, six reads of such a grating at 8 lags
gave 2 thirds 1 accepted on the alias, 3 ambiguous and 1 neither, and at 16
lags 0, 5 and 1. No read was accepted elsewhere, and the pairing stayed one
period off in every case. The integration notes give the host's guidance
for such content (:doc:`integration`).

A paired grating can also fail the peak rules. At 8 lags a 3-point grating
has its aliases at 97% to 99% of the peak, and in 2 of 4 reads the alias at
an end lag was the largest sum, so third 1 was neither accepted nor
ambiguous. A host that sees this for three pairs takes it for a loss.

Ratio codes
~~~~~~~~~~~

The seven codes and their N[c] are tabled with the field in
:doc:`interface`, and code 2 (N = 48, a ratio of 0.375) is recommended. The
ratios were chosen from S2 / S[l*] as the reference model measured it in
the testbench, over every third of every bench content that passed the peak
rules (workload images, paired, thirds, the lags sweep at every lag,
sharp-edged content and the other runs) and over gratings of every period
from 2 to LAGS/2 points, paired and misaligned by one and two periods, at
both LAGS.

The choice rests on third 1, because it alone decides the phase residual,
and an ambiguous third 1 also makes the nonlinearity residual invalid. With
the eight-sample points and the stroke content of the bench, the two sets
of third 1 come close at 8 lags. The recommended ratio separates them in
all but four thirds of about 3,000, the four ordinary ones above it
(runs/ratio_table.rst, from the bench of release 2.3 with the mends of
run release-2.3b):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - LAGS = 8
     - LAGS = 16
   * - Ordinary content at the pairing, third 1, largest S2 / S[l*]
     - 0.3824 (strokes B, the only one of 1,058 above 0.375)
     - 0.4417 (strokes G, 3 of 1,129 above 0.375)
   * - Third 1 of gratings of 2 to LAGS/2 points with two aliases in the
       window, smallest S2 / S[l*]
     - 0.6791 (period 2, none of 184 below 0.375)
     - 0.5617 (period 2, none of 626 below 0.375)
   * - Recommended ratio, code 2
     - 0.375
     - 0.375

Ordinary content counts here when its true lag lies within half a point of
the pairing, its pair is not outside the window by its expected residual,
and no write of GAIN or PHASE_OFFSET came in the three pairs before. Away
from the pairing ordinary content reads up to 0.85, which is why an
ambiguous third 1 away from the pairing carries its expected residual
instead of holding the loop (`Expected residual`_). At the pairing an
ordinary third 1 above 0.375 is held for its pair, and the pairing stays.
Third 1 of a 2-point grating can still read below 0.375 far from the
pairing: 0.3411 in the bench's grating_reset_alias case, about three
periods off after a core reset with no anchor, and 0.3683 once in the
sweeps of release 2.3. Its sums alternate, with a + c at or below -1.95 b
in every 2-point grating of both sweeps, so the alternation test holds it
(3 of the 165 thirds 1 of the grating cases at 8 lags were held by it
alone, and no ordinary third 1 at the pairing was marked by it).

Over every third the two sets overlap. An outer third of a grating can read
below 0.375 and be accepted, but with third 1 ambiguous no residual of that
pair is valid, so the pairing still holds. Ordinary thirds read above 0.375
in the pairs right after a write of GAIN or PHASE_OFFSET and, at 16 lags,
after the nonlinearity filter has saturated. A false ambiguous third costs
the loop its pair, while a false accept on a grating walks the pairing,
which the viewer sees, so the code is set low enough to hold third 1 of
nearly every grating at the cost of those few ordinary thirds, and the
alternation test holds the rest. The
generated table, runs/ratio_table.rst (``make ratio-table``,
scripts/ratio_table.py over the testbench's ratio log), gives every period
at both LAGS, every ordinary third above 0.375 and what the alternation
test marks.

Residuals and PI filters
~~~~~~~~~~~~~~~~~~~~~~~~

With the thirds' lags L0, L1, L2:

* phase residual ``rp = L1 - grid_lag``, valid if third 1 is accepted, or
  the pair's expected residual where that is carried (`Expected residual`_);
* nonlinearity residual ``rn = ((L0 + L2) >>> 1) - L1``, valid if all three
  are accepted.

A residual is also invalid when CTRL.LOOP_EN is 0, when ``locked`` was 0 in
any cycle from the pair start to the last strobe of its reverse window, or
when the pair's profile bank is invalid (the first pair after a reset,
after mbist or after relock). An ambiguous third is not accepted, so it
makes its residuals invalid too. The accepted-thirds and ambiguous-thirds
status update on every pair whose two windows were complete while locked,
whatever LOOP_EN. RESIDUAL updates with each valid phase residual, a
carried one too. ACCEPTED, AMBIGUOUS and RESIDUAL load on the edge
43 + LAGS edges after the edge that registers the last strobe of the pair's
reverse window (51 at 8 lags, 59 at 16), and the pair's update takes
CTRL.LOOP_EN as it stands before that edge. Each filter updates once per
pair on its valid residual r and holds otherwise:

.. code-block:: text

   phase filter:          integ = sat(integ + (r <<< KI))
                          out   = sat(integ + (r <<< KP))
   nonlinearity filter:   integ = sat(integ + ((r <<< KI) >>> 2))
                          out   = sat(integ + ((r <<< KP) >>> 2))

with KP and KI from the filter's copy of LOOP_GAINS and ``sat`` saturating
to 28-bit signed for the phase filter (output CORR_PHASE) and 16-bit signed
for the nonlinearity filter (output CORR_NL). Both filters and their outputs
reset to 0. The update comes after the pair's reverse window and is done
before the next pair starts, so it uses the gains copied at the start of the
reverse sweep. The outputs apply from the pair after that
(`When corrections change`_).

A positive phase correction moves forward content right and reverse content
left, which lowers the measured lag, so the positive gains above close a
negative feedback loop. A PHASE_OFFSET written through the ring shifts both
directions' content the same way and is cancelled by the loop.

The nonlinearity filter's terms are a quarter of the shifted residual. At
GAIN 0xE000 a unit of CORR_NL moves the middle third by about 0.3 in Q8,
and it applies two pairs after its update, as CORR_PHASE does. In the
recurrence of `Capture range`_ the nonlinearity loop then has ``a = 0.3 *
2^KP / 4`` and ``b = 0.3 * 2^KI / 4``. At KP 1 and KI 0, the reset value and
that of LOOP_GAINS = 0x01BB, its roots are 0.93 and a complex pair of
magnitude 0.40. With whole terms they were 0.81 and a pair of magnitude
0.86, which rings with a period of about four pairs, and on text-like
content the middle third's peak then jumped by a point from pair to pair
and pulled the phase residual with it.

Expected residual
~~~~~~~~~~~~~~~~~

The loop filter also keeps where the lines of each pair should pair, from
its last measurement and the phase that the chip applied since. Its anchor
is the phase residual rp of the last measured pair whose third 1 was
accepted, with that pair's applied phase:

.. code-block:: text

   phase = CORR_PHASE applied + PHASE_OFFSET applied * 2^12   # as the pair start loads them

A phase change p moves the lag by ``-64 * p / inc`` in Q8 (`Capture
range`_), so at every pair start the loop filter carries the anchor to the
new pair:

.. code-block:: text

   d        = (phase >>> 7) - (anchor_phase >>> 7)
   n        = min(d >= 0 ? d : -d - 1, 2^21 - 1)
   q        = min(floor(2^13 * n / inc), 8191)
   expected = anchor_rp - q    (d >= 0)
              anchor_rp + q    (d < 0)

with inc as it stands in the pair start's cycle. The loop filter's divider
finds q one bit a cycle in a PREDICT step of 15 cycles right after the
pair start (`Update sequence`_), and the expected residual waits in the
phase residual's register until FILTER. Phases in units of 2^7 lose at
most 0.03 in Q8, and q saturates far beyond the window.

Each accepted third 1 moves the anchor, and the accepts form a track. An
accept confirms the anchor when its residual lies within 128 (half a point)
of the pair's expected residual from the anchor before it. A confirming
accept goes on with the anchor's track, however many pairs without an
accept came before it, and any other accept starts a new track, so the
first accept after a reset or a drop always starts one. The anchor is
trusted from the seventh accept of its track on, until an accept starts
another track. A measured pair without an accept leaves the track as it
stands. Still content with black lines or bands between its rows, content
held at the pairing at some sample-grid phases, and content that the host
takes beyond the window and back by its restore therefore
keep their anchor trusted, and a later step on them is carried like any
other. A side lobe or an alias accepted away from the expected residual
starts a new, untrusted track, so it neither moves a trusted anchor nor
shuts the window.

Three measured pairs running in which third 1 has detail but fails the peak
rules while the anchor stands drop the anchor, and reset clears it, so that
after a jump the chip did not make the whole window is searched. A pair
counts no such miss, and the count starts again, where its third 1 is
ambiguous or the anchor itself predicts the failure: the pair is outside,
or its expected residual lies within a lag of the window's ends, below
``-(LAGS*128 - 256)`` or above ``LAGS*128 - 512`` (-768 and +512 at 8 lags,
-1,792 and +1,536 at 16). A pair in which the forward or the reverse sweep
has no point other than 0 in the middle third (k = 110 to 219), as a black
or flat line gives, says nothing of the pairing and leaves the count as it
stands. Until a third 1 is accepted again, no pair has an expected
residual. A PHASE_OFFSET step keeps the anchor as it is, since the anchor's
phase includes PHASE_OFFSET.

The expected residual decides two things:

* Outside. With a trusted anchor, a pair with ``expected < -(LAGS*128 -
  64)`` or ``expected > LAGS*128 - 320`` (-960 and +704 at 8 lags, -1,984
  and +1,728 at 16) has its true peak more than a quarter point beyond the
  window, which grid_lag cannot make up. No third of that pair is accepted or
  ambiguous, whatever its sums, so the pair writes 000 into both status
  fields, no residual is valid, and CORR_PHASE, CORR_NL and RESIDUAL hold.
  Detailed content has side lobes in the window that pass the peak rules
  when its main peak lies outside, so the sums alone cannot tell. A side
  lobe that is accepted once or twice during a loss lies away from the
  expected residual, so it starts a new track, and its anchor cannot shut
  the window on the values that follow. Without a trusted anchor, as after
  a reset, nothing in one pair tells a side lobe from the true peak, so the
  integration notes' search compares the peaks that one content gives at
  several values of PHASE_OFFSET.
* Carried residual. When third 1 of a measured pair is ambiguous, the
  anchor is trusted, the pair is not outside, and
  ``|expected| > 64``, RESIDUAL reads beyond +-64 or the measured pair
  before it carried, the phase filter takes the expected residual as the
  pair's phase residual and RESIDUAL shows it. Content that does not change
  reads the same ratio in every pair, so a false ambiguous third 1
  part-way through a step, or from the first pair after a PHASE_OFFSET
  step, would otherwise hold the loop for good. Once a carry has started
  it goes on below 64, so the step is carried to its end and RESIDUAL ends
  near 0. A hold that comes while RESIDUAL still shows an accept beyond 64
  is carried too, so RESIDUAL never keeps a residual that the loop has
  since taken up. A third 1 that reads ambiguous at the pairing of a
  settled loop (``|expected| <= 64`` and RESIDUAL within +-64, with no
  carry running) is still held.

One pair whose two lines differ, such as the pair in which the content
changes, can have third 1 accepted at a lag where neither content pairs.
Its own residual updates the filter like any other, and it moves the
anchor, but it does not confirm it, so it starts a new track. Content that
reads ambiguous after it is then held, and the false residual is not
carried on, until the new track is trusted from its seventh accept.

The expected residual does not carry CORR_NL, which shifts the middle third
as well (the lines part by ``CORR_NL / 256`` pixels at the line centre,
about 0.3 in Q8 of the middle third's lag for each unit at GAIN 0xE000).
CORR_NL changes only on pairs whose three thirds are accepted, and those
move the anchor, but an update reaches the lines two pairs later, so the
expected residual can be off by the effect of the last two updates. On a
settled loop these are a few units. Two updates of 200 units each, which a
large nonlinearity residual can bring (with the quarter terms, rn of about
270 at LOOP_GAINS = 0x01BB), take up the quarter point between the window
and the outside bound, so near an end of the capture range a pair can then
read outside while its true peak still lies in the window.

The loop filter knows only the phase that the chip applies. A jump that it
does not make, in the mirror's drive delay say, leaves the expected
residual where it was. A jump beyond the window then shows as third 1
failing the peak rules, which drops the anchor after three pairs, or as a
side lobe accepted near the old pairing, which moves the anchor onto it
(on a new track unless it lies within half a point of the expected
residual), and the peak rules alone decide until the pairing is restored.

Update sequence
~~~~~~~~~~~~~~~

The loop filter decides each third in one pass over the holding bank, as
in release 2.0, and its sequencer does not depend on the data. SCAN reads
the LAGS sums in lag order and keeps the first maximum with its
neighbours. In the same pass it keeps the largest local maximum other than
the running peak in the divider's remainder. A running peak that is
overtaken from two or more lags away was itself a local maximum, so it
moves into the remainder at that point. Neither neighbour of an accepted
peak can be a local maximum, so the remainder ends as S2. DIVIDE then runs
the divider three times. The ratio division gives ``floor(128 * S2 /
S[l*])``, saturating at 127, which is compared with N[c]. The neighbour
division gives ``floor(128 * b / (2*b - a - c))``, and a quotient of 36 or
less is the alternation test of `Ambiguous thirds`_. Where b reaches the
curvature the first quotient bit is set, so the quotient is at least 64
whatever the later bits. The third division gives the lag fraction as in
release 2.0. The sign of S2 is handled
separately and the magnitudes go through the divider's 36-bit trial
subtractor, so the compare is exact over the whole signed range of the
sums. After third 0 FILTER updates the two PI filters. At every pair start
PREDICT runs the same divider for the expected residual (`Expected
residual`_), 13 quotient bits in 15 cycles, long before the pair's first
third is done.

.. list-table::
   :header-rows: 1

   * - State
     - Cycles, release 2.3
     - Cycles, release 2.0
   * - SCAN, every third
     - LAGS + 1
     - LAGS + 1
   * - DIVIDE, every third
     - 26
     - 9
   * - FILTER, after third 0
     - 20
     - 20
   * - PREDICT, after every pair start
     - 15
     - none

At 24 lags a third takes 51 cycles and the last third with its filter
update 71, far less than the 880 cycles of a third, so the update still
ends long before the next pair starts. The step counter keeps its five
bits, since it counts to at most 24 in SCAN (at 24 lags), 25 in DIVIDE
and 14 in PREDICT, and the sequence holds at any even LAGS from 8 to 24.

Capture range
~~~~~~~~~~~~~

The loop corrects only a misalignment that the correlator sees as an
interior peak. The lags span d = -LAGS/2 to LAGS/2 - 1 points and an
accepted peak lies at l* = 1 to LAGS-2, so a third is accepted while its
true lag lies between -(LAGS/2 - 0.5) and +(LAGS/2 - 1.5) points: the peak
pick lands on the nearest whole lag and the interpolation adds the
fraction. A correctly paired image peaks at ``grid_lag``, within a quarter
point of zero, so the misalignment ``m`` that the loop is sure to see,
counted from the paired position, is

.. list-table::
   :header-rows: 1

   * - Unit
     - LAGS = 8, low end
     - LAGS = 8, high end
     - LAGS = 16, low end
     - LAGS = 16, high end
   * - points
     - -3.25
     - +2.25
     - -7.25
     - +6.25
   * - samples
     - -13
     - +9
     - -29
     - +25
   * - PHASE_OFFSET step at 18 kHz
     - +2045 (0x07FD)
     - -1415 (-0x0587)
     - +4561 (0x11D1)
     - -3932 (-0x0F5C)

Within half a point beyond either end (3.25 to 3.75 points below and 2.25
to 2.75 points above at 8 lags, 7.25 to 7.75 and 6.25 to 6.75 at 16),
acceptance depends on the pair's grid_lag. Further out no third is
accepted where the loop filter has an anchor (`Expected residual`_).

PHASE_OFFSET counts 2^12 phase units, and it moves the forward content one
way on the sample grid and the reverse content the other. The two lines
then part by twice the offset, and a point spans four samples of ``2*inc``,
so a step P from a settled loop moves the measured lag by

.. code-block:: text

   m = -P * 2^13 / (8 * inc) = -P * 1024 / inc      # points

A point is 629 PHASE_OFFSET units at 18 kHz, 584 at 16.7 kHz and 672 at
19.2 kHz. The sign is that of a phase correction: a positive step lowers the
lag.

PHASE_OFFSET is copied into the scan law at pair starts only
(`When corrections change`_). Wherever its control load falls, the step
takes effect at the next pair start, and every pair from then on sees the
whole step m with both its lines. Pairs after a step are counted from that
first pair at the new value, which is pair 1.

Inside the range, take ``r_n`` as the phase residual of pair n and ``c_n``
as the phase filter output after it. The output applies from pair n+2 and
moves the lag by ``-64 * c / inc`` in Q8, so

.. code-block:: text

   r_n = m - (64 / inc) * c_(n-2)
   c_n = I_n + 2^KP * r_n,   I_n = I_(n-1) + 2^KI * r_n

With ``a = 2^(KP+6) / inc`` and ``b = 2^(KI+6) / inc`` the characteristic
polynomial is ``z^3 - z^2 + (a + b) z - a``. At the reset gains (KP = 11,
KI = 9, a = 0.203, b = 0.051) its roots are 0.956 and a complex pair of
magnitude 0.461, so after a short transient the residual shrinks by 4.4% a
pair and halves in 15 pairs. With KI = 11 (LOOP_GAINS = 0x01BB) the roots
are 0.808 and 0.502. The loop is the same in both products, but the largest
step inside the range is not, so the derivative takes longer to settle.
From the low end of each range the recurrence gives:

.. list-table::
   :header-rows: 1

   * - Product, step
     - LOOP_GAINS
     - Residual within 64 from pair
     - Residual within 16 from pair
   * - LAGS = 8, -3.25 points
     - reset (KP 11, KI 9)
     - 55
     - 86
   * -
     - 0x01BB
     - 13
     - 19
   * - LAGS = 16, -7.25 points
     - reset (KP 11, KI 9)
     - 73
     - 104 (105 in real arithmetic)
   * -
     - 0x01BB
     - 17
     - 23

A step toward the high end settles sooner. From +2.25 points the residual
is within 16 from pair 18 at LOOP_GAINS = 0x01BB and from pair 77 at the
reset gains, and from +6.25 points from pairs 22 and 100.

The measured lag also scatters from pair to pair with the content, by up to
48 in RESIDUAL with the ramp edges of the paired-image case. The bound
leaves that much room above 16 of decaying residual. After a step that
leaves the misalignment inside the range, RESIDUAL must stay within +-64
from the pair given below on:

.. list-table::
   :header-rows: 1

   * - Product
     - At LOOP_GAINS = 0x01BB
     - At the reset gains
   * - Release 2.0 (LAGS = 8)
     - pair 20
     - pair 90
   * - fortepiano_lags16 (LAGS = 16)
     - pair 23
     - pair 105

Release 2.0's pairs 20 and 90 do not hold for the derivative. From -7.25
points the decaying residual is still -28 at pair 20 at LOOP_GAINS =
0x01BB and -30 at pair 90 at the reset gains, so with 48 of scatter on
top RESIDUAL can pass 64. The testbench checks the bound at LOOP_GAINS =
0x01BB from the pair that the recurrence gives for its LAGS, but not before
pair 20, so it checks from pair 20 at 8 lags and pair 23 at 16. It has no
settling check at the reset gains in either product.

Outside the range, more than a quarter point beyond the window, the pair's
expected residual is outside (`Expected residual`_). From the first pair at
the new value on, each measured pair writes 000 into both the
accepted-thirds and the ambiguous-thirds fields, no residual is valid, and
CORR_PHASE, CORR_NL and RESIDUAL hold their values, whatever the content
shows in the window. This needs a trusted anchor, that is seven thirds 1
accepted on one track before the step (`Expected residual`_).
The lock is not affected. Because the correction does not move, the loop
never recovers by itself, and the host must re-seed PHASE_OFFSET
(:doc:`integration`).

Examples, at 18 kHz from a loop settled at PHASE_OFFSET = 0, with content
that has detail in every third. Each 16-lag step is the 8-lag step moved
out by four points (2,516 units), so it keeps its distance from its end of
the range:

.. list-table::
   :header-rows: 1

   * - Step, LAGS = 8
     - Lag after it
     - Step, LAGS = 16
     - Lag after it
     - Outcome
   * - +0x0700
     - -2.85 points
     - +4308 (0x10D4)
     - -6.85 points
     - just inside: accepted 111 at AMBIGUITY 0. At a nonzero code third 1
       can read ambiguous part-way through, and those pairs carry the
       expected residual. The loop settles as above
   * - +0x0A00
     - -4.07 points
     - +5076 (0x13D4)
     - -8.07 points
     - just outside: accepted 000 from the first pair at the new value, CORR_PHASE holds
   * - -0x0500
     - +2.03 points
     - -3796 (-0x0ED4)
     - +6.03 points
     - just inside on the high side: accepted 111 at AMBIGUITY 0. At a
       nonzero code third 1 can read ambiguous part-way through, and those
       pairs carry the expected residual. The loop settles
   * - -0x0800
     - +3.26 points
     - -4564 (-0x11D4)
     - +7.25 points
     - outside on the high side: accepted 000, CORR_PHASE holds

The high-side outside example lies half a point beyond the band where
acceptance depends on grid_lag, because the content scatters the measured
lag by up to 0.19 point (48 in RESIDUAL). At 8 lags a step of -0x0700
(+2.85 points) would lie only 0.1 point beyond the band, so some content
can still have third 1 accepted.

Content that repeats within the window can pair on an alias, which the
ambiguity rule holds off (`Ambiguous thirds`_). The testbench's periodic
case (``+test=thirds +then=periodic``) shows it with a grating whose period
at the line centre is LAGS/2 - 1 points (3 at 8 lags, 7 at 16). Paired, the
true peak wins in third 1, and the alias one period away reads 87% of the
peak at 8 lags and 99% at 16. At AMBIGUITY = 0 and with the loop open, its
third 1 is accepted now on the true peak and now on the alias one period
below, and each such hop starts a new track, so the anchor of this grating
is never trusted. A grating of LAGS/2 + 1 points (5 and 9), whose aliases
lie beyond the window while it is paired, trusts the anchor from its
seventh accept. Two of its periods below the paired position the true peak
lies outside the window and an alias at the window's centre, and those
pairs are outside by their expected residual and read 000 in both fields,
with CORR_PHASE and RESIDUAL held. Without a trusted anchor third 1 can be
accepted on the alias one period above instead, and with the loop closed
from there the loop can carry the lag beyond the window or hunt between
aliases, while the outer thirds, where a period spans more points, pick
other aliases and CORR_NL swings. At the recommended AMBIGUITY (code 2),
from a reset with no anchor, third 1 reads ambiguous in both positions,
CORR_PHASE holds with the loop closed, and the loop resumes and settles
from the paired position once the content is no longer periodic. The
testbench checks these outcomes at both LAGS. What a host does with the
status is in :doc:`integration`.

Register ring
-------------

The ring is a 160-bit shift register in the ring_clk domain, daisy-chained
with the laser driver. On each rising edge of ring_clk with ring_load low it
shifts one bit in from ``ring_in`` at bit 0, and ``ring_out`` is bit 159.
On a rising edge with ring_load high it does not shift: bits 159:96 are
copied into the control shadow, bits 95:0 are loaded with the status copy,
and the update toggle flips.

The core side sees the toggle through two synchronizer flops. On each flip
it copies the control shadow into the core's control registers (the shadow
is stable for the whole frame that follows), captures the status words into
a hold register and flips the status toggle back. The ring side copies the
hold register into its status copy when it sees that toggle flip. So a frame
returns the status captured at the previous ring_load. ring_load pulses
must be at least 8 ring_clk cycles apart. The control registers, the shadow
and the status path are reset only by rst_n. rst_n also clears the 160 ring
bits and the status copy, so until the second ring_load after rst_n words
4 to 9 shift out as 0.

The register map and the load points of the control values are in
:doc:`interface`.

Memory BIST
-----------

A rising edge of CTRL.MBIST_START starts the test only while CTRL.SOFT_RST_VIDEO
and CTRL.SOFT_RST_CORE are both 1. Otherwise the request is refused and
MBIST_REFUSED is set until the next accepted start. The test runs March C-
on all ten SRAMs at once through their BIST ports, with word backgrounds of
all zeros and all ones:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

over addresses 0 to 511 (the profile banks take part for addresses 0 to
255). An accepted start sets MBIST_BUSY on the edge after its control load.
MBIST_BUSY falls and MBIST_DONE rises 5,124 edges later (5,120 March
operations and the four cycles with A_MEN low around the two changes of
A_BIST_EN), with MBIST_PASS (no fail) and the final MBIST_FAIL[9:0] (banks
0 to 7, profiles 0 and 1).
An accepted start clears MBIST_DONE, MBIST_PASS, MBIST_FAIL and
MBIST_REFUSED. A start while a test runs is ignored, or refused if a soft
reset is 0. Because all control bits of one frame reach the core in the
same cycle, a start written in the frame that sets both soft resets is
accepted.
A_MEN and A_BIST_MEN are held low for one cycle on each side of every change
of A_BIST_EN, as the macro requires. The test leaves the memories' contents
undefined, so the soft resets are released only after MBIST_DONE, and the
loop then waits for a complete pair.

Resets
------

``rst_n`` is asynchronous and active low. Each domain has a reset
synchronizer that asserts at once and releases after two rising edges of
its own clock. The laser group is the exception: its synchronizer asserts
on the second clk_core edge after its source falls (see `Laser output`_).
The ring's control bits add two soft resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps running
   * - rst_n
     - everything
     - nothing
   * - SOFT_RST_VIDEO
     - video_in, both sides of pixel_fifo
     - clk_core datapath, ring, mbist
   * - SOFT_RST_CORE
     - position_gen, line_store, resampler, laser_out, correlator, loop_filter, both sides of pixel_fifo
     - video_in, ring, mbist

What the ports do while their logic is in reset: las_clk stops low (after
at most one full high phase), las_valid and las_data are 0, ring_out is 0
under rst_n and keeps shifting under the soft resets, and every input is
ignored. The laser pins take these values a few clk_core edges after rst_n
falls, on the edges that :doc:`interface` gives. A reset of one domain
alone leaves the other domains running. After a video-only reset the line
store discards the interrupted line at the next line start. After a
core-only reset all slots are free and the video stream is picked up at the
next line start.

Minimum lengths: rst_n must be held low for at least 400 ns with all
clocks running (four ring_clk periods, which covers two edges of every
clock and the FIFO's pointer synchronizers). A soft reset bit must stay set
for at least 2 us, which any ring frame satisfies. The edges on which each
soft reset acts and releases are listed in :doc:`interface`.

In test mode (``test_mode`` = 1) rst_n goes straight to every flop and the
soft resets are gated off, so that shifting the synchronizer and
soft-reset flops cannot reset a domain in the middle of a shift.

Scan
----

Every flop is scanned. There are twelve chains: chain 0 in the vid_clk
domain, chain 1 in the ring_clk domain and chains 2 to 11 in clk_core.
Chain i has its scan input on ``vid_data[i]`` and its output on
``las_data[i]`` while test_mode is 1. Falling-edge flops lead their chain,
and no chain ends on a synchronizer's first stage. Clock gates are
sg13g2_slgcp_1 with the test enable on scan_en. In shift mode each domain
is shifted by its own clock pin at 25 MHz.

Power
-----

Release 2.0 must take at most 21.4 mW in the core on the testbench's
sustained workload (``test=workload``), as the sign-off measures it at the
typical corner with the extracted parasitics. The core's figure is the
chip's power less the pads'. Release 1.1 took 26.78 mW there, so 5.38 mW,
about a fifth, has to go. The pads took 19.68 mW more, which the board
loads set (8 pF on every laser pin, with las_clk at 60 MHz), so they are
left out of the target. The target stands as a goal in the chip's sign-off
configuration. The activity comes from a simulation without cell delays, so
glitch power is not counted. Release 2.1 keeps the target at 8 lags, and
the figures below are those of release 2.0.

The derivative has no power target. Its core took 20.73 mW on the same
workload in its first layout (run lags16-1), 0.91 mW more than release
2.0's, and is recorded without a limit (`First layout of the derivative`_).

The sign-off puts each instance into one class: SRAMs, pads, the clock
network (tree buffers, inverters and clock gates), registers, and logic for
the rest. Release 1.1's figures are those of the run record "Power of
release 1.1". The figures of release 2.0 come from the sign-off of the
release run, in the generated table that follows.

+---------------+----------------------+---------------------------+
| Class         | Release 1.1 (mW)     | Release 2.0               |
+===============+======================+===========================+
| Registers     | 14.44                | From the release run's    |
+---------------+----------------------+ sign-off, in the          |
| Clock network | 5.47                 | generated table below.    |
+---------------+----------------------+                           |
| Logic         | 4.55                 |                           |
+---------------+----------------------+                           |
| SRAMs         | 2.33                 |                           |
+---------------+----------------------+                           |
| Core          | 26.78                |                           |
+---------------+----------------------+                           |
| Pads          | 19.68                |                           |
+---------------+----------------------+                           |
| Chip          | 46.46                |                           |
+---------------+----------------------+---------------------------+

.. include:: tables/power.inc

By unit, release 1.1 spent its power as below. Total counts the unit's
registers, logic, SRAMs, its own clock subtrees and its share of the shared
tree buffers. The last column is the register power that the gates of 2.0
are expected to save, at 36 fJ for every flop clock edge that a gate stops
(4.3 uW for a flop clocked at 120 MHz), from each gate's duty on the
workload. For the resampler it is half of the edges that its single gate
passed in 1.1 (77% of cycles).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops (1.1)
     - Gates, 1.1 / 2.0
     - Flops gated in 2.0
     - Total, 1.1 (mW)
     - Registers, 1.1 (mW)
     - Expected saving (mW)
   * - resampler
     - 747
     - 1 / 2
     - 740
     - 6.90
     - 3.97
     - 1.23
   * - position_gen
     - 681
     - 0 / 3
     - 171
     - 6.06
     - 3.56
     - 0.43
   * - line_store
     - 384
     - 9 / 11
     - 323
     - 4.68
     - 1.25
     - 0.29
   * - loop_filter
     - 522
     - 0 / 1
     - 481
     - 3.16
     - 2.26
     - 2.05
   * - correlator
     - 1,422
     - 4 / 10
     - 1,337
     - 2.95
     - 1.54
     - 0.66
   * - laser_out
     - 76
     - 0 / 0
     - 0
     - 0.89
     - 0.45
     - 0
   * - pixel_fifo
     - 466
     - 16 / 16
     - 400
     - 0.67
     - 0.43
     - 0
   * - reg_ring
     - 470
     - 2 / 3
     - 212
     - 0.62
     - 0.44
     - 0.26
   * - mbist
     - 64
     - 0 / 1
     - 44
     - 0.47
     - 0.33
     - 0.19
   * - video_in
     - 43
     - 0 / 0
     - 0
     - 0.30
     - 0.15
     - 0
   * - resets
     - 14
     - 0 / 0
     - 0
     - 0.08
     - 0.05
     - 0
   * - core
     - 4,889
     - 32 / 47
     - 3,708
     - 26.78
     - 14.44
     - 5.11

Release 2.0 adds two flops, third_done_q in the correlator and inc_loaded
in the position generator. The register savings alone come to about
5.1 mW, some 0.3 mW short of the 5.38 mW needed, so the target rests on the
clock buffers that stop below the gates as well, less the gates' own power.
For scale, in release 1.1 the own clock subtrees of the loop filter, the
resampler and the position generator took 0.52, 0.92 and 0.69 mW. The
margin is small, and only the release run shows whether the target is met.
``make power-record`` on the release run's sign-off gives the same split by
unit and register group for release 2.0.

Sizes and margins
-----------------

One sweep at 18 kHz lasts 120 MHz / 36 kHz = 3,333 clk_core cycles or
1,667 samples, of which the active window takes the central 1,320. The
window's half width is 0.198 turn, where sin(2 pi 0.198) = 0.947, so the
default GAIN of 448.0 pixels (0xE000 in Q7) maps the window's edges to
pixels -0.7 and 847.7, just past the ends of the line.

LAGS
~~~~

With the points at full precision each lag costs about 1,775 cells (its
16 x 16 truncated product, its accumulator and its holding-bank word). The
chip synthesized to 51,963 cells at LAGS = 16 and to 37,765 at LAGS = 8, the
lowest value of its range (``make synth``, commit 5a57b21). LAGS = 8
comes nearest the planned 32,000 cells, so release 2.0 uses it. Its search
window is -4 to +3 points, and an interior peak (lags 1 to 6) is accepted
for a misalignment of -3.25 to +2.25 points, or -13 to +9 samples, as
`Capture range`_ derives. The derivative runs the planned 16 lags, for a
window of -8 to +7 points and a capture range of -7.25 to +6.25 points.

The first netlists of the two products (``make synth``, commit 3ff13f5)
were counted by unit with ``scripts/unit_cells.py``, which gives each logic
cell the unit of the nearest register that it feeds:

.. list-table::
   :header-rows: 1

   * - Figure
     - LAGS = 8
     - LAGS = 16
   * - Standard cells
     - 39,964
     - 54,199
   * - Correlator
     - 15,530 (38.9%)
     - 29,689 (54.8%)
   * - Rest of the chip
     - 24,434
     - 24,510
   * - Flops
     - 4,891
     - 6,043
   * - Cell ceiling of the sign-off
     - 64,000
     - 108,400

The eight added lags cost 14,159 cells, 1,770 a lag, and 1,152 flops (16
window, 64 product, 32 sum and 32 holding bits a lag), and the rest of
the chip grows by 76 cells. This confirms the derivative's planned size of
about 54,200 cells, with the correlator about 55% of them. Each ceiling is
twice the planned size of its product.

Release 2.1 adds the ambiguity rule to the loop filter and a control and a
status field to the ring. Its first netlists (``make synth``, commit
1a1919b) were counted with the same script, which now gives the area by
unit as well. That commit had placeholder ratio floors in the loop filter,
and their values do not change the size of the logic materially:

.. list-table::
   :header-rows: 1

   * - Figure
     - LAGS = 8, release 2.0
     - LAGS = 8, release 2.1
     - LAGS = 16, commit ac6d486
     - LAGS = 16, release 2.1
   * - Standard cells
     - 39,964
     - 40,568
     - 54,199
     - 54,763
   * - Standard-cell area
     - 572,802 um2
     - 578,966 um2
     - 755,322 um2
     - 762,000 um2
   * - Loop filter
     - 3,478 cells, 52,787 um2
     - 3,912 cells, 57,430 um2
     - not counted
     - 3,999 cells, 58,223 um2
   * - reg_ring
     - 1,157 cells, 29,549 um2
     - 1,176 cells, 30,351 um2
     - not counted
     - not counted

The rule costs 604 cells and 6,164 um2 at 8 lags, of which the loop filter
takes 434 cells and 4,643 um2, and 564 cells and 6,678 um2 at 16 lags. The
ratio compare reuses the divider's trial subtractor rather than a wide
compare of its own.

Die outline
~~~~~~~~~~~

The die height is set by the 26 east pads: 26 x 80 um plus two 180 um
corners make 2,440 um of pad ring, and a 70 um bond pad and a 70 um seal-ring
offset on each side make 2,720 um. The core starts 35 um inside the pads, on
the 0.48 x 0.42 um routing grid, at (355.20, 355.32) um, and holds 531 rows of
3.78 um, 2,007.18 um. Across, the same corners, bond pads and offsets
make the die 640 um wider than twelve north and south pad pitches, and the
core is 710.40 um narrower than the die.

For release 2.0 the frozen netlist has 552,329 um2 of standard cells and
the ten SRAMs 736,736 um2, so 52% starting utilization asks for
(552,329 + 736,736) / 0.52 = 2,478,971 um2 of core, 1,235.05 um wide. The width
is rounded up to 1,249.60 um so that the twelve north and south pads sit on
an even 110 um pitch, which gives 51.4%. The die is 1,960 x 2,720 um
(5,331,200 um2) and the core 1,249.60 x 2,007.18 um (2,508,147 um2). These
figures are printed by the floorplan step (run rel5, commit 7714032).

The derivative keeps the height, since its east side has the same 26 pads.
The floorplan step counts 755,505 um2 of standard cells in its first
netlist, so 52% asks for (755,505 + 736,736) / 0.52 = 2,869,695 um2 of
core, 1,429.71 um wide. A 124 um pitch would leave only 1,417.60 um, so the
pads sit on the next even pitch, 126 um. The die is 2,152 x 2,720 um
(5,853,440 um2) and the core 1,441.60 x 2,007.18 um (2,893,551 um2), at
51.6% (commit 43c183c). The pitch is a setting of each level, frozen at
110 um and 126 um, and each die area stands as a goal in its level's
sign-off configuration (at most 5,331,200 um2 and 5,853,440 um2).

Release 2.1 keeps both outlines. The 6,164 um2 and 6,678 um2 that its
first netlists add raise the starting utilization by about 0.25 points on
the 8-lag core and 0.23 points on the 16-lag core.

Release 2.3 keeps them too. Its netlists count 590,037 um2 and 770,507 um2
of standard cells at the floorplan, 12,098 um2 and 8,323 um2 more than
release 2.2's, so the cores start at 52.9% and 52.1%, within the point
that ``make check-utilization`` allows. Placement adds about 4.5 points
on top, so the routed layouts are held to 58% (``make checks``, floorplan).

The 650 um channel between the SRAM columns is the same in both products,
because the macro placement fixes it and centres the columns. The
derivative's 192 um of added core width therefore goes to the strips
outside the columns, and the tap transport across the channel keeps its
timing. The lag array needs more room than the north band has beside the
profile SRAMs. It stands in the north band and the top of the channel,
with the point register at its middle and the holding bank on the side
toward the loop filter, and it also takes the upper parts of the outer
strips, so the point broadcast spans about 1,200 um. The timing-driven
placement puts it there without a region. A placement region for the
array was tried and removed, because it pushed the correlator's front end,
mbist and the loop filter away from the SRAMs and the array, added 23% of
wire length and cost up to 1.6 ns of slack. Placed slack at the slow
corner (``make lag-paths``, commit 0966e96):

.. list-table::
   :header-rows: 1

   * - Path
     - LAGS = 8
     - LAGS = 16
   * - Point broadcast into the products
     - +0.905 ns
     - +1.065 ns
   * - Lag sums' add with wrap
     - -0.902 ns
     - +0.064 ns
   * - Holding-bank read
     - +3.654 ns
     - +2.773 ns
   * - Tap transport into the resampler
     - +4.848 ns
     - +4.865 ns

The lag sums of release 2.0 end at -0.902 ns at placement and are met
after the clock tree's repair.

First layout of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's first layout (run lags16-1, the layout of commit 0966e96)
passed every own check and every layout group of the sign-off but its
top-layer item, which stays open as in release 2.0. Run release-lags16,
the release run of both levels, rebuilt the same layout byte for byte and
gave the same figures in its whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run release-2.0b)
     - fortepiano_lags16 (run lags16-1)
   * - Worst setup slack
     - +0.201 ns (func, slow)
     - +0.236 ns (func, slow)
   * - Worst hold slack
     - +0.089 ns (func, fast)
     - +0.081 ns (shift, fast)
   * - Static IR drop, worst rail
     - 0.30% (3.6 mV)
     - 0.26% (3.06 mV)
   * - Routed utilization
     - 57.0%
     - 56.6%
   * - Placed cells
     - 45,681
     - 61,303
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Core power on the workload
     - 19.82 mW
     - 20.73 mW
   * - Chip power on the workload
     - 39.50 mW
     - 40.40 mW

Timing budgets
~~~~~~~~~~~~~~

The SRAM read leaves about 1.2 ns for the wire to the capture flops at the
slow corner (8.333 - 6.41 x 1.05 - 0.25 - 0.19), so the capture flops sit at
the pins with no logic in front. The laser data may reach the pad at most
8.333 - 7.5 - 0.25 = 0.58 ns after las_clk falls, so the 25 pad flops share
one ungated clock branch with the toggle flop.

The data-to-clock skew at the laser pads takes the late data against the
early las_clk, and the early data against the late las_clk, so the OCV
counts on every cell below the clock point that the two paths share. From
its flop on, each path takes 4.2 to 4.5 ns at the slow corner (flop, delay
cell or test-mode multiplexer, and a 30 mA pad into 8 pF), which puts about
0.44 ns on each end of the window. Every nanosecond of clock tree below the
shared point on each path adds 0.1 ns more, and a difference between the
two clock arrivals shifts the window. las_clk's delay cell (0.49 ns) leaves
the data without the multiplexer falling about 0.33 ns ahead of las_clk,
and the pad's rising arc is about 0.3 ns slower than its falling one. With
0.3 ns of tree on each path below a shared root, the window at those pins
is about -0.80 to +0.50 ns. The tree builder alone split the east strip
more than 1 ns above the flops, which took the early end to -0.96 ns at 8 lags and
-1.02 ns at 16, so the flow hangs the toggle flop and the 25 pad flops
under one root buffer of their own. Shortening the delay cell would centre
the window, but it takes the same amount from the outputs' setup margin
(0.22 to 0.29 ns at the slow corner), so it stays.

At the slow corner the video input pad's falling arc (0.75 ns against
0.16 ns rising) delays vid_clk's falling edge, so hold at the falling-edge
capture flops is worst there.

Flat timing
~~~~~~~~~~~

Each product is one level with no hardened partition, so the sign-off's
flat timing of the whole layout is the level's own timing, and no separate
flat run across a hierarchy is needed.

Changes from release 2.2
------------------------

Release 2.3 mends the pairing loop, the lock at the low end of the mirror
band and the laser group's reset, on the outlines, pins, SRAMs, clocks,
modes and limits of release 2.2.

* Gradient points span eight samples (`Points`_), so content of thin
  strokes peaks where the lines pair at any fraction of a point.
* The loop filter carries the last accepted third 1's residual to every
  pair (`Expected residual`_). A pair whose expected lag lies beyond the
  window accepts and holds no third. From a trusted anchor, an ambiguous
  third 1 away from the pairing takes the expected residual, also in the
  first pair after a PHASE_OFFSET step, so a false ambiguous third 1 no
  longer holds a step. An accept that confirms the anchor goes on with its
  track whatever pairs came between, so still text with black lines or
  bands between its rows, and a restore, keep it trusted.
  Any other accept starts a new track, so one pair of differing lines, a
  side lobe or an alias neither is carried on nor moves a trusted anchor.
* A third whose sums alternate about the peak is ambiguous too
  (`Ambiguous thirds`_), which holds a 2-point grating far from the
  pairing.
* The nonlinearity filter's terms are a quarter of the shifted residual
  (`Residuals and PI filters`_), so that loop no longer rings at the
  reset gains and at LOOP_GAINS = 0x01BB.
* INC_MIN is 0x91C00, below 16.7 kHz, and INC_MAX stays 0.14% above
  19.2 kHz (`Phase lock`_).
* The laser group's reset asserts on clk_core edges as well as releasing
  on them, so no fall of rst_n reaches las_clk_q or a pad flop inside its
  window (`Laser output`_).
* Size. The loop and the laser reset add 12,098 um2 of cells at 8 lags and
  8,323 um2 at 16, which raise the starting utilization on the frozen
  outlines to 52.9% and 52.1% (`Die outline`_).

Changes from release 2.0
------------------------

Release 2.1 changes the peak pick and what the host sees of it. Both
levels are built from one RTL on their frozen outlines, with the pins,
SRAMs, clocks, modes, board budgets and limits of release 2.0.

* Ambiguity rule. A third that passes the peak rules is not accepted when
  its largest secondary peak reaches N[c]/128 of its peak, with the code c
  from CTRL.AMBIGUITY (`Ambiguous thirds`_). AMBIGUITY = 0, its reset
  value, turns the rule off, so a host of release 2.0, which writes zeros
  in CTRL bits 7:5, sees 2.0's acceptance exactly.
* Status. Word 6 bits 15:13 report the ambiguous thirds of the last
  measured pair beside the accepted thirds in word 5 (:doc:`interface`).
* Load point of MIN_PEAK. In release 2.0 the loop filter read MIN_PEAK
  from the control register at each third, while the reference model took
  one value a pair, so a write between thirds could decide the thirds of
  one pair with two values. MIN_PEAK and AMBIGUITY are now copied at every
  sweep start with LOOP_GAINS, and the chip and the model agree on such a
  write.
* Loop filter timing. DIVIDE takes 18 cycles per third instead of 9
  (`Update sequence`_), with no effect at the pins.
* Size. The rule adds about 600 cells (`LAGS`_).

Changes from release 1.1
------------------------

Release 2.0 is built again from RTL by the full flow, with the function,
pins, register map, timing at the pins, die, pads and SRAMs of release 1.1.
The testbench and reference model of 1.1 stay as they are, and 2.0 must
pass them unchanged, sample rate and latency included. The changes lie
inside the chip:

* Clock gates. Sixteen gates are new, and the resampler's single datapath
  gate is split into one per phase (`Clock gates`_). Registers that loaded
  an unchanged value on every edge now load only under their own condition.
  Two of them hold different values than in 1.1 without any effect at the
  pins. hold_addr returns to 0 at the end of the divide step, where 1.1 held
  the last scan address through the filter update, so the correlator's
  hold_data holds lag 0's sum there. The correlator's input fields no
  longer follow the resampler's output between samples.
* Reset trees. Every reset network with more loads than the fanout limit
  of 8 is built as a planned buffer tree from its synchronizer before the
  clock tree, and the repairs leave it alone. In 1.1 the datapath reset
  ran through a chain of 22 repair buffers and reached its last pins
  5.2 ns after the synchronizer at the slow corner, with +1.87 ns of
  recovery slack. Its 2,194 pins need a tree of four stages at a fanout
  of 8.
* Hold ECO. The hold ECO extracts the routed layout once for each corner,
  with the capacitance scale that the sign-off gives that corner (1.12 at
  slow, 1.0 typical, 0.88 fast), and times each corner on its own
  extraction. Release 1.1 used one extraction for all corners, so at the
  fast corner it timed 14% more capacitance than the sign-off and saw hold
  slack that was not there.
* Timing with metal fill. The sign-off extracts the final DEF, which holds
  no fill, because the metal fill goes into the GDS alone. ``make
  fill-timing`` writes the GDS's fill into a copy of the DEF, times both
  modes at every corner with and without it, and fails on a negative slack
  with fill. On release 1.1's layout the fill cost the worst setup at most
  1 ps and added 8 to 24 ps of hold.

Earlier releases
----------------

Release 1.1 changed one load enable. In release 1.0 the position generator
copied GAIN and PHASE_OFFSET at every sweep start, so a control load during
a forward sweep reached the reverse line of the same pair. That pair was
drawn with two values, and a PHASE_OFFSET step reached it as half a step,
from which the loop could recover by itself. To give every pair the whole
step, the host had to time its ring_load to a reverse sweep from the mirror
comparator's output. Since release 1.1 the copies load at pair starts, on
the edge on which the applied corrections already load, so both lines of
every pair use one GAIN and one PHASE_OFFSET, and a write takes effect at
most one mirror period after its control load. The sweep starts, the line
store's hand-over, the loop filter's copy of LOOP_GAINS at every sweep
start, the 11 cycles from strobe to pad flop and the sample rate are as in
release 1.0. Release 1.0's documents did not give the LOOP_GAINS copy,
which stands in the interface's table of load points since 1.1.

Release 1.1 was made as a metal-only ECO on release 1.0's routed database,
with the RTL change as a patch on a copy of 1.0's frozen RTL. Both releases
are rebuilt from commit 2250b14, which holds that patch and the ECO's
scripts. Release 2.0 has the change in its RTL.
