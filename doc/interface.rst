Fortepiano-LBS interface
========================

This page lists what a user of release 2.3 of the chip sees: the pins, the
ring registers, and the outcome wherever two requests can meet on one
address or resource. Release 2.3 changes what the pairing loop reports
outside its window and on content of thin strokes (`Changes between
releases`_). It holds for both products of the release,
the chip at LAGS = 8 and the derivative fortepiano_lags16 at LAGS = 16,
which differ here only in what the pairing loop can follow (`Products`_).
The behaviour behind them is in :doc:`spec`.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, active low, at least 400 ns with all clocks running
   * - ``test_mode``
     - in
     - static
     - 1 selects scan: reset bypass, soft resets off, scan outputs on las_data[11:0]
   * - ``scan_en``
     - in
     - static
     - 1 shifts the scan chains; also the test enable of every clock gate
   * - ``vid_clk``
     - in
     - -
     - pixel clock, up to 40 MHz
   * - ``vid_data[11:0]``
     - in
     - vid_clk, both edges
     - {R, G[7:4]} launched at the rising edge, {G[3:0], B} at the falling edge; scan inputs in test mode
   * - ``vid_de``
     - in
     - vid_clk, rising
     - data enable of the pixel launched at this rising edge
   * - ``vid_hsync``
     - in
     - vid_clk, rising
     - arms the next line start
   * - ``vid_vsync``
     - in
     - vid_clk, rising
     - ends the line in progress and disarms the line start
   * - ``las_clk``
     - out
     - clk_core / 2
     - forwarded sample clock, 60 MHz; the driver samples on its rising edge
   * - ``las_valid``
     - out
     - las_clk
     - 1 for each sample of an enabled active window
   * - ``las_data[23:0]``
     - out
     - las_clk
     - sample {R, G, B}; 0 when las_valid is 0; bits 11:0 are scan outputs in test mode
   * - ``ring_clk``
     - in
     - -
     - register ring clock, up to 10 MHz
   * - ``ring_in``
     - in
     - ring_clk, rising
     - serial data into ring bit 0
   * - ``ring_load``
     - in
     - ring_clk, rising
     - 1 for one edge: update control, load status
   * - ``ring_out``
     - out
     - ring_clk, rising
     - ring bit 159, to the next device of the chain
   * - ``mir_zc``
     - in
     - async
     - mirror position comparator, rises at the centre of the forward sweep
   * - ``mir_lock``
     - in
     - async
     - mirror driver's amplitude lock; 0 blanks the output and freezes the loop

The pad cells, lead numbers and sides are in ``flow/pinout.csv``: video on
the west, laser on the east, ring and mirror on the north, system pins on
the south.

Register ring
-------------

