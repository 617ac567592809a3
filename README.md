# Fortepiano-LBS

Fortepiano-LBS is a bidirectional line-pairing corrector for laser-scanning
head-up displays, in IHP SG13G2. It takes 24-bit RGB video at up to
40 Mpixel/s, keeps four lines in eight SRAM banks, resamples them along the
sine scan law of an 18 kHz resonant mirror into a 60 Msample/s stream for a
three-channel laser driver, and corrects the phase and nonlinearity of the
scan from the correlation of each forward line with the reverse line that
follows it. The core runs at 120 MHz; the chip has 68 pads in a 76-lead
QFN, ten SRAMs and about 38,000 standard cells.

![Routed chip](runs/fortepiano_routed.png)

The design is **not signed off**. The table gives the targets of the
specification against what was measured. Unless the last column says
otherwise, the figures come from run `rel6`, built from commit 0f44687: the
flow rebuilt from a clean build folder, then one whole sign-off run
(`signoff run signoff/fortepiano.toml -D build=build/rel6 --record`),
recorded in [runs/signoff.csv](runs/signoff.csv) and described in
[runs/](runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample rate | at least 60 Msample/s | 60.002 | rel6 bench |
| Strobe to pad flop | at most 11 cycles | 11 | rel6 bench |
| Bench, gate-level runs | every run passes | 12 of 12 runs on RTL, synthesized and final netlists | rel6 |
| Coverage | 90% lines and branches | 99.9% lines, 99.9% branches | commit 7d89214 (`func2`) |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | commit 7d89214 (`func2`) |
| Setup, func and shift, three corners | slack >= 0 | +0.162 ns | rel6 |
| Hold, func and shift, three corners | slack >= 0 | +0.062 ns | rel6 |
| Router violations, antennas | none | 0, none | rel6 |
| Equivalence, RTL check, LVS | pass | pass (RTL check: 154 of 16,226 points on random cycles) | rel6 |
| Static IR drop | at most 3% per rail | 0.33% (3.99 mV) | rel6 |
| DRC (kit deck, density on) | no marker | 34 markers in six density rules (AFil.g, GFil.g, M2Fil.h to M5Fil.h) | rel6 |
| Top layer of signal nets | Metal5 | 52 bond-pad pins on TopMetal2, wiring on Metal2 to Metal5 | rel6, pending |
| Laser data-to-clock skew at the pads | at most 1.0 ns, both corners | 1.069 ns slow, 0.413 ns fast | `make checks`, rel6 |
| Board timing with pads and loads | every budget met, both corners | met; worst video hold margin 0.551 ns slow, 0.715 ns fast | `make checks`, rel6 |
| Scan shift through every chain | every chain | 12 chains, 4,879 flops, pass | `make scan-sim`, rel6 |
| Four-state reset | no control output unknown | 27 outputs known | `make reset-sim`, rel6 |
| TopMetal2 spacing, bond list | rule kept, pinout matched | pass, 68 leads matched | `make checks`, rel6 |
| Utilization at the start | 52% (cells plus macros over core) | 51.4% on the frozen netlist, 56.4% routed | floorplan step, rel6 |
| Die | from the east pads and 52% | 1,960 x 2,720 um (5,331,200 um2) | floorplan step, rel6 |
| Cells (estimate) | about 32,000 | 37,765 at LAGS = 8 | `make synth`, commit 5a57b21 |
| Power at the workload | none stated | 49.1 mW | rel6 |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the
reference model, the full-size RTL, the testbench with twelve runs, the
coverage and mutant bars, constraints for both modes, the floorplan on the
inherited pinout, scan with twelve chains and its shift simulation, the
clock tree, routing with no violation, the hold ECO, seal ring and fill,
timing in both modes at every corner, equivalence, the RTL check, LVS,
power and IR drop, and the board timing, bond list and TopMetal2 checks.
The RTL is frozen at commit 7d89214; from then on CI also runs coverage
and mutants, and an RTL change needs a reason from a report, a review or a
failing test.

Open, each in [signoff/pending](signoff/pending) with its figure:

* The top-layer item. The specification's locked limit `top_layer =
  "Metal5"` counts the 52 bond-pad pins, which the kit's bond pads put on
  TopMetal2, so it misstates the requirement for a pad-ring chip.
* Laser data-to-clock skew, 1.069 ns against 1.0 ns at the slow corner:
  repair put two small buffers between the las_clk toggle flop and its pad.
* DRC: 34 markers in six density rules. The global Activ and GatPoly
  densities stay under the kit's 35% and 15%, because half the die is pad
  ring; plain fill cells and then decap cells in the rows were tried. Eight
  800 um windows over the SRAM columns stay under 25% on Metal2 to Metal5.

The cell count is 18% above the plan's estimate at the lowest LAGS the
specification accepts, because the correlator's 16 x 16 products cost
about 1,775 cells a lag against the plan's 650. `make handoff` builds the
hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF and SDC)
from the final layout and the sign-off's output, as
[doc/integration.rst](doc/integration.rst) describes; run rel6's are listed
in [runs/2026-12-25-handoff-rel6.rst](runs/2026-12-25-handoff-rel6.rst).

## Known weaknesses

These were found by the bench, the units' own trial runs or by reasoning,
and are not fixed:

* A bouncing mir_zc gives rapid edge events that can satisfy the
  four-event lock rule; in a unit trial the lock flag rose during a bounce
  and fell about 1,700 cycles later. A minimum spacing of counted events
  would stop it.
* At LAGS = 8 the search window is about +-3 points. After a PHASE_OFFSET
  step of 0x0A00 no third is accepted again and the loop does not recover;
  with the default gains a 0x0600 step settles slowly (-672 to -419 Q8 in 9
  pairs).
* With sharp-edged content the correlation peak is about one point wide
  and the measured lag does not follow the grid offset, so RESIDUAL swings
  by up to +-42 (Q8) from pair to pair; the paired-image run uses smooth
  content.
* The bench never lets a line complete exactly at a sweep start, and the
  first access after a soft reset is checked only approximately, since the
  release cycle cannot be seen at the pins.
* Two mutants survive: an inverted clock on the status-hold clock gate (no
  effect at zero delay) and the loop filter's grid_seen flag.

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
| `make signoff` | every level from a clean build to GDS, then the sign-off command and the own checks |
| `make handoff` | hand-off views in build/flow/handoff, from the final layout and the sign-off's output |
| `bash .ci/run` | the CI checks of every landing |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.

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
