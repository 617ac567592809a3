Liberty views with OCV, on release 2.1's layouts (run liberty-ocv)
==================================================================

Release 1.0's slow Liberty model gave 6.31 ns from clk_core to las_data[0]
at 8 pF, where the layout with OCV gave 6.94 ns. A missing 5% derate
explains only half of that gap. In run ``liberty-ocv`` we reproduced the
pair on release 2.1's layouts, traced the gap to its causes, and rebuilt the
hand-off Liberty of both levels as max and min views with the OCV. The
inputs were the final DEF and GDS, the sign-off's parasitics and report, and
the own checks' output of run ``release-2.1`` for both levels, linked read
only into the build folder. The scripts were those of commit 130f9b0:

.. code-block:: text

   make handoff
   make handoff-fail-cases LEVEL=fortepiano
   make handoff-fail-cases LEVEL=fortepiano_lags16
   make handoff-notes LEVEL=fortepiano RUN=release-2.1
   make handoff-notes LEVEL=fortepiano_lags16 RUN=release-2.1

``make handoff`` took 4 min 26 s for both levels on two threads.

The pair on 2.1's layout
------------------------

Release 2.1's own view (``lib/fortepiano_chip_slow_1p08V_125C.lib`` of run
release-2.1), read back at 8 pF:

.. code-block:: text

   clk_core -> las_data[0] Reg Clk to Q
     ^ -> ^ 6.56:6.56
     ^ -> v 6.41:6.41

The layout's own laser check of the same run, and the sign-off's timer on
the path (slow corner, func mode, 5% OCV):

.. code-block:: text

   PASS  slow/las_data[0]: skew -0.098 ns late, -0.233 ns early, limit 1.0 ns (data 7.200 and 6.294 ns)

      Cap     Slew    Delay     Time   Description
                      0.000    8.333   clock source latency
    0.244    0.398    0.297    8.630 ^ clk_core (in)
    0.007    0.070    0.114    8.745 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
             0.061    0.001   10.759 ^ u_core.u_laser_out.las_data_q[0]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    0.006    0.067    0.336   11.095 ^ u_core.u_laser_out.las_data_q[0]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    8.000    2.090    4.148   15.533 ^ u_pad_las_data_0/pad (sg13g2_IOPadOut30mA)

So 2.1 repeats 1.0's pair with a gap of the same size: 6.56 ns against
7.20 ns, 0.64 ns.

Causes
------

We took the gap apart on the rising edge of las_data[0]:

.. list-table::
   :header-rows: 1

   * - Step
     - ns
     - Cause
   * - 2.1's view, as a board netlist without a driver reads it
     - 6.560
     -
   * - at the clock pin's slew from the board driver (0.398 ns)
     - +0.008
     - the input pad's slew: the view has a slew axis, and the read-back
       evaluated it at zero slew
   * - at exactly 8 pF instead of between the 6 and 14 pF table points
     - -0.001
     - the load model, negligible here
   * - in the sign-off's timer instead of the layout tool's
     - +0.006
     - the layout tool's timer reads up to 9 ps less than the sign-off's at
       the laser pads
   * - with the late 5% derate
     - +0.329
     - the layout tool's model writer leaves the derate off every
       clock-to-output arc
   * - with the board driver's delay into clk_core's pad
     - +0.297
     - the laser check counts from the clock edge at the board driver's
       input, a Liberty arc from the clock pin
   * - the layout, as the laser check gives it
     - 7.200
     -

The largest single cause is the derate. A model written in a session with
all four derates set to 1 (the bad case below) has exactly the same
clock-to-output arcs and clock tree delays as one written with them. Only
its input checks, minimum periods and pulse widths change. The writer puts
its early arcs into a second timing group with ``sdf_cond``, which holds
the corner's plain delays too, so the derate's sense was lost on the early
side as well. 2.1's early arc was 6.529 ns against the layout's early
6.212 ns, 0.32 ns optimistic for hold. A board tool also reads those two
groups as two arcs of one view, not as a min view.

The board driver's 0.297 ns is no fault of the view. It is the delay of the
constraints' sg13g2_buf_4 into the 0.244 pF of clk_core's pad, which a
board's own timing puts in front of the chip. We therefore hold the views
to the layout's timing from the clock pin, and the integration notes say
so. With that, 2.1's view was 0.342 ns below the late timing at this pin.

Fix
---

``flow/handoff/timing_model.tcl`` still has the layout tool write its
model, for the ports, pin loads, input checks, periods and pulse widths.
``flow/handoff/timing_views.tcl`` then times the layout in the sign-off's
timer, with the sign-off's parasitics and the constraints' derates, and
writes two views of each corner. The max view keeps the file name of 2.1
and has the late clock-to-output arcs, and the new min view
(``fortepiano_chip_CORNER_min.lib``, library ``fortepiano_chip_CORNER_min``)
has the early ones. Each arc is measured at every load point of the pad's
table and at the pin's board load, as the arrival at the pad less the board
driver's arrival at the clock pin, not scaled from the writer's tables. The
clock tree delays are replaced the same way from the timer's latency
report. At clk_core (slow) the writer gave 1.499 ns earliest and 2.337 ns
latest, and the layout gives 1.423 ns and 2.454 ns.