A frame is 160 bits, sent most significant bit first, so that after 160
shifts bit 159 holds the first bit sent. Words are numbered from the top of
the frame: word 0 is bits 159:144. Words 0 to 3 are control (read back as
written), words 4 to 9 are status (writes are ignored). The core's control
registers load on the third clk_core edge after the ring_clk edge with
ring_load high (two synchronizer flops, then the load), and the status is
captured on the same edge. The CTRL bits act from that edge, except
MIN_PEAK and AMBIGUITY. These and GAIN, PHASE_OFFSET and LOOP_GAINS act
through copies that load later, as given in `Load points`_.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 58

   * - Word
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - CTRL
     - 0
     - 0
     - OUT_EN: drive samples at the laser pins
   * -
     -
     - 1
     - 0
     - LOOP_EN: let residuals update the PI filters
   * -
     -
     - 2
     - 0
     - SOFT_RST_VIDEO: hold the video domain and the FIFO in reset
   * -
     -
     - 3
     - 0
     - SOFT_RST_CORE: hold the core datapath and the FIFO in reset
   * -
     -
     - 4
     - 0
     - MBIST_START: a 0-to-1 change requests the memory test
   * -
     -
     - 7:5
     - 0
     - AMBIGUITY: 0 turns the ambiguity rule off, 1 to 7 select the ratio
       N/128 of `Ambiguity codes`_
   * -
     -
     - 15:8
     - 0x01
     - MIN_PEAK: a third passes the peak rules only if its peak sum is at
       least MIN_PEAK * 2^20
   * - 1
     - GAIN
     - 15:0
     - 0xE000
     - scan law gain, Q7 pixels (448.0)
   * - 2
     - LOOP_GAINS
     - 3:0
     - 11
     - KP of the phase filter (shift left)
   * -
     -
     - 7:4
     - 9
     - KI of the phase filter
   * -
     -
     - 11:8
     - 1
     - KP of the nonlinearity filter (shift left, then a quarter)
   * -
     -
     - 15:12
     - 0
     - KI of the nonlinearity filter (shift left, then a quarter)
   * - 3
     - PHASE_OFFSET
     - 15:0
     - 0
     - signed static phase offset, 2^-20 turn
   * - 4
     - COUNTS
     - 7:0
     - 0
     - DROPS: lines dropped with no free slot (saturating)
   * -
     -
     - 15:8
     - 0
     - REPEATS: sweeps that repeated a line (saturating)
   * - 5
     - STATUS
     - 7:0
     - 0
     - DISCARDS: lines restarted before they were complete (saturating)
   * -
     -
     - 8
     - 0
     - LOCKED
   * -
     -
     - 9
     - 0
     - MBIST_BUSY
   * -
     -
     - 10
     - 0
     - MBIST_DONE
   * -
     -
     - 11
     - 0
     - MBIST_PASS
   * -
     -
     - 12
     - 0
     - MBIST_REFUSED
   * -
     -
     - 15:13
     - 0
     - ACCEPTED: thirds of the last measured pair that passed the peak
       rules, are not ambiguous and whose pair is not outside the window
       by its expected residual (bit 13 = third 0)
   * - 6
     - STATUS2
     - 9:0
     - 0
     - MBIST_FAIL: fail flag per SRAM, banks 0 to 7, then profiles 0 and 1
   * -
     -
     - 12:10
     - 0
     - zero
   * -
     -
     - 15:13
     - 0
     - AMBIGUOUS: ambiguous thirds of the last measured pair (bit 13 =
       third 0), loaded on the same pairs as ACCEPTED
   * - 7
     - CORR_PHASE
     - 15:0
     - 0
     - applied phase correction, bits 27:12
   * - 8
     - CORR_NL
     - 15:0
     - 0
     - applied nonlinearity correction
   * - 9
     - RESIDUAL
     - 15:0
     - 0
     - last phase residual taken by the phase filter, measured or
       carried (:doc:`spec`, section on the expected residual), Q8 points,
       saturated to 16 bits

A status frame returns the values captured at the previous ring_load, so
two frames are needed to read the result of a change.

Ambiguity codes
~~~~~~~~~~~~~~~

With AMBIGUITY = c from 1 to 7, a third that passes the peak rules is
ambiguous, and not accepted, when its largest secondary peak S2 reaches
N[c]/128 of its peak sum S[l*], that is when ``128 * S2 >= N[c] * S[l*]``,
or when the neighbours a and c of its peak b sum to less than -1.46 b
(``128 * b < 37 * (2*b - a - c)``), as the alternating sums of a 2-point
grating do (:doc:`spec`, section on ambiguous thirds). A host of release 2.0 writes zeros in bits 7:5, and
AMBIGUITY = 0 gives it the acceptance of release 2.0 exactly.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 64

   * - Code
     - N[c]
     - Ratio N[c]/128
     - Note
   * - 0
     - none
     - rule off
     - reset value, release 2.0's acceptance
   * - 1
     - 32
     - 0.25
     - below the ratios of ordinary content at the pairing (up to 0.38 at
       8 lags and 0.44 at 16), so it holds some of it
   * - 2
     - 48
     - 0.375
     - recommended
   * - 3
     - 64
     - 0.5
     - above the ratio of third 1 on a 2-point grating far from the
       pairing (0.34 at 8 lags), which the alternation test holds
   * - 4
     - 80
     - 0.625
     - above the smallest ratio of third 1 on a grating at 16 lags (0.56)
   * - 5
     - 96
     - 0.75
     - above the smallest ratio of third 1 on a grating in the bench's
       sweeps at both LAGS (0.68 at 8 lags, 0.56 at 16)
   * - 6
     - 112
     - 0.875
     - as code 5
   * - 7
     - 127
     - 0.992
     - near ties only

A host of release 2.1 or later writes the recommended code 2, whose ratio
lies above the ratios of ordinary content at the pairing and below those of
third 1 on the gratings of 2 to LAGS/2 points in all but four of about
3,000 thirds of the testbench at both LAGS, all four ordinary. A 2-point
grating far from the pairing can read below it, and its alternating sums
are held by the alternation test (:doc:`spec`, section on ratio codes). With MIN_PEAK 1, LOOP_EN and OUT_EN this makes
CTRL = 0x0143.

Load points
~~~~~~~~~~~

