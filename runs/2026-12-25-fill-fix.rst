Setup margin for the metal fill
===============================

Run ``release-2.0`` missed the own check of timing with the metal fill in
the extraction (``make fill-timing``) at one point: func mode, slow corner,
setup -0.027 ns with the fill against 0.067 ns without it, at the
correlator's lag_sum[5][31]. The check's extraction is the layout tool's,
which reads about 4% more wire capacitance than the sign-off's (which gave
the same layout +0.181 ns without fill), and the fill added 0.095 ns on
that accumulator's carry chain. The repair had left the path with less
margin than the fill takes, because it repaired setup to zero slack at its
own estimate.

Run ``fill-fix`` is ``make final NUM_CORES=4 SETUP_SLACK_MARGIN=0.15`` in
a build folder of its own, on the sources of commit c8e37ed (release 2.0),
followed by ``make check-fill-timing`` and ``signoff run --only
slack,power,electrical,clocks``, and later a whole sign-off.
The margin was given on make's command line; nothing else changed.

==================================================  ===========  ==========
Figure                                              release-2.0  fill-fix
==================================================  ===========  ==========
Flow's own setup after the hold ECO, slow (ns)      +0.062       +0.204
Fill timing, func slow setup, no fill / fill (ns)   0.067/-0.027 0.208/0.158
Fill timing, func fast hold, no fill / fill (ns)    0.081/0.085  0.092/0.095
Fill timing, shift slow hold, no fill / fill (ns)   0.291/0.269  0.312/0.335
Sign-off setup, worst (ns)                          +0.181       +0.261
Sign-off hold, worst (ns)                           +0.082       +0.094
Core power, workload (mW)                           19.782       19.981
Cells synthesized (same netlist)                    40,016       40,016
==================================================  ===========  ==========

With the margin the check passes at every corner in both modes. The
sign-off's slack, electrical, clock and power groups pass on the new
layout, and the core power rises by 0.2 mW for the upsized cells, still
under the goal of 21.4 mW.
A whole sign-off of this layout with ``--record`` was started after the
release run; its result is below once it ended.

The own layout checks of this layout (``make layout-checks`` with the
hold ECO's netlist, after ``make equivalence``, which passed) pass but one:
the floorplan check's utilization of the routed layout is 57.1% against its
limit of 57% (52% within 5 points), where release 2.0 had 57.0%. The
upsized cells took 3,000 um2 more. So this margin mends the fill timing and
breaks the floorplan check by 0.1 point, and it did not go into main.

Run ``fill-fix-10`` is the same with ``SETUP_SLACK_MARGIN=0.10``. The
fill costs the worst path 2 ps there, and the routed utilization stays at
57.0%:

==================================================  ===========  ===========
Figure                                              fill-fix     fill-fix-10
==================================================  ===========  ===========
Fill timing, func slow setup, no fill / fill (ns)   0.208/0.158  0.208/0.206
Fill timing, func fast hold, no fill / fill (ns)    0.092/0.095  0.088/0.088
Fill timing, shift slow hold, no fill / fill (ns)   0.312/0.335  0.285/0.275
Floorplan check, routed utilization                 57.1% (fail) 57.0% (pass)
==================================================  ===========  ===========

Run ``fill-fix-10`` then went on as a whole sign-off with ``--record``
(27 passed, only the top-layer row open; lock not applicable in the
checkout it ran from), ``make equivalence`` (EQUIVALENT) and ``make
layout-checks`` (every own check passed): core power 19.822 mW, setup
+0.201 ns, hold +0.089 ns. Its figures are those of runs/signoff.csv. The
margin is in flow/config.mk from commit 4a448ff; no run from a clean
checkout of it has been made.

The margin is not part of release 2.0, whose run and figures stand as
recorded in runs/2026-12-25-release-2.0.rst.
