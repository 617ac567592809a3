Runs of the band-end lock and the laser group's reset
=====================================================

Two faults were found on release 2.2's RTL at both levels. A mirror at the
low end of the band never locked, and the laser group's synchronous reset
was asserted asynchronously by rst_n.

Lock at 16.7 kHz
----------------

Cause
~~~~~

``INC_MIN`` was 0x92000, which is 16,708.4 Hz at 120 MHz and so lies inside
the band. A clean mir_zc at 16,700.0 Hz pinned inc at the clamp, and the
edge error settled just over the good-event limit of 2^22, so four good
events in a row never came. The new unit bench ``position_lock_tb`` (16
starting phases, clk_core at exactly 120 MHz) shows it:

.. code-block:: text

   FAIL  16700.0 Hz, start turn 0.013: no lock in 40 periods
   ...
   19200.0 Hz: latest lock 16.48 periods after the core reset
   position_lock: 16 passed, 16 failed

The chip bench runs clk_core at 8.333 ns, which is 40 ppm fast. That is
enough to bring 16,700.0 Hz just outside the old clamp, and the bench's lock
run passed there, which is why the fault was not seen before.

Fix
~~~

``INC_MIN`` is now 0x91C00 (16,679.8 Hz) in the RTL and the model, 0.12%
below the band. ``INC_MAX`` stays at 0xA8000 (19,226.1 Hz), 0.14% above it.
The specification derives both in its section Phase lock.

.. list-table::
   :header-rows: 1

   * - Run
     - INC_MIN 0x92000
     - INC_MIN 0x91C00
   * - ``position_lock_tb``, 16,700.0 Hz, 16 phases
     - no lock in 40 periods
     - 16.48 periods at worst
   * - ``position_lock_tb``, 19,200.0 Hz, 16 phases
     - 16.48 periods at worst
     - 16.48 periods at worst
   * - ``position_lock_tb``, 16,683.3 and 19,219.2 Hz
     - not run
     - 14.61 and 14.48 periods
   * - The same RTL, 26 frequencies from 16.7 to 19.2 kHz, 24 phases each
     - not run
     - 624 of 624 locked, 21.66 periods at worst (17.2 to 17.4 kHz)
   * - Chip bench ``lock`` run, 8.333 ns, mirror at 16,700.0 Hz, both levels
     - see below
     - 15.75 periods
   * - Chip bench ``lock`` run, 8.333 ns, mirror at 19,200.0 Hz, both levels
     - see below
     - 13.75 periods

The bench has no setting for the mirror frequency, so the chip runs at the
band ends were made with a copy of the bench that sets it from a plusarg.
With the old clamp in the RTL and the new one in the model, that run
fails on the model's samples, so it shows no lock time for the old clamp.

Laser group's reset
-------------------

Cause
~~~~~

``u_reset_laser`` was a reset synchronizer with an asynchronous clear, so
its output fell at once with rst_n. laser_out takes that net as a
synchronous reset, so a fall of rst_n inside the setup and hold window of a
clk_core edge changed the D pins of las_clk_q and of the 25 pad flops inside
their window. No timed path covered it. The new check
``make check-laser-reset`` on the netlist synthesized from the old RTL:

.. code-block:: text

   FAIL  u_core.u_laser_out.las_clk_q: rst_n reaches the asynchronous pin
         RESET_B of u_core.u_resets.u_reset_laser.stage2$_DFF_PN0_, which feeds it
   laser_reset: 1 passed, 26 failed

Fix
~~~

``reset_sync_clocked`` samples the laser group's reset source through two
flops without a clear. The laser pins now reset on the third clk_core edge
after rst_n falls and release on the same edge as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``make check-laser-reset``, 8 and 16 lags
     - 26 of 26 flops fail
     - 27 of 27 items pass
   * - ``make fail-case-laser-reset``, 8 and 16 lags
     - no case
     - fails as it must
   * - ``make reset-sim`` on the synthesized netlist
     - 27 passed at 8 lags, every output known 4.2 ns after rst_n fell
     - 27 passed at 8 and 16 lags, every output known 20.8 ns after rst_n fell
   * - ``make scan-sim``, 8 and 16 lags
     - not run again
     - pass, 4,923 and 6,075 flops in 12 chains
   * - Sign-off crossings, 8 lags, routed layout
     - passed in release 2.2
     - 13 of 13, rst_n into ``u_reset_laser.stage1`` under reset/rst_n
   * - Final netlist at 8 lags: equivalence, reset and scan simulation, ``check-laser-reset``
     - passed in release 2.2 (no laser reset check)
     - equivalent, 27 passed, 4,923 flops in 12 chains, 27 of 27

What failed or was not run
--------------------------

The chip bench still expects the laser pins at their reset values on the
first clk_core edge after rst_n falls. The sign-off's bench fails the runs
``resets``, ``thirds`` then ``periodic`` and ``paired`` then ``pair_load``
on that check alone (14 of 17 items at 8 lags), and at 16 lags also
``loop`` then ``loop_gains_load`` (13 of 17). Every run in the four-state
simulator also fails it at power-up. With that check moved to the third
edge in a copy of the bench, all 12 runs pass at 8 lags in the four-state
simulator, and the lock, resets and soft-reset runs pass at 16 lags. The
bench must follow the interface's Chip reset section. The 16-lag layout was
placed but not routed, and neither level had the whole sign-off or every
own layout check.
