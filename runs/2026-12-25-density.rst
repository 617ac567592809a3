Density closure on the rel6 layout
==================================

Run rel6 failed DRC in six density rules of the kit's deck and in nothing
else: the global Activ and GatPoly densities (AFil.g, GFil.g) and eight
800 x 800 um windows on each of Metal2 to Metal5 (M2Fil.h to M5Fil.h).
The fix is all in flow/finish_gds.py, which finishes the GDS after the
kit's seal ring and metal fill. We developed it on rel6's routed layout
(build/rel6/gds/filled.gds, the input that make hands to the script) and
judged it with the sign-off's DRC on build folders that hold the new GDS
beside rel6's DEF and netlist.

.. code-block:: text

   rel6 density deck:
   Activ      Density % = 32.84%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 12.85%  [Min = 15.00%]
   M2Fil.h    window (400,1200)-(1200,2000): ratio_percent 20.779

Causes
------

Half of the die is pad ring, and the old front-end fill (6 um slots, Activ
and GatPoly in a checkerboard, 50 um inside the seal ring's outline) only
covered 80,000 um2 of each layer. The 34 um ring between the seal ring and
the bond pads was left empty, and so was most of the strip between the pads
and the core.

The low metal windows lie over the whole core, not only over the SRAM
columns. Per 40 um tile (scripts/density_windows.py on rel6), Metal2 to
Metal5 over the SRAMs were at 30 to 50% (the SRAMs' own Metal2 to Metal4
are 37 to 48%, and the kit's fill covers Metal5 over them), while the
routed standard-cell area between the columns was mostly at 6 to 20%: 6 to
8% of wires and the kit's fill of 1 um squares at 2.5 to 3 um pitch, the
only pattern of the kit's fill that fits between wires there.

Fix
---

Front end. Tiles after the kit's coarse fill style, a dummy transistor of
Activ:filler 4.6 x 5.0 um crossed by GatPoly:filler 5.0 x 3.6 um (end caps
of 0.2 um against GFil.j's 0.18 um), at 5.9 x 5.6 um pitch. They are
placed 1.5 um off every cell outline (standard cells, SRAMs, pads, bond
pads and corner cells, but not the via cells) and 10 um inside
the seal ring's inner edge, and fill the outer ring, the strip between pads
and core, and the core's gaps. There are 20,303 tiles.

Metal. Inside the pad ring (the hole of the merged pad-cell outlines) the
kit's fill on Metal2 to Metal5 is taken out and replaced by 2 um squares at
3 um pitch and then 1 um squares at 1.5 um pitch in what is left. Fill
keeps 0.5 um from every wire and pin (the kit's MFil.c is 0.42 um), 1 um
from lines wider than 10 um, and 1 um from the SRAM outlines on Metal2 to
Metal4. The SRAMs draw nothing on Metal5, so Metal5 is filled over the
banks too. Metal1, TopMetal1 and TopMetal2 keep the kit's fill.

The first version used KLayout's multi-pass fill (fill_region_multi), and
the sign-off run drc_1 found 178 markers of the fill's own spacing:

.. code-block:: text

   FAIL  drc          3 of 13 items passed, 1508 s
     fail rule/M2Fil.b: 138 of 'Min. Metal2:filler space = 0.42' at (1029.92, 1424.43) ...
     fail rule/M3Fil.b: 30 ...   fail rule/M4Fil.b: 9 ...   fail rule/M5Fil.b: 1 ...

Squares of different passes were placed 0.32 um apart. Each pass now has
one lattice with a fixed origin, shifted by half a pitch from pass to pass,
and fills only what the earlier passes left less their gaps. A last space
check per fill layer would drop any tile that still breaks the kit's
spacing. On rel6 it drops none.

Results
-------

Densities from scripts/density_windows.py, which reproduces the density
deck's figures on rel6 to the last digit. "After" is build/trial2, the GDS
that the sign-off run drc_2 read.

.. list-table:: Global densities
   :header-rows: 1

   * - Layer
     - Limits
     - rel6
     - After
   * - Activ
     - 35 to 55%
     - 32.84%
     - 40.09%
   * - GatPoly
     - 15% or more
     - 12.85%
     - 18.20%
   * - Metal2
     - 35 to 60%
     - 36.50%
     - 40.00%
   * - Metal3
     - 35 to 60%
     - 44.90%
     - 49.51%
   * - Metal4
     - 35 to 60%
     - 45.22%
     - 50.95%
   * - Metal5
     - 35 to 60%
     - 44.50%
     - 51.87%

.. list-table:: The eight windows that failed in rel6 (lower left corner, um), Metal2 to Metal5 in %, limit 25%
   :header-rows: 1

   * - Window
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - (400, 400)
     - 23.3 to 30.4
     - 22.3 to 32.2
     - 23.5 to 35.3
     - 22.8 to 37.6
   * - (800, 400)
     - 23.2 to 30.6
     - 23.1 to 32.8
     - 24.1 to 35.6
     - 23.7 to 37.8
   * - (400, 800)
     - 21.1 to 29.1
     - 20.9 to 30.9
     - 22.1 to 34.6
     - 20.9 to 36.6
   * - (800, 800)
     - 21.0 to 29.3
     - 21.5 to 31.5
     - 22.6 to 34.8
     - 21.2 to 36.8
   * - (400, 1200)
     - 20.8 to 28.8
     - 21.0 to 30.8
     - 22.2 to 34.6
     - 21.7 to 37.4
   * - (800, 1200)
     - 21.6 to 29.6
     - 22.1 to 31.8
     - 22.8 to 35.0
     - 22.7 to 37.8
   * - (400, 1600)
     - 22.2 to 29.7
     - 23.1 to 31.2
     - 23.3 to 35.7
     - 21.0 to 36.7
   * - (800, 1600)
     - 23.3 to 30.4
     - 24.2 to 32.1
     - 24.1 to 36.0
     - 22.7 to 37.6

No window of the 24 is now above 56% on any metal (the kit's maximum is
75%), and Activ lies between 33.9% and 46.6% in every window (25 to 65%).

Sign-off runs
-------------

Both runs read rel6's DEF and netlist with the new GDS
(``signoff run signoff/fortepiano.toml -D build=build/trial2 --only drc -j 3
--out build/drc_2``, and the same with ``--only lvs --out build/lvs_1``).

.. code-block:: text

   drc_2:  FAIL  drc          3 of 9 items passed, 1434 s
             fail pending/rule/AFil.g: nothing fails under the pending row fortepiano:drc:rule/AFil.g: remove the row
             (the same for GFil.g and M2Fil.h to M5Fil.h)
   lvs_1:  PASS  lvs          24 of 24 items passed, 590 s

With the six density rows taken out of signoff/pending, the same DRC
passes (build/drc_3):

.. code-block:: text

   drc_3:  PASS  drc          3 of 3 items passed, 1352 s

The kit's decks gave no marker outside the black boxes, in the
main, extra and density rules alike. Inside them the markers are those of
rel6 and are not counted (M1.b 1,209, Pad.fR 903, NW.b1 12 where two SRAMs
of a column abut). LVS passes as in rel6, so the fill touches no net.
TopMetal2 is not changed, and the project's TM2.bR check passes on the new
GDS (198 lines wider than 5 um, no pair closer than 5 um).

The GDS comes from make. With rel6's ECO results and keys copied to
build/remake, ``make gds FLOW_BUILD=build/remake`` (upstream steps held
with ``-o``) ran the seal ring, the kit's fill and flow/finish_gds.py in
4 min 12 s, and the top cell of its GDS has the same shapes on every layer
as build/trial2's. flow/finish_gds.py itself takes 96 s on one thread,
against 12 s before, and the GDS grows from 130 MB to 175 MB. The DRC took
1352 to 1434 s, against 1594 s in rel6.

Not checked
-----------

* The whole sign-off was not run on a layout rebuilt from a clean checkout;
  only drc and lvs ran, on rel6's routed database.
* The parasitics of the sign-off are extracted from the DEF, which holds no
  fill, so the coupling of the new metal fill (0.5 um from signal wires) is
  not in the timing. rel6's worst setup slack is 0.162 ns at the slow corner.
* scripts/density_windows.py is a report for development and for this
  record, not a check, so it has no failing case in tests/cases.
