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

Mirror sense
------------

mir_zc comes from the board's mirror position comparator and mir_lock from
the mirror driver. Both are asynchronous. The comparator may bounce for at
most 2 us after each crossing, with each level held for at least one
clk_core period (8.3 ns), and must hold its level at all other times. The
chip ignores the rises of such a bounce, as the specification's section on
phase lock derives. A longer bounce, with a low run of 8.5 us or more
inside it, can give an edge event at a falling crossing. The loop takes it
as a phase error of half a turn, and the lock falls.

Pairing loop capture range and recovery
---------------------------------------

The pairing loop holds the forward and reverse lines together only while
their misalignment stays inside its capture range, -3.25 to +2.25 points
(about +0x07FD to -0x0587 in PHASE_OFFSET at 18 kHz), as derived in the
specification's section on the capture range. A larger jump, from a
PHASE_OFFSET write or a sudden change in the mirror's drive delay, moves the
correlation peak out of the search window. The loop then holds its last
correction and does not come back by itself.

The host sees the loss in the status words of the ring:

.. list-table::
   :header-rows: 1

   * - Word
     - Field
     - In operation
     - After a loss of correlation
   * - 5, STATUS
     - bit 8, LOCKED
     - 1
     - 1, since the phase lock is not affected
   * - 5, STATUS
     - bits 15:13, accepted thirds
     - 111, or at least bit 14 (third 1) set
     - 000
   * - 7, CORR_PHASE
     - 15:0
     - follows the loop
     - holds
   * - 9, RESIDUAL
     - 15:0
     - small, within +-64 once settled
     - holds its last value

The accepted-thirds field is written once per pair, shortly after the end of
the pair's reverse window, for every pair whose two windows were complete
while locked. That is once per mirror period (55.6 us at 18 kHz) for as long
as LOCKED reads 1. A status frame returns the values captured at the previous
ring_load, so a reading is one to two frames old, and the host should poll
at least once a pair. The field carries no pair count, so two readings stand
for two pairs only if they are a mirror period apart with LOCKED at 1.

Black or featureless lines also read 000 and hold the correction, which is
harmless, because the loop resumes when detail returns. So the host treats
000 as a loss only while the displayed lines have detail in their middle
third, and only after bit 14 has stayed clear for three pairs running with
LOCKED at 1. This skips the pair in which a write takes effect, which can
see half a step.

To recover, we keep the pairing value ``CORR_PHASE + PHASE_OFFSET`` (both
in 2^-20 turn) from the last reading with bit 14 set and RESIDUAL within
+-64. CORR_PHASE holds during the loss, so writing ``PHASE_OFFSET = pairing
value - CORR_PHASE`` puts the lines back where they paired. The next pairs
are accepted and the loop trims the rest.

Where no pairing value is known (the first start after rst_n) or the
restore does not bring bit 14 back, the host searches. It writes
PHASE_OFFSET = P0 + j * 0x0800 for j = 0, +1, -1, +2, -2 and so on, from the
value P0 in use. A step of 0x0800 is 3.3 points at 18 kHz and 3.5 points at
16.7 kHz, less than the 5.5 points that the range spans, so one value of the
search always falls inside it. Each value is held for three pairs, because
it takes effect at the next sweep start, the first pair wholly at the new
value ends one to two pairs later, and its status comes back in the second
frame after that. The search stops at the first value that sets bit 14.
The loop then settles within 90 pairs at the reset gains, or within 20 pairs
with LOOP_GAINS = 0x01BB, which the host can set for the recovery and restore
afterwards. LOOP_EN may stay 1 throughout, since no filter moves while no
third is accepted.

Hand-off views
--------------

``make final`` leaves the routed DEF and the GDS with seal ring and fill in
``build/flow/final/``, and the sign-off writes the final netlist and the
extracted parasitics of each corner under its output folder. The
constraints are the committed SDC files.