``flow/handoff/layout_arcs.tcl`` times every output of the layout at its
board load in a session of its own, by path searches from each launching
clock's rising edge, and ``timing_model_check.tcl`` reads the two views as
a board's timing does (``read_liberty -max`` and ``-min``) and compares them
with it. The timer's path searches came back empty after a query of pin
properties or a search from another clock, so the script queries first and
makes the arrivals afresh before the searches of each clock.

Results
-------

Every output passed at each corner of both levels (``timing_model: 64
passed, 0 failed`` in each of the six read-backs). The worst margin of each
port class is the view's max arc less the layout's late timing, and the
layout's early timing less the view's min arc, over rise and fall. Negative
is optimistic:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - las_clk max, min
     - las_data max, min
     - las_valid max, min
     - ring_out max, min
   * - 8 lags, slow, 2.1
     - -0.352, -0.334
     - -0.346, -0.322
     - -0.338, -0.321
     - -0.376, -0.356
   * - 8 lags, typ, 2.1
     - -0.216, -0.210
     - -0.215, -0.203
     - -0.206, -0.201
     - -0.228, -0.220
   * - 8 lags, fast, 2.1
     - -0.149, -0.145
     - -0.146, -0.140
     - -0.143, -0.139
     - -0.154, -0.148
   * - 16 lags, slow, 2.1
     - -0.362, -0.342
     - -0.358, -0.331
     - -0.344, -0.326
     - -0.382, -0.361
   * - 16 lags, typ, 2.1
     - -0.223, -0.216
     - -0.222, -0.209
     - -0.211, -0.205
     - -0.233, -0.224
   * - 16 lags, fast, 2.1
     - -0.154, -0.151
     - -0.152, -0.146
     - -0.147, -0.142
     - -0.157, -0.153
   * - every level and corner, new views
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000

The new views differ from the layout by at most 0.05 ps, the rounding of
the layout's figures. At the slow corner of the main product las_data[0]
now reads:

.. code-block:: text

   PASS  max/las_data[0]: 6.902 and 6.740 ns (rise, fall) from clk_core at 8.0 pF, the layout's late 6.902 and 6.740 ns
   PASS  min/las_data[0]: 6.212 and 6.076 ns (rise, fall) from clk_core at 8.0 pF, the layout's early 6.212 and 6.076 ns

A view written with the derates set to 1 (``lib_without_derate.sdc``) fails
at every output, at both levels:

.. code-block:: text

   FAIL  max/las_data[0]: 6.573 and 6.419 ns (rise, fall) from clk_core at 8.0 pF, the layout's late 6.902 and 6.740 ns
   PASS  handoff_lib_derate: fails on its bad case

The other bad cases of ``make handoff-fail-cases`` still fail as before,
the renamed port now also on its missing arcs.

Laser skew from the views
-------------------------

A bound of the laser data-to-clock skew taken from the views alone pairs
each data pin's late arc with las_clk's early falling arc and the reverse,
and credits no common clock path. The read-back prints it:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Layout's own check
     - Bound from 2.1's view
     - Bound from the new views
   * - 8 lags, slow
     - 0.421
     - 0.473
     - 1.113
   * - 8 lags, typ
     - not run
     - 0.292
     - 0.665
   * - 8 lags, fast
     - 0.284
     - 0.287
     - 0.558
   * - 16 lags, slow
     - 0.356
     - 0.404
     - 1.066
   * - 16 lags, typ
     - not run
     - 0.249
     - 0.639
   * - 16 lags, fast
     - 0.274
     - 0.276
     - 0.559

The bound from the new views is over the 1.0 ns limit at the slow corner,
as the plan expected (about 1.08 ns), while the layout meets it at 0.421 ns.
2.1's views looked closer only because their early and late arcs were
nearly the same. The integration notes now give the window and skew from the
layout's check and forbid bounding them from the views. The generated skew
table gained the las_clk edge and the data window at each corner.

Not checked
-----------

* The input checks (setup and hold of the video and ring inputs), the
  minimum periods and the pulse widths are the layout tool's, which change
  with the derate, and are not compared with the layout. The clock tree
  delays are measured but not read back against the layout.
* The views have no slew axis. They hold for the clock-pin edge of the
  constraints' board driver, and a board with a slower clock edge is not
  covered by them.
* The comparison is one-sided as specified, so a min view far below the
  early timing would pass.
* The flat SDC of the hand-off (``sdc/fortepiano_chip_func.sdc``) had no
  ``set_timing_derate`` lines, because ``write_sdc`` leaves them out. Since
  the next commit, flow/handoff/constraints.tcl appends the derates of the
  committed constraints (the sourced common.sdc included) and stops when
  it finds none; ``make handoff-fail-cases`` runs it on a copy of the
  constraints without them (tests/cases/handoff/common_without_derate.sed),
  where it fails as it must. Run on 2.1's final DEF at 8 lags, the flat
  SDC ended with the four derate lines of common.sdc.
* The figures are from 2.1's layouts. The release run of 2.2 rebuilds the
  views from its own layouts with these scripts.
