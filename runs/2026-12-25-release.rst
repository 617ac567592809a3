Release 1.0
===========

Run ``release`` is ``make signoff NUM_CORES=8`` from a clean clone of
commit 775073b into an empty build folder. It rebuilt synthesis, the
layout, the hold ECO and the GDS, proved the final netlist equal to the
RTL, ran the sign-off command (``signoff run signoff/fortepiano.toml -D
build=build/flow -j 6``) and then the own checks and the scan simulation,
in 37 minutes. The hand-off views were then built from it with ``make
handoff``, and ``signoff run signoff/fortepiano.toml --release`` was run on
the same build.

Sign-off
--------

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 618 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 815.000 105.000 um,
           las_clk on TopMetal2 at 1855.000 1320.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1673 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_sample_rate_msps=60.002 bench_latency_cycles=11 synth_cells=37951
            die_area_um2=5.3312e+06 cell_area_um2=6.6996e+05 power_mw=46.462
            setup_slack_ns=0.27735 hold_slack_ns=0.071348 ...
   SIGNOFF OPEN fortepiano (not signed off): 29 passed; open: routing;
            not applicable: frozen, rebuilt, levels, faults

Every check but one passed. The rtl check passed, and its note says that
455 of its 16,268 compare points, the correlator's luma products, are not
proved and rest on 20,000 random cycles. The open item is the top-layer count of the
port nets, whose 52 nets are the bond pads on TopMetal2; its pending row
starts with 'tool:' and the own top-layer check stands in for it. The
record check found the run's main figures within 2% of those that run
rel10 recorded from commit ca2a3de; they are in fact equal, since the two
builds differ only in comments and documents.

Own checks
----------

.. code-block:: text

   laser_skew    slow: largest skew 0.371 ns over 25 pins; fast: 0.237 ns (limit 1.0 ns)
   utilization   51.5% at the floorplan
   tm2_spacing   pass
   clock_slew    7,385 clock pins in each mode and corner, worst 0.142 ns slow,
                 0.093 ns typical, 0.065 ns fast (limit 0.165 ns)
   top_layer     4 passed, 0 failed: no wire or via of a signal or clock net above Metal5
   bond_list     68 leads matched
   board_timing  125 of 125 at each corner; worst video hold margin 0.690 ns slow, 0.803 ns fast
   reset_sim     27 outputs known after reset
   scan-sim      PASS, 4889 flops in 12 chains
   checks: all passed

Hand-off views
--------------

Built by ``make handoff`` in the release build (12 s), none committed:

.. code-block:: text

   view     file                                                bytes  corner or mode
   GDS      gds/fortepiano_chip.gds                         174614214  -
   LEF      lef/fortepiano_chip.lef                             15955  -
   Liberty  lib/fortepiano_chip_fast_1p32V_m40C.lib            175383  fast_1p32V_m40C
   Liberty  lib/fortepiano_chip_slow_1p08V_125C.lib            175065  slow_1p08V_125C
   Liberty  lib/fortepiano_chip_typ_1p20V_25C.lib              176071  typ_1p20V_25C
   Verilog  netlist/fortepiano_chip.pg.v                      7331310  with supply pins
   Verilog  netlist/fortepiano_chip.v                         5537224  -
   SPEF     spef/fortepiano_chip_fast_1p32V_m40C.spef        41746226  fast_1p32V_m40C
   SPEF     spef/fortepiano_chip_slow_1p08V_125C.spef        41746226  slow_1p08V_125C
   SPEF     spef/fortepiano_chip_typ_1p20V_25C.spef          41746223  typ_1p20V_25C
   SDC      sdc/fortepiano_chip_func.sdc                        24227  func
   SDC      sdc/fortepiano_chip_shift.sdc                       19143  shift

The GDS is the file whose hash the sign-off recorded. The LEF read back
with 56 pins (52 signal, 4 supply) carrying 68 ports on TopMetal2. At the
slow corner the Liberty gives 6.31 ns from clk_core to las_data[0] at 8 pF
and 6.69 ns to las_clk (rising at the pins).

Release bars
------------

``signoff run signoff/fortepiano.toml --release -j 8`` on the same build,
where an open item fails:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 382 s
           fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 815.000 105.000 um, ...
   PASS  drc          3 of 3 items passed, 870 s
   PASS  lvs          24 of 24 items passed, 1369 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fortepiano (not signed off): 29 passed; failed: routing;
            not applicable: frozen, rebuilt, levels, faults

Under the release bars the one open item fails, as it must, and every
other check passes with the same figures as the sign-off run above.

Not run or not checked
----------------------

The LVS netlist of the hand-off was not compared with the GDS (the
sign-off's LVS used its own netlist). The flat SDC files and the netlist
with its SPEF were not read back in a session of their own.