A control value reaches the logic at one of three clk_core edges:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Load point
     - Edge
     - What loads
   * - Control load
     - third edge after the ring_clk edge with ring_load high
     - the control registers (words 0 to 3), whose CTRL bits act from this
       edge
   * - Sweep start
     - the edge that ends the first cycle of each sweep, forward and
       reverse (the edge on which the line store hands over a line)
     - the loop filter's copies of LOOP_GAINS, which both PI filters use,
       and of MIN_PEAK and AMBIGUITY, with which it decides every third
   * - Pair start
     - the edge on which the phase enters a forward sweep (the edge that
       sets pair_start)
     - the position generator's copies of GAIN and PHASE_OFFSET, which the
       scan law uses for both sweeps of the pair

A copy takes the control register's value from before its edge. A control
load therefore reaches a copy at the first load point of that copy that
comes strictly after it. A control load on the very edge of a load point is
taken at the next one, half a mirror period later for LOOP_GAINS, MIN_PEAK
and AMBIGUITY and a whole period later for GAIN and PHASE_OFFSET. Both
sweeps of every pair are drawn with one GAIN and one PHASE_OFFSET, and a
write of them takes effect at most one mirror period after its control
load.

A pair's filter update falls in its reverse sweep, after the reverse window,
so it uses the LOOP_GAINS copied at the start of that reverse sweep. A
control load of LOOP_GAINS before that load point is used for the pair's
update, and one after it only from the next pair's update on.

The three thirds of a pair are decided in its reverse sweep, third 2 about
880 clk_core cycles into the reverse window, third 1 about 1,760 cycles in
and third 0 just after the window ends. Every third of a pair is therefore
decided with the MIN_PEAK and AMBIGUITY copied at the start of that
reverse sweep. A control load of either before that load point acts on
the pair, and one after it, between the pair's thirds included, acts from
the next pair. In release 2.0 the loop filter read
MIN_PEAK from the control register at each third, so a write between
thirds acted on the remaining thirds of the same pair. The reference model
takes one value a pair, and the copy makes the chip agree with it on such
a write.

After a core reset (rst_n or SOFT_RST_CORE) the copies hold GAIN 0xE000,
PHASE_OFFSET 0, LOOP_GAINS 0, MIN_PEAK 0 and AMBIGUITY 0 until their first
load point, whatever the control registers hold. This cannot be seen at the
pins, because no sample is driven, no third is decided and no filter
updates before the lock, which takes at least three mirror periods, and
the first sweep start after it loads the copies.

Chip reset
----------

R1, R2 and so on are the clk_core edges after rst_n falls. The laser
group's reset synchronizer takes the fall on R1 and asserts its output on
R2, so las_clk, las_valid and las_data keep running up to R2 and take their
reset values (all 0) on R3. A high phase of las_clk that began on R2 thus
ends on R3, one full clk_core period later. Every other output and all
other logic reset at once.

In test mode rst_n reaches the laser group through the synchronizer's
bypass, so the laser pins reset on R1 and las_clk first rises on the first
edge after rst_n rises. In silicon, where rst_n falls inside the setup and
hold window of R1, the synchronizer can take it on R2 and the laser pins
reset on R4.

Soft resets
-----------

Edges are counted from the ring_clk edge L with ring_load high that loads
a frame. C1, C2 and so on are the clk_core edges after L, so the control
registers load on C3, and V1, V2 and so on are the rising edges of vid_clk
after C3. A frame that sets SOFT_RST_VIDEO or SOFT_RST_CORE puts the logic
behind the bit in reset just after its C3, asynchronously. laser_out, whose
reset is synchronous and asserts through two flops, clears on C6. A frame
that clears the bit releases the logic as the table gives, since each reset
synchronizer releases after two edges of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 18 50 14 18

   * - Bit cleared
     - Logic
     - Released after
     - First edge out of reset
   * - SOFT_RST_CORE
     - position_gen, line_store, resampler, laser_out, correlator, loop_filter, FIFO read side
     - C5
     - C6
   * -
     - FIFO write side
     - V2
     - V3
   * - SOFT_RST_VIDEO
     - video_in, FIFO write side
     - V2
     - falling edge after V2, then V3
   * -
     - FIFO read side
     - C5
     - C6

When one frame clears both bits, each part is released as in its own row,
on the same C5 and V2. The first access after the release is taken by logic
in its reset state: las_clk rises on C6, a rise of mir_zc before C6 is
sampled on C6 but gives no edge event, and the first pixel that reaches the
FIFO is the one whose first half is launched on V2 after SOFT_RST_VIDEO (a
line start launched on V2 is kept, one on V1 is lost) or on V1 after
SOFT_RST_CORE alone. The ring and mbist are not reset by either bit.

