# Fortepiano-LBS

Fortepiano-LBS is a bidirectional line-pairing corrector for laser-scanning
head-up displays, in IHP SG13G2. It takes 24-bit RGB video at up to
40 Mpixel/s, keeps four lines in eight SRAM banks, resamples them along the
sine scan law of an 18 kHz resonant mirror into a 60 Msample/s stream for a
three-channel laser driver, and corrects the phase and nonlinearity of the
scan from the correlation of each forward line with the reverse line that
follows it. The core runs at 120 MHz; the chip has 68 pads in a 76-lead
QFN, ten SRAMs and about 38,000 standard cells.

![Routed chip, release 1.1](runs/fortepiano_eco1_routed.png)

Main is on its way to release 2.0, a low-power respin from RTL with 1.1's
function (see "Releases" below); it has no sign-off of its own yet, and the
figures of this page are still release 1.1's, from its commit. Release 1.1
is **not signed off**: its sign-off
(`signoff/fortepiano_eco1.toml`) ends at SIGNOFF OPEN, with every check
passed but the one item that the command cannot judge on a pad-ring chip
(the top layer of signal nets, see below), and every own check passes on
its layout. Under the release bars (`signoff run --release`) that item
fails and the verdict is SIGNOFF FAIL. The figures below come from run
`release-1.1`: `make signoff` from a clean checkout of commit 8fb02a1, recorded
in [runs/2026-12-25-release-1.1.rst](runs/2026-12-25-release-1.1.rst), with
the sign-off's main figures in [runs/signoff.csv](runs/signoff.csv) and
the other runs in [runs/](runs/).

## What changed from release 1.0

In 1.0 the scan law copied GAIN and PHASE_OFFSET at every sweep start, so a
ring write that took effect in a forward sweep reached only the reverse line
of that pair, the pair saw half a step, and the host had to time its writes
to the reverse sweep. In 1.1 both copies load only at a pair start, so both
lines of every pair are drawn with one GAIN and one PHASE_OFFSET and a write
acts at most one mirror period later. Nothing else changed. The documents
in doc/ describe 1.1 and give the load point of every control register
(doc/interface.rst, "Load points").

The change is ECO 1, made on 1.0's routed database as a metal-only change.
The frozen RTL, model and bench of 1.0 stay as they are; the change to
each is a patch in eco/, which `make eco-sources` applies to a copy. The
ECO stage (`make eco1`) moves 17 select pins of the copies' muxes from the
sweep-start condition's buffer tree to the pair-start condition's, by the
list in flow/eco1_pins.tcl, proves the edited netlist equal to the patched
RTL before any routing, and routes the six touched nets again on Metal2 to
Metal5. The GDS is finished as 1.0's. The record of the stage is
[runs/2026-12-25-eco1.rst](runs/2026-12-25-eco1.rst).

| ECO figure | Target | Measured | Check |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | sign-off frozen, goals |
| Nets rerouted | at most the 6 nets of the pin list | 6 | sign-off frozen, goals |
| Ports, clock tree, placement, base layers and fill, pins, outline, TopMetal1 and 2 | unchanged | unchanged (11 of 11) | sign-off frozen |
| Edited netlist against the patched RTL, before routing | proved | proved | make eco1-equiv |
| Copies' enable, setup slack at the slow corner | slack >= 0 | +1.735 ns (1.0: +2.004) | ECO stage report |
| Copies' enable, hold slack at the fast corner | slack >= 0 | +0.229 ns (1.0: +0.229) | ECO stage report |
| Loads on every net of both enable trees | at most 8 | at most 8; worst slew 0.369 ns | ECO stage report |

## Targets

