Timing with metal fill on the layouts of run release-1.1
========================================================

The sign-off extracts the final DEF, which holds no fill: the metal fill
goes into the GDS alone, from the kit's filler and ``flow/finish_gds.py``,
0.5 um from the wires in the core. ``make fill-timing`` (commit 89f0467)
was run on the final layouts of run ``release-1.1``: release 1.0's
(``flow/final``) and ECO 1's (``flow/final_eco1``). It writes the GDS's fill
into a copy of the DEF, extracts both copies at the sign-off's three
corners and times both modes on each. Each run took under a minute.

What the extraction saw
-----------------------

.. code-block:: text

   fill: Metal1 71250 shapes, 616582 um2
   fill: Metal2 273755 shapes, 1215598 um2
   fill: Metal3 219348 shapes, 732546 um2
   fill: Metal4 240570 shapes, 798423 um2
   fill: Metal5 346291 shapes, 1184260 um2
   fill: TopMetal1 16671 shapes, 833550 um2
   fill: TopMetal2 15134 shapes, 756700 um2
   PASS  fill/fill: 1183019 fill shapes in the layout
   NOTE  extraction/slow_1p08V_125C: wire capacitance 316.513 pF without fill, 331.103 pF with it
   NOTE  extraction/typ_1p20V_25C: wire capacitance 282.601 pF without fill, 295.627 pF with it
   NOTE  extraction/fast_1p32V_m40C: wire capacitance 248.689 pF without fill, 260.152 pF with it

The fill adds 4.6% to the wire capacitance, all of it to ground: the
couplings between nets are the same in both SPEF files, so the fill is
taken as grounded, which bounds its effect from above. One net in the
median gains 2.8%, and the most any net gains is 26%.

Figures
-------

Worst slack in ns over every timed end of release 1.0's layout, beside the
sign-off's figure of run ``release-1.1``, which has no fill:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off
     - Setup, no fill
     - Setup, fill
     - Hold, sign-off
     - Hold, no fill
     - Hold, fill
   * - func
     - slow_1p08V_125C
     - 0.277
     - 0.278
     - 0.277
     - 0.277
     - 0.289
     - 0.313
   * - func
     - typ_1p20V_25C
     - 0.422
     - 0.428
     - 0.429
     - 0.165
     - 0.172
     - 0.185
   * - func
     - fast_1p32V_m40C
     - 0.471
     - 0.473
     - 0.473
     - 0.071
     - 0.076
     - 0.085
   * - shift
     - slow_1p08V_125C
     - 8.082
     - 8.080
     - 8.091
     - 0.277
     - 0.289
     - 0.313
   * - shift
     - typ_1p20V_25C
     - 8.724
     - 8.719
     - 8.725
     - 0.165
     - 0.172
     - 0.185
   * - shift
     - fast_1p32V_m40C
     - 9.080
     - 9.078
     - 9.080
     - 0.071
     - 0.076
     - 0.085

The worst ends stay where they were: in func, setup at
``u_core.u_mbist.all_one[7]`` at the slow corner and at ``las_data[6]`` at
the others, and hold at the SRAM inputs (``g_bank[0]`` A_DIN[19] slow and
typical, ``g_bank[6]`` A_ADDR[7] fast). The fill costs the worst setup at
most 1 ps and gives hold 8 to 24 ps, since it slows the wires into the
SRAMs, where hold is tightest. The
end that loses most setup to the fill is a laser data flop,
``las_data_q[1]``, which gives up 0.260 ns at the slow corner and keeps
3.270 ns. Recovery loses up to 0.074 ns (func) and 0.104 ns (shift) at the
slow corner, with 1.73 ns left in func.

ECO 1's layout (``flow/final_eco1``) gave every figure above within 1 ps.

Against the sign-off
--------------------

The figures without fill come from the layout tool's extraction, which
reads 4% more wire capacitance than the sign-off's (282.601 against
270.848 pF at the typical corner), so they are not the sign-off's: hold
reads 5 to 12 ps better than the sign-off. Only the change from no fill to
fill is this analysis's result. The sign-off's own extraction cannot serve
it, since it leaves DEF fill out: with the same filled DEF it gave 270.848
pF with and without the fill, which ``make fail-case-fill-timing`` keeps as
a bad case together with a DEF without fill, fill on a layer the technology
lacks, fill on GatPoly and the flow's GDS before its fill. All five fail on
their own lines.

Not checked: the fill is modelled as grounded, not floating, and the
front-end fill (Activ, GatPoly) is not extracted.
