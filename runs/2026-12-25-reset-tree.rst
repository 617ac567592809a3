Datapath reset tree, runs flowfix-base and flowfix
==================================================

Run ``flowfix-base`` is ``make final NUM_CORES=8`` on commit 1046875 (the
2.0 RTL with 1.0's flow). Run ``flowfix`` is the same on commit ab939b8,
which builds a planned tree for every reset network before the clock tree
(``flow/reset_tree.tcl`` as ``PRE_CTS_TCL``). Both took about 5.5 minutes to
the final GDS. The trees were first judged on a restart of ``flowfix-base``
from its placed database through the clock tree and global routing, and
the full run then gave the same figures at every stage.

Cause
-----

The datapath reset leaves ``u_core.u_resets.u_reset_datapath`` through the
bypass mux of its synchronizer and reaches 2,194 pins. Placement's repair
built it as a chain of small buffers, 17 stages deep in 2.0 and 22 in
release 1.1, so the last sinks saw the reset up to 5.2 ns after the mux at
the slow corner and recovery kept only 1.87 ns. The core, ring and video
resets had chains of 7, 13 and 7 stages, and rst_n's own net one of 5
stages for 8 loads.

Fix
---

Every reset network is found from the registers' asynchronous pins, traced
back through buffers and inverters to its driver. One with more loads than
the fanout limit of 8, or more stages than a tree of that fanout needs, is
taken apart and built again: its loads are halved across the longer side
until each group has at most 8, a buffer stands at the centre of each
group, and the same is done for the buffers of each level up to a trunk
beside the driver. Loads behind an odd number of inverters get a tree with
an inverting trunk. Each buffer is then given the smallest size whose loads
see at most 0.25 ns of slew, and the trees are kept from the repairs.

.. code-block:: text

   Reset tree: u_core.u_resets.u_reset_datapath.u_bypass.u_cell/X, 2194 loads, 316 repeaters in 4 stages
     in place of 416 in 17 (283 sg13g2_buf_2, 26 sg13g2_buf_4, 6 sg13g2_buf_8, 1 sg13g2_buf_16)
   Reset tree: u_core.u_resets.u_reset_core.u_bypass.u_cell/X, 219 loads, 33 repeaters in 3 stages in place of 42 in 6
   Reset tree: u_core.u_resets.u_reset_ring.u_bypass.u_cell/X, 315 loads, 46 repeaters in 3 stages in place of 53 in 6
   Reset tree: u_pad_rst_n/p2c, 8 loads, 4 repeaters in 2 stages in place of 7 in 6

The stage counts "in place of" are those at placement. The repairs after
the clock tree lengthened the old chains further (to 17, 7 and 13 in the
final layout of ``flowfix-base``), and left the new trees as they were.

Figures
-------

Insertion delay is taken from the output of the synchronizer's bypass mux
to the reset pins, earliest to latest, in a session of the layout tool on the final
database with the sign-off's parasitics of each corner (the report of
``flow/reset_nets.tcl``). Recovery and removal are the sign-off's worst on
paths from ``u_reset_datapath.stage2`` (``signoff run --only slack``, mode
func).

.. list-table:: Datapath reset, 2,194 pins
   :header-rows: 1

   * - Layout
     - Stages
     - Corner
     - Insertion (ns)
     - Recovery (ns)
     - Removal (ns)
   * - release 1.1
     - 22
     - slow / typ / fast
     - 0.176-5.172 / 0.106-3.235 / 0.070-2.084
     - 1.868 / 4.226 / 5.604
     - 0.752 / 0.425 / 0.243
   * - flowfix-base
     - 17
     - slow / typ / fast
     - 0.256-4.884 / 0.156-2.971 / 0.101-1.864
     - 2.224 / 4.518 / 5.838
     - 0.800 / 0.465 / 0.282
   * - flowfix
     - 4
     - slow / typ / fast
     - 0.769-1.188 / 0.473-0.769 / 0.304-0.514
     - 5.854 / 6.686 / 7.171
     - 1.360 / 0.799 / 0.480

The other resets, from the same sources:

.. list-table::
   :header-rows: 1

   * - Reset (pins)
     - Stages, 1.1 / base / flowfix
     - Insertion at slow (ns), 1.1 / flowfix
     - Recovery at slow (ns), 1.1 / flowfix
     - Removal at fast (ns), 1.1 / flowfix
   * - core (219)
     - 7 / 7 / 3
     - 2.782 / 0.858
     - 3.936 / 6.270
     - 0.327 / 0.420
   * - ring (315)
     - 7 / 13 / 3
     - 2.441 / 0.864
     - 96.123 / 98.010
     - 0.402 / 0.446
   * - FIFO read side (46)
     - 7 / 2 / 2
     - 2.028 / 0.575
     - 4.923 / 6.485
     - 0.259 / 0.406
   * - video (43)
     - 2 / 7 / 2
     - 0.609 / 0.653
     - 11.197 / 10.949
     - 0.366 / 0.477

Removal improves too, because no pin now sits right behind the mux: the
earliest pin of the datapath reset is four stages away.

The rest of the layout moved little. Setup at the slow corner read 0.257 ns
after the clock tree and 0.299 ns at global route (0.220 and 0.239 ns in
``flowfix-base``), and the sign-off's slack, clocks, electrical and
parasitics groups passed on the final layout with setup +0.304 ns and hold
+0.098 ns. The router finished with no violation and 1,852,734 um of wire
(1,852,451 um in ``flowfix-base``). ``make equivalence`` proved the final
netlist equal to the RTL (``Verdict: EQUIVALENT (exit 0)``), and every own
layout check passed, the four-state reset simulation of the final netlist
with 27 of 27 outputs known after reset and the scan shift with 4,889 flops
in 12 chains among them.

``make fill-timing`` on the final layout read setup at the slow corner
+0.314 ns without the GDS's fill and +0.301 ns with it, and hold at the fast
corner +0.096 and +0.104 ns; the end that loses most to the fill is
``u_line_store.tap_hi[22]`` (0.243 ns of setup, 3.073 ns left).

The sign-off's placement, structure, crossings, equiv and antenna groups
passed as well, and routing passed but for its pending top-layer item (the
bond pads). Cell area is 674,930 um2, against 669,958 um2 in release 1.1.

Not run
-------

The whole sign-off was not run on ``flowfix``, only the groups named above.
The bench on the final netlist (gatesim), DRC, LVS, power and IR drop are
unchecked for this layout.
