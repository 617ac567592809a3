Placement of the trial netlist
==============================

Three placements decided the floorplan and the size of the correlator.
Figures are from the layout flow's own timing at the slow corner
(``place_timing.rpt``, ideal clocks, estimated wires), and for ``rel-1``
from the sign-off command's timing on the routed layout.

The first placement ran the RTL as first written (LAGS 16, gradient points
kept as multiples of 64) without scan. Its worst path was the mbist result
gathering, an unbuffered 0.17 pF net from a four-input NOR that collects the
compare results of all ten SRAMs across the die:

.. code-block:: text

   u_core.u_mbist.mbist_pass$_DFFE_PP0P_/D   7.84   8.33   -0.49 (VIOLATED)
   u_core.u_mbist.mbist_fail[0]$_DFF_PP0_/D  7.85   7.88   -0.03 (VIOLATED)

The mbist now reduces each SRAM's read word into a flop of its own and
compares one cycle later, and the later placements have no such path.

With scan swapped after the floorplan and stitched by location, the placed
slack went from +0.140 to +0.075 ns on the same netlist, for 12.9% more
placement area and 28% more wire.

Once the points were given their full 16 bits, LAGS 16 synthesized to
51,963 cells and LAGS 8 to 37,765 (``counts.rpt``), so LAGS is 8. That
netlist, placed with scan (``rel-1``, commit d9f5205), met setup at global
placement (+0.020 ns), routed with no violation and signed off setup at
+0.184 ns in both modes and all corners:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        33 of 39 items passed
     fail hold/func/slow_1p08V_125C: -0.18773 ns, write_addr_q[8] to g_bank[4].u_ram.u_macro/A_ADDR[8]; 15 of 10423 endpoints miss
   PASS  clocks       22 of 22 items passed
   figures: setup_slack_ns=0.18379 hold_slack_ns=-0.18774

The remaining misses are hold at the SRAMs' address pins, whose hold time
is about 0.85 ns at the slow corner, at every corner. The flow's hold
margin of 0.1 ns does not cover them, so they are left to an ECO on the routed
database.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold (ns)
     - Standard-cell area (um2)
   * - place-1
     - -0.491
     - not timed
     - 582,625
   * - place-2
     - +0.075
     - not timed
     - 867,753 (placement area)
   * - rel-1 (sign-off)
     - +0.184
     - -0.188
     - 674,759