rst_n releases every domain after the second rising edge of its own clock
after the pin rises (C2 and V2, with the edges counted from that rise), so
las_clk first rises on C3 and a line start launched on V2 is kept.

These are the RTL's counts. In silicon, where L falls inside the setup and
hold window of a clk_core edge, or C3 inside that of a vid_clk edge, the
synchronizer can take it one edge of its clock later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Write and read on one line slot
     - Cannot happen: the writer only writes a slot in the writing state and
       the reader only reads the displayed slot.
   * - Line start while a slot is writing
     - The slot restarts at pixel 0, DISCARDS counts the lost line.
   * - Line start with no free slot
     - The line is dropped, DROPS counts it.
   * - Sweep start with no complete slot
     - The displayed line repeats and REPEATS counts it; before the first
       line the sweep is blanked.
   * - Line completing at a sweep start
     - The store hands a line to the display on the clk_core edge that ends
       the first cycle of the sweep, and it sees the slot states from
       before that edge. A line whose pixel 847 is written on an earlier
       edge is shown in the sweep's window if it is the oldest complete
       line. A line whose pixel 847 is written on that edge or later is
       shown from the next sweep start, and the sweep that starts shows an
       older complete line or repeats as above. The line is neither dropped
       nor discarded.
   * - FIFO full
     - The new word is dropped (not reached at the specified rates).
   * - FIFO empty
     - The line store waits; no word is invented.
   * - ring_load during a status capture
     - The capture in flight completes first; the new ring_load is served
       afterwards if the pulses are at least 8 ring_clk cycles apart.
   * - Ring update of GAIN or PHASE_OFFSET in either sweep
     - Applied at the first pair start after the control load, to both
       sweeps of that pair. A control load on the pair-start edge itself is
       applied at the next pair start.
   * - Ring update of LOOP_GAINS during a filter update
     - The update in progress keeps the gains copied at its sweep start.
       The new gains are copied at the next sweep start.
   * - Ring update of MIN_PEAK or AMBIGUITY between the thirds of a pair
     - The pair's remaining thirds are decided with the values copied at
       its reverse sweep start. The new values act from the next pair.
   * - MBIST_START while either soft reset is 0
     - Refused, MBIST_REFUSED set, the datapath is not disturbed.
   * - MBIST_START left at 1 in the frames after a refusal
     - No new request, since only a change from 0 to 1 is one. The host
       writes MBIST_START = 0 and then 1 again once both soft resets are
       set, and that request is accepted.
   * - Soft reset released during mbist
     - mbist runs on to its end; the datapath must not be released before
       MBIST_DONE.
   * - mir_lock low or mir_zc missing during a window
     - las_valid falls within 13 clk_core cycles, the loop holds.

