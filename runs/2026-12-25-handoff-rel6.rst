Hand-off views of run rel6
==========================

We built the hand-off views once from run rel6 (layout of commit 0f44687,
its sign-off output in ``build/signoff/rel6``) with the scripts of commit
a064944:

.. code-block:: text

   make handoff FLOW_BUILD=build/rel6 SIGNOFF_OUT=build/signoff/rel6
   make handoff-fail-cases FLOW_BUILD=build/rel6 SIGNOFF_OUT=build/signoff/rel6

The whole target took 12 s on two threads. Every view was written and read
back, and each read-back check failed on its own bad case.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
     - Corner or mode
   * - GDS
     - ``gds/fortepiano_chip.gds``
     - 130,123,464
     - the one sign-off read (hash matched)
   * - LEF
     - ``lef/fortepiano_chip.lef``
     - 15,955
     -
   * - Liberty
     - ``lib/fortepiano_chip_slow_1p08V_125C.lib``
     - 179,914
     - slow_1p08V_125C
   * - Liberty
     - ``lib/fortepiano_chip_typ_1p20V_25C.lib``
     - 173,800
     - typ_1p20V_25C
   * - Liberty
     - ``lib/fortepiano_chip_fast_1p32V_m40C.lib``
     - 175,106
     - fast_1p32V_m40C
   * - Verilog
     - ``netlist/fortepiano_chip.v``
     - 5,550,005
     -
   * - Verilog
     - ``netlist/fortepiano_chip.pg.v``
     - 7,365,654
     - with supply pins
   * - SPEF
     - ``spef/fortepiano_chip_slow_1p08V_125C.spef``
     - 41,767,263
     - slow_1p08V_125C
   * - SPEF
     - ``spef/fortepiano_chip_typ_1p20V_25C.spef``
     - 41,767,260
     - typ_1p20V_25C
   * - SPEF
     - ``spef/fortepiano_chip_fast_1p32V_m40C.spef``
     - 41,767,263
     - fast_1p32V_m40C
   * - SDC
     - ``sdc/fortepiano_chip_func.sdc``
     - 23,981
     - func
   * - SDC
     - ``sdc/fortepiano_chip_shift.sdc``
     - 18,897
     - shift

Read-back
---------

.. code-block:: text

   PASS  size: 1960.000 x 2720.000 um, die 1960.000 x 2720.000 um
   PASS  pins: 56 pins (52 signal, 4 supply) with 68 ports, 68 bonded leads
   PASS  obstructions: on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   abstract: 59 passed, 0 failed
   PASS  ports: 52 ports in the model, 52 bonded signals
   PASS  loads: 27 board loads from build/rel6/handoff/sdc/fortepiano_chip_func.sdc
   timing_model: 10 passed, 0 failed        (each of the three corners)
   PASS  gds: build/rel6/handoff/gds/fortepiano_chip.gds is the GDS the sign-off read

The router's own abstract, as its writer leaves it, fails this read-back:

.. code-block:: text

   FAIL  obstruction/TopMetal2: covers a pin at 1220.000 2580.000 um
   abstract: 59 passed, 1 failed

The writer blocks TopMetal2 over the bounding box of all TopMetal2 shapes,
70 to 1,890 um by 70 to 2,650 um, which takes in every bond pad, so all 68
ports lie under an obstruction of their own layer. The script now cuts that
obstruction back to the area inside the bond pads (140 to 1,820 um by 140
to 2,580 um), after checking that no grid stripe or pad cell carries
TopMetal2 outside it. The bad case ``lef_obstruction_over_pads.sed``
restores a die-wide TopMetal2 obstruction and fails as it must.

Arcs of the three models
------------------------

Each model was timed back in a fresh session as one instance in a board
netlist, with the board loads of the functional mode's SDC (8 pF on the
laser pins, 10 pF on ring_out). The late arcs, rise and fall at the pin, in
ns:

.. list-table::
   :header-rows: 1

   * - Arc
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - clk_core to las_clk
     - 8.10, 7.54
     - 4.97, 4.42
     - 3.36, 2.90
   * - clk_core to las_data[0]
     - 6.80, 6.64
     - 4.20, 3.88
     - 2.90, 2.56
   * - clk_core to las_valid
     - 6.64, 6.42
     - 4.09, 3.75
     - 2.82, 2.46
   * - ring_clk to ring_out
     - 7.33, 6.70
     - 4.49, 3.90
     - 3.04, 2.58
   * - vid_data[0] setup to vid_clk falling
     - 0.42, 1.12
     - 0.23, 0.66
     - 0.17, 0.41
   * - vid_data[0] hold to vid_clk falling
     - -0.06, -0.66
     - -0.01, -0.38
     - -0.02, -0.23
   * - ring_in setup to ring_clk rising
     - 1.07, 1.65
     - 0.62, 0.99
     - 0.38, 0.60

The corners differ as they should, and the fast model carries its own clock
latency (3.36 ns to las_clk against 8.10 ns slow), which it would not if
the slow corner had been loaded with it.

The clock-to-output arcs hold the corner's delays without the 5% OCV
derate. A model written with the derate removed had the same output arcs,
while its input checks and clock tree paths changed. At the slow corner the
layout with OCV gives 7.14 ns from clk_core to las_data[0] without the
board driver, against 6.80 ns from the model. The integration notes say so.

Not checked
-----------

* The LVS netlist was not compared with the GDS. The sign-off's LVS of run
  rel6 passed with a netlist of its own, which leaves out decaps and supply
  pads.
* The flat SDC files and the plain netlist with the SPEF were not read back
  in a session of their own, beyond the functional SDC's loads in the
  Liberty read-back.