| Target | Specification | Measured | Check |
|---|---|---|---|
| Sample rate | at least 60 Msample/s | 60.002 | sign-off bench |
| Strobe to pad flop | at most 11 cycles | 11 | sign-off bench |
| Bench on RTL, synthesized and final netlists | every run passes | 12 of 12 runs on each | sign-off bench, gatesim |
| Coverage | 90% lines and branches | 99.93% lines, 99.85% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 | sign-off mutants |
| Setup, func and shift, three corners, 5% OCV | slack >= 0 | +0.277 ns (func, slow) | sign-off slack |
| Hold, func and shift, three corners, 5% OCV | slack >= 0 | +0.071 ns (func, fast) | sign-off slack |
| Router violations, antennas | none | 0, none | sign-off routing, antenna |
| Equivalence, RTL check, LVS | pass | pass (455 of the RTL check's 16,268 compare points, the correlator's luma products, rest on 20,000 random cycles) | sign-off equiv, rtl, lvs |
| DRC, kit deck with density | no marker | 0 | sign-off drc |
| Static IR drop | at most 3% per rail | 0.32% (3.8 mV) | sign-off ir |
| Top layer of signal and clock wiring | Metal5 | Metal2 to Metal5, nothing above | own check (the sign-off item is open, see below) |
| Clock-path slew, every tree pin, both modes | at most 0.165 ns (SDC) | 0.142 ns slow, 0.093 typical, 0.065 fast | own check |
| Laser data-to-clock skew at the pads | at most 1.0 ns, both corners | 0.371 ns slow, 0.237 ns fast | own check |
| Board timing with pads and loads | every budget met, both corners | met; worst video hold margin 0.690 ns slow, 0.803 ns fast | own check |
| Scan shift through every chain | every chain | 12 chains, 4,889 flops | own check |
| Four-state reset | no control output unknown | 27 outputs known | own check |
| TopMetal2 spacing, bond list, floorplan | rule kept, pinout matched, settings held | pass, 68 leads matched, pass | own checks |
| Die | 5,331,200 um2 (locked) | 1,960 x 2,720 um, 5,331,200 um2 | sign-off goals |
| Utilization | 52% at the start | 51.5% at the floorplan, 56.1% routed | floorplan step, sign-off |
| Cells (estimate) | about 32,000 | 37,871 synthesized from the 1.1 RTL (1.0: 37,951) at LAGS = 8 | sign-off size |
| Power at the workload | none stated | 46.5 mW (19.7 mW in the pads) | sign-off power |

Release 1.0 is still built and signed off by the same `make signoff`,
which first rebuilds 1.0 to GDS and runs its sign-off and own checks, and
then makes the ECO on that database. In run `release-1.1` its verdict is
SIGNOFF OPEN with the same one item open, and every own check passes on its layout, as in run `release` of commit 775073b.

## What is closed and what is open

Closed: the specification, interface, design review and integration notes
(doc/), the reference model, the RTL, the testbench with twelve runs, the
coverage and mutant bars, constraints for both modes, the floorplan on the
inherited pinout, scan with twelve chains, the clock tree within its
clock-path limit, routing with no violation, the hold ECO, seal ring and
density fill, timing in both modes at every corner, equivalence, the RTL
check, LVS, DRC, power and IR drop, the board timing, laser skew, bond list
and TopMetal2 checks, the hand-off views (`make handoff`), and for 1.1 the
pair-start load as a metal-only ECO with its own sign-off.

Open, in [signoff/pending](signoff/pending), for both releases:

* The sign-off's top-layer item. It counts the layers of the design's port
  nets, and the chip's ports are its 52 signal bond pads, which the kit
  draws on TopMetal2. The specification's Metal5 is its limit for signal
  wiring, so the own check `make check-top-layer`
  (scripts/check_top_layer.py) stands in for the item: no wire or via of a
  signal or clock net lies above Metal5 in the routed layout. It passes on
  both layouts in run `release-1.1` and is seen to fail on its case in
  tests/cases/top_layer.

The RTL was frozen at commit 7d89214 and changed once before 1.0, for the
mirror sense's bounce (design review row 19); 1.1's change is a patch in
eco/. The cell count is 18 to 19% above the plan's estimate at the lowest
LAGS that the specification accepts, because the correlator's 16 x 16
products cost about 1,775 cells a lag against the plan's 650.

## Known weaknesses

These were found by the bench, trial runs or reasoning, and are not fixed:

* Two mutants survive in both releases, and both are taken to be
  equivalent by reasoning (design review rows 26 and 27): the loop filter's
  grid_seen flag and the wrap of the good-event count. The equivalence
  proof of the second no longer finishes since the edge-event rule changed.
* The bench's host_slow run passes or fails with its random draws, not with
  the RTL (run `host-slow`). Its search for the sweep edge
  (tb/fortepiano_tb.sv, lines 2528 to 2563) launches each probe line on the
  first vid_clk rising edge after its aim (line 2519), so a probe lands up
  to 1.5 clk_core cycles from where it aims. The last bracket then closes
  below one cycle only if a probe happens to land inside it, and after
  eight fine probes (line 2502) line 2557 fails. The vid_clk and ring_clk
  start offsets (lines 3442 to 3445) and the probe jitter (line 2549) come
  from `$urandom`, whose values differ between simulators for the same
  seed. Over seeds 1 to 40 the run failed 6 times in Verilator and 9 times
  in the project's simulator (tools/README.rst). Seed 1, which the
  sign-off uses, fails only in the latter, on 1.0 and 1.1 alike. In every
  run the chip showed a line at a sweep start up to 26.98 cycles after it
  and only from the next one from 26.99 cycles on. The bench is locked.