The write of a line's pixel 847 can be placed from the video pins. The
pixel's first half is launched on a rising edge of vid_clk, the pixel enters
the FIFO on the second rising edge after that one, and the store writes it
on the fourth clk_core edge after that FIFO write (two pointer synchronizer
flops, the FIFO's output register, then the slot update). The sweep's first
cycle follows the edge on which the phase enters the new direction
(:doc:`spec`, section on the scan law). The count starts at the first
clk_core edge after the FIFO write, as the RTL simulates it. In silicon a
vid_clk edge inside the synchronizer's setup and hold window can be taken
one clk_core edge later, so a line that completes within a cycle of the
hand-off can join either sweep.

Products
--------

The derivative fortepiano_lags16 is the chip with 16 lags in the correlator
instead of 8 (:doc:`spec`, section on products). Its pins, pad cells, lead
numbers, register map, reset values, load points, soft-reset timing and
every outcome above are those of the chip at 8 lags, and so are the timing
budgets at the pins. RESIDUAL, CORR_PHASE and CORR_NL keep their widths,
and the ambiguity codes and the recommended code are the same in both.
The host sees the wider search window in the misalignment that the loop
captures and in the pairs that it takes to settle after a step:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Seen by the host
     - fortepiano (LAGS = 8)
     - fortepiano_lags16 (LAGS = 16)
   * - Capture range, from the paired position
     - -3.25 to +2.25 points (-13 to +9 samples)
     - -7.25 to +6.25 points (-29 to +25 samples)
   * - Largest PHASE_OFFSET steps captured from a settled loop, at 18 kHz
     - +2045 (0x07FD) and -1415 (-0x0587)
     - +4561 (0x11D1) and -3932 (-0x0F5C)
   * - RESIDUAL within +-64 after a step inside the range, at LOOP_GAINS =
       0x01BB
     - from the 20th pair at the new value
     - from the 23rd pair
   * - The same at the reset gains
     - from the 90th pair
     - from the 105th pair

The specification derives these figures in its section on the capture
range. Outside the range, from the first pair at the new value, both
products read 000 in the accepted and the ambiguous thirds and hold
CORR_PHASE, CORR_NL and RESIDUAL until the host re-seeds PHASE_OFFSET,
provided seven thirds 1 were accepted on one track before the step (the
loop filter's trusted anchor, :doc:`spec`, section on the expected
residual). An accept within half a point of the expected residual goes on
with the track whatever came before it, and any other accept starts a new
one.

Content that repeats with a period shorter than the search window (8
points at LAGS = 8, 16 in the derivative) gives peaks one period apart.
With the recommended AMBIGUITY, a third whose second peak reaches the
code's ratio, or whose sums alternate about the peak, reads ambiguous and
not accepted, as third 1 of every grating of 2 to LAGS/2 points (4 and 8)
does in the testbench, and the loop holds the pairing. A PHASE_OFFSET
step on such content is carried off by the expected residual where the
loop has a trusted anchor. A PHASE_OFFSET step that carries such content beyond
the window reads 000 in both fields instead, as any content does outside
the range, and the pairing holds as well. Without a trusted anchor, a
period above LAGS/2 misaligned by one period shows one peak in the window
and is accepted on that alias in both products, and at AMBIGUITY = 0 any
periodic content can be accepted on an alias. The host then sees RESIDUAL
jump by about a period or CORR_NL swing from pair to pair, while the
accepted-thirds field can still read third 1 accepted. The wider window of
the derivative makes such an alias nearly as strong as the true peak. What
the host can do is in :doc:`integration`.

Changes between releases
------------------------

Release 2.3 keeps the pins, the register map, the reset values and the load
points of release 2.1 and changes these outcomes:

* A pair whose expected residual lies outside the window reads 000 in both
  status fields, whatever its sums, and holds CORR_PHASE, CORR_NL and
  RESIDUAL. In release 2.1 such a pair could accept a side lobe or an
  alias, or read it ambiguous.
* RESIDUAL can show a carried residual, taken by the phase filter in a pair
  whose third 1 reads ambiguous away from the pairing, or at the pairing
  while RESIDUAL still reads beyond +-64, from a trusted anchor. This covers the first pairs after a PHASE_OFFSET
  step as well, and one pair of differing lines is never carried on.
* A third whose sums alternate about the peak (its neighbours summing to
  less than -1.46 of it) reads ambiguous at AMBIGUITY 1 to 7.
* The nonlinearity filter's terms are a quarter of the shifted residual,
  so CORR_NL moves a quarter as far for each residual at the same KP and
  KI.
* The lags, and so RESIDUAL and the status fields, come from gradient
  points of eight samples, so content of thin strokes is accepted where the
  lines pair.
* A mirror at 16.7 kHz locks (INC_MIN 0x91C00), and the laser pins reach
  their reset values on the third clk_core edge after rst_n falls.

Release 2.1 changes three things on this page, and the pins, the other
fields, the reset values, the soft-reset timing and the other outcomes are
those of release 2.0:

* CTRL bits 7:5, reserved and read back as written in release 2.0, are
  AMBIGUITY. Its reset value 0 keeps release 2.0's acceptance, so a 2.0
  host that writes zeros there sees the chip as before.
* Word 6 bits 15:13, which read zero in release 2.0, give the ambiguous
  thirds. ACCEPTED in word 5 now counts a third only if it passed the peak
  rules and is not ambiguous, which at AMBIGUITY = 0 is 2.0's meaning.
* MIN_PEAK acts through the loop filter's copy, loaded at sweep starts,
  where release 2.0 read the control register at each third (`Load
  points`_).

Release 2.0 gates the clocks of more registers to save power, and nothing
on this page changed with it: the pins, the register map, the reset
values, the load points, the soft-reset timing and every outcome above
were those of release 1.1.

In release 1.0 the copies of GAIN and PHASE_OFFSET loaded at every sweep
start. A control load during a forward sweep then reached the reverse sweep
of the same pair, and that pair was drawn with two values. Since release 1.1
they load at pair starts only, as `Load points`_ gives.

The loop filter's copy of LOOP_GAINS has loaded at every sweep start in
every release. Release 1.0's documents had LOOP_GAINS act from the control
load and be read at each filter update. That is wrong for a control load
early in a reverse sweep, because the pair's update then still uses the old
gains.
