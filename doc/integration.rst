Integration notes
=================

Fortepiano-LBS is delivered as a whole chip with its pad ring, so
integration here means the package, the board and the test program. The
behaviour is in :doc:`spec` and the pins and registers in :doc:`interface`.

Package and bond list
---------------------

The 68 pads stand in the inherited lead order of the 76-lead QFN, listed in
``flow/pinout.csv`` with their pad cells. Leads 1 to 4 and 23 to 26 are not
connected. ``make check-bond-list`` reads the pad positions from the final
DEF, numbers them anticlockwise from the top of the west side and writes the
bond list to ``build/checks/bond_list.csv`` after comparing it with the
pinout.

Supplies are VDD and VSS at leads 14/16, 30/32 and 72/71 (core, 1.2 V) and
IOVDD/IOVSS at leads 33 to 38 and 65 to 68 (pads, 3.3 V). Each clock pad
(vid_clk, clk_core) stands between a VDD and a VSS pad.

Board timing
------------

The constraints in ``constraints/func.sdc`` carry the specification's
budgets at the pins: video inputs 1.0 to 6.0 ns after each vid_clk edge,
laser outputs -1.5 to 7.5 ns against the forwarded las_clk with 8 pF, ring
pins 45 ns with 10 pF. ``make check-board-timing`` reports every port's
margin at the slow and fast corners with the pad cells and loads, and
``make check-laser-skew`` the data-to-clock skew at the laser pins.

The laser driver samples las_data and las_valid on the rising edge of
las_clk; the chip launches them on the falling edge. las_clk stops low
while the core is in reset and starts on the first clk_core edge after it.

Test
----

In test mode (test_mode = 1) every flop is on one of twelve chains, shifted
at 25 MHz by its own domain's clock with scan_en = 1: chain 0 by vid_clk,
chain 1 by ring_clk and chains 2 to 11 by clk_core. Chain i enters on
vid_data[i] and leaves on las_data[i]. The chain lengths and the order of
the flops are in the stitch report (``scan_chains.rpt`` in the flow's
reports); ``make scan-sim`` shifts random patterns through all chains on
the layout's netlist. The shift constraints are ``constraints/shift.sdc``.

Memory test runs on chip through the register ring (CTRL.MBIST_START with
both soft resets set) and reports a fail flag for each of the ten SRAMs.

Hand-off views
--------------

``make final`` leaves the routed DEF and the GDS with seal ring and fill in
``build/flow/final/``, and the sign-off writes the final netlist and the
extracted parasitics of each corner under its output folder. The
constraints are the committed SDC files.