* The search of the ECO's proof is not the same from run to run. One bad
  case (the sweep_start register moved with the copies' enable) ended
  undecided in its first run and with a difference 5,242 cycles deep in its
  second. The check counts both as failures, but a wrong edit whose
  difference lies deeper may only be seen as undecided.
* The ECO stage's own timing reads one extraction of its layout, scaled
  by corner as the sign-off scales its own; the sign-off's slack check on
  the ECO's layout is the figure that counts, and it passed.
* With sharp-edged content RESIDUAL scatters by up to 48 (Q8) from pair to
  pair, which the specification now states; the paired-image run uses
  smooth content.
* The soft-reset release edges in doc/interface.rst are the RTL's counts.
  A clock crossing can take one edge more in silicon.
* The sign-off extracts the wiring from the DEF, which holds no fill, so
  the metal fill (0.5 um from wires) is not in its timing. `make
  fill-timing` times the final layout with the GDS's fill in the
  extraction beside it: on run `flowfix` the fill takes 14 ps of setup at
  the slow corner and adds 8 ps of hold at the fast one.
* The sign-off's timing does not apply `set_max_transition -clock_path` to
  propagated clocks, so only the own clock-slew check holds that limit. It
  leaves out the clock pads' pins (their own Liberty puts their core side
  at 0.18 ns or more at the slow corner) and the las_clk path behind the
  toggle flop, which is a generated clock's source path.
* The hand-off Liberty views leave out the 5% OCV on output arcs and the
  exceptions given with -through or -to; the integration notes say which.
* In releases 1.0 and 1.1 the datapath reset reaches its registers through
  a chain of 22 buffers from the repair step (recovery +1.87 ns at the slow
  corner). The flow now builds every reset network as a planned tree before
  the clock tree (flow/reset_tree.tcl): on run `flowfix` the datapath reset
  has 4 stages and recovery +5.85 ns.
* The hold ECO times each corner with that corner's own extraction. It
  leaves out paths from input ports, whose extracted bond-pad
  metal the sign-off's timing does not count. The scan-in hold in shift
  mode thus rests on the scan-in delay cells alone (0.276 ns at the slow
  corner in run `release`, 0.016 ns in run lsk).

## Building

The tools needed are the machine's `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator and
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | Result |
|---|---|
| `make synth` | netlist and cell counts in build/flow/synth |
| `make place` | legal placement, placed DEF, timing at the slow corner, picture |
| `make final` | routed database, hold ECO, GDS with seal ring and fill, routed picture |
| `make equivalence` | the layout netlist proved equal to the RTL |
| `make scan-sim`, `make reset-sim`, `make checks` | the project's own checks |
| `make layout-checks` | every own check of one final layout, with the scan shift and reset simulated on its final netlist |
| `make signoff` | the chip to GDS (from a clean build folder when FLOW_BUILD is new), the sign-off command and the own checks, and the verdict |
| `make handoff` | hand-off views in build/flow/handoff, from the final layout and the sign-off's output |
| `make gating-proof` | the RTL with the power groups' clock gates held open, proved equal to the synthesized netlist |
| `make power-record RUN=NAME OUT=FILE` | power of the layout named by SIGNOFF_OUT, FINAL_NETLIST and FINAL_DEF by class, unit and register group, into the generated part of the record FILE (`make fail-case-power`: its bad inputs) |
| `make fill-timing` | setup and hold of the final layout in both modes at every corner, with the GDS's metal fill in the extraction and without it |
| `bash .ci/run` | the CI checks of every landing |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.

## Releases

| Release | Commit | Configuration | Verdict | Run | Rebuild |
|---|---|---|---|---|---|
| 1.0 | db7c248 (built again by 2250b14) | `signoff/fortepiano.toml` | SIGNOFF OPEN (only the top-layer row) | `release`, again in `release-1.1` | `git checkout 2250b14 && make signoff-1.0` |
| 1.1 (ECO 1, metal only) | 8fb02a1 (same sources in 2250b14) | `signoff/fortepiano_eco1.toml` | SIGNOFF OPEN (only the top-layer row) | `release-1.1` | `git checkout 2250b14 && make signoff` (builds 1.0, then 1.1 on its database) |
| 2.0 (low-power respin) | main | `signoff/fortepiano.toml` | not yet run | none yet | `make signoff` |

Release 1.1's ECO machinery (eco/, flow/eco1_*.tcl, `signoff/fortepiano_eco1.toml`
and its limits, tests/cases/eco1) stays at commit 2250b14. On main, ECO 1 is
folded into rtl/, model/ and tb/.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model |
| tb/ | testbench |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, pads, macros, power grid, scan, clock tree, routing, ECO and GDS scripts |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table, records and the layout picture |
| tests/cases/ | failing inputs of the own checks |
