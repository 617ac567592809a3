First full pass
===============

Run ``rel3`` (commit 15740bf, RTL frozen at 7d89214) took the chip from
synthesis to a routed database with the hold ECO and a GDS with seal ring
and fill, and ran the whole sign-off on it
(``signoff run signoff/fortepiano.toml -D build=build/rel3 --record``).
The verdict was SIGNOFF FAIL with 26 checks passed and three failed:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
     fail hold/shift/slow_1p08V_125C: -0.42391 ns, vid_data[11] to
          u_core.u_correlator.product_carry[7][29]$_DFF_P_/SCD; 10 of 10421 endpoints miss
   FAIL  routing      5 of 6 items passed
     fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 815.000 105.000 um, ...
   FAIL  drc          3 of 10 items passed
     fail rule/AFil.g, rule/GFil.g: global Activ and GatPoly density
     fail rule/M2Fil.h to rule/M5Fil.h: 8 windows of 800 x 800 um under 25% metal
     fail rule/pSD.k: 18 of 'Min. pSD area (um2) = 0.25' at (979.92, 2230.20) ...
   figures: setup_slack_ns=0.070454 hold_slack_ns=-0.42391 power_mw=49.949
            ir_drop_pct=0.33 clock_skew_ns=0.508 port_skew_ns=0.450 drc_violations=52

Passed: lock, design, size, structure, placement, antenna, equiv, rtl (154
of 16,226 compare points on random cycles), parasitics, bench, gatesim,
coverage, mutants, electrical, corners, grid, crossings, constrained,
clocks, sdc, exceptions, macros, power, ir, lvs and goals.

Causes and fixes
----------------

Hold in shift mode. The first flop of each clk_core chain is clocked after
the whole clock tree, while its scan input comes straight from the
vid_data pad, so shift hold missed by up to 0.42 ns at the slow corner. The
stitch now puts one sg13g2_dlygate4sd3_1 (about 0.55 ns slow, 0.24 ns fast)
before the first flop of chains 2 to 11, kept from the placer's buffer
removal. In func mode those scan inputs are never captured, and func.sdc
cuts the path from vid_data through the delay cells, with its reason.

Top layer. The 52 nets are the chip's ports: their pins are the kit's bond
pads, which are TopMetal2. Signal routing uses Metal2 to Metal5 only (no
TopMetal wire length in the routing figures). The locked limit
``top_layer = "Metal5"`` counts the bond-pad pins, so it misstates the
requirement for a pad-ring chip. The item is listed in signoff/pending.

DRC. The kit's metal fill left the 800 um windows over the channel under
25%, the front-end fill does not reach the global Activ and GatPoly
densities, and small pSD shapes appear near (980, 2230). The first full
pass before the macro halos became placement blockages had 223 NW.b1
markers where fill cells abutted the SRAMs. With the halos kept clear they
are gone. The pSD shapes were single-site fill cells in the 0.8 um strip
that the two profile banks' halos leave between them. With gaps under
50 um between macros blocked whole, a DRC run on the next layout
(``--only drc,parasitics,slack,electrical``, build/flow) found no pSD.k or
NW.b1 marker, and 34 markers in six rules: AFil.g, GFil.g and M2Fil.h to
M5Fil.h (8 windows each). That layout measured 32.6% Activ and 12.7%
GatPoly over the die, against minima of 35% and 15%.

Earlier attempts
----------------

The first whole run (full-1, commit 9ee4188, in build/flow) failed
parasitics on 11,132 nets, because the routed DEF wrote names with bare
brackets that the timer could not match to the SPEF, and hold then appeared
to miss at the SRAM pins by 0.19 ns. With the DEF's names escaped (flow/def_names.py) those misses
were gone, and the ECO adds ten delay cells for margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Router violations
     - DRC markers
     - Power (mW)
     - IR drop
   * - full-1 (names unescaped)
     - +0.184
     - -0.188
     - 0
     - density rules and 223 NW.b1
     - not run
     - not run
   * - rel3
     - +0.070
     - -0.424 (shift)
     - 0
     - 52
     - 49.9
     - 0.33%
