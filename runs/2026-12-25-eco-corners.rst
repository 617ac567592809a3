Hold ECO with each corner's parasitics, run flowfix
===================================================

Both versions of the hold ECO (``flow/eco_hold.tcl``) were run on one routed
database, that of run ``flowfix`` (commit ab939b8), and each final layout
went through ``signoff run --only slack``.

Cause
-----

The ECO extracted the routed layout once and read that one SPEF for the
slow, typical and fast corners alike. The sign-off gives each corner its
own capacitance (1.12 times the extraction at slow, 0.88 at fast), so at
the fast corner the ECO timed 14% more capacitance than the sign-off does
and saw hold slack that was not there. In release 1.0 the ECO closed at +0.102
ns at the fast corner by its own count, and the sign-off then read +0.071
ns.

Fix
---

The ECO now extracts the layout once for each corner, with the rules and
the capacitance scale that ``CORNER_RC`` in ``flow/config.mk`` gives that
corner, writes each to a SPEF of its own (``7_routed_slow.spef`` and so on,
and ``7_final_*.spef`` after the edits) and reads it for that corner alone.
Its log names each file:

.. code-block:: text

   Parasitics of slow: extracted with rcx_patterns.rules, capacitance times 1.12, read from 7_routed_slow.spef for slow alone
   Parasitics of typ: extracted with rcx_patterns.rules, capacitance times 1.0, read from 7_routed_typ.spef for typ alone
   Parasitics of fast: extracted with rcx_patterns.rules, capacitance times 0.88, read from 7_routed_fast.spef for fast alone
   Hold ECO round 1: 52 ends under 0.1 ns
   Hold ECO round 2: 0 ends under 0.1 ns

We also tried the kit's OpenRCX rules for minimum, nominal and maximum RC
(``libs.tech/librelane/openrcx``) on release 1.0's final layout. They are not
what the sign-off reads: the fast corner's hold came out at +0.083 ns
against the sign-off's +0.071 ns, and the worst setup slack at the slow
corner at -5.178 ns against +0.279 ns. The scales of the sign-off were
kept.

Figures
-------

Worst hold slack in ns, slow / typical / fast, on paths from registers in
the ECO's own timing and over all paths in the sign-off's (mode func; shift
reads the same within 0.1 ps):

.. list-table::
   :header-rows: 1

   * - ECO
     - Ends padded
     - ECO, before
     - ECO, after
     - Sign-off, after
   * - one SPEF for every corner
     - 15
     - 0.189 / 0.119 / 0.064
     - 0.260 / 0.164 / 0.100
     - 0.300 / 0.167 / 0.079
   * - each corner's own SPEF
     - 52
     - 0.206 / 0.119 / 0.047
     - 0.299 / 0.169 / 0.101
     - 0.320 / 0.176 / 0.098

Setup was the same for both, +0.304 ns at the slow corner in the sign-off.
The ECO's fast-corner figure now lies within 3 ps of the sign-off's, where
it was 21 ps above it. The last 2 ps below the 0.1 ns margin come from the
extraction itself: the layout tool's extraction reads about 4% more wire
capacitance than the sign-off's on the same layout and rules.
