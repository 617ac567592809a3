# Fortepiano-LBS

Fortepiano-LBS is a bidirectional line-pairing corrector for laser-scanning
head-up displays, in IHP SG13G2. It takes 24-bit RGB video at up to
40 Mpixel/s, keeps four lines in eight SRAM banks, resamples them along the
sine scan law of an 18 kHz resonant mirror into a 60 Msample/s stream for a
three-channel laser driver, and corrects the phase and nonlinearity of the
scan from the correlation of each forward line with the reverse line that
follows it. The core runs at 120 MHz; the chip has 68 pads in a 76-lead
QFN, ten SRAMs and about 40,000 standard cells.

One RTL gives two products. Release 2.0 runs the correlator at 8 lags and
is the main product. The derivative `fortepiano_lags16` is the same chip at
the planned 16 lags, with a capture range of -7.25 to +6.25 points against
2.0's -3.25 to +2.25, on a wider die (2,152 x 2,720 um against 1,960 x
2,720 um) with about 54,000 standard cells. The define `FORTEPIANO_LAGS` in
each level's design description (design.json and
designs/fortepiano_lags16.json) sets LAGS for the design, the bench and the
model; pins, package, SRAMs, clocks, modes, board budgets and registers
are the same ([doc/spec.rst](doc/spec.rst), "Products").

![Routed chip, release 2.0, run release-2.0b](runs/fortepiano_routed.png)

This is release 2.0 of the chip, a low-power respin from RTL with the
function, pinout, outline, SRAMs, clocks and modes of release 1.1. It is
**not signed off**: its sign-off (`signoff/fortepiano.toml`) ends at
SIGNOFF OPEN, with every check passed but the one item that the command
cannot judge on a pad-ring chip (the top layer of signal nets, see below),
and every own check passes on its layout. Under the release bars (`signoff
run --release`) the top-layer item fails and the verdict is SIGNOFF FAIL.
The derivative stands the same way: SIGNOFF OPEN on the same one item in
run `release-lags16`, every own check passed, and SIGNOFF FAIL on that item
alone under the release bars.

The figures below come from run `release-2.0b`: `make signoff` from a clean
checkout of commit e591cc0, recorded in
[runs/2026-12-26-release-2.0b.rst](runs/2026-12-26-release-2.0b.rst), with
the sign-off's main figures of each run in [runs/runs.csv](runs/runs.csv)
(the release run's record check compared those of run `fill-fix-10` in
runs/signoff.csv) and the other runs in [runs/](runs/). The first release
run, `release-2.0` from commit c8e37ed, missed one own check, the timing
with the metal fill extracted, by 0.027 ns; the repair's 0.10 ns setup
margin (`SETUP_SLACK_MARGIN` in flow/config.mk, commit 4a448ff) mended it
([runs/2026-12-25-fill-fix.rst](runs/2026-12-25-fill-fix.rst)). Later
commits than e591cc0 change records and docs, add `make
reduction-paths` and the derivative; the release run of both levels,
`release-lags16` (commit ac6d486), rebuilt 2.0's netlist and final DEF
byte-identical and gave the same figures.

## What changed from release 1.1

The core took 26.78 mW on the workload in 1.1; 2.0 takes 19.82 mW, under
the target of 21.4 mW. The pads take 19.68 mW more, which the board loads
set. The saving comes from 16 new clock gates (47 in all) on the register
groups that the power record of 1.1 showed clocked without need
([runs/2026-12-25-power-1.1.rst](runs/2026-12-25-power-1.1.rst)). Each gate
is the clock_gate wrapper (sg13g2_slgcp_1, test enable on scan_en), its
enable comes from flops, and each group's registers load only when that
enable is high, which `make gating-proof` proves against the synthesized
netlist for every new gate. The groups, enables and the registers that stay
on the free clock are in doc/spec.rst ("Clock gates"). The breakdown after
the respin, from run `release-2.0b`, is
[runs/2026-12-26-power-2.0.rst](runs/2026-12-26-power-2.0.rst).

| Class | 1.1 (mW) | 2.0 (mW) |
|---|---|---|
| Registers | 14.435 | 8.598 |
| Clock network | 5.470 | 4.041 |
| Logic | 4.549 | 4.857 |
| SRAMs | 2.327 | 2.326 |
| Core (all less the pads) | 26.782 | 19.822 |
| Pads | 19.681 | 19.679 |

| Unit | Flops | 1.1 gates | 2.0 gates | 1.1 (mW) | 2.0 (mW) |
|---|---|---|---|---|---|
| resampler | 747 | 1 | 2 | 6.899 | 5.117 |
| position_gen | 682 | 0 | 3 | 6.059 | 5.624 |
| line_store | 384 | 9 | 11 | 4.678 | 4.338 |
| loop_filter | 522 | 0 | 1 | 3.156 | 0.364 |
| correlator | 1423 | 4 | 10 | 2.945 | 1.910 |
| laser_out | 76 | 0 | 0 | 0.889 | 0.918 |
| pixel_fifo | 466 | 16 | 16 | 0.673 | 0.673 |
| reg_ring | 470 | 2 | 3 | 0.619 | 0.269 |
| mbist | 64 | 0 | 1 | 0.473 | 0.202 |
| video_in | 43 | 0 | 0 | 0.303 | 0.332 |
| resets | 14 | 0 | 0 | 0.082 | 0.072 |
| core | 4891 | 32 | 47 | 26.782 | 19.822 |

Unit power is registers, logic, the clock subtree that feeds the unit alone
and its share of the shared tree; SRAMs are counted with the line store and
correlator. Three flaws of 1.1's flow were mended on the way. Every reset
network is now a planned buffer tree built before the clock tree
(flow/reset_tree.tcl); the datapath reset went from a chain of 22 repair
buffers to 4 stages, and its recovery slack at the slow corner from
+1.868 ns to +5.742 ns in the sign-off's timing of run `release-2.0b`
(removal +1.513 ns; [runs/2026-12-25-reset-tree.rst](runs/2026-12-25-reset-tree.rst)
has the insertion delays and the figures before and after).
The hold ECO extracts and reads each corner's own parasitics
([runs/2026-12-25-eco-corners.rst](runs/2026-12-25-eco-corners.rst)). The
final layout is also timed with the GDS's metal fill in the extraction
(`make fill-timing`, see the targets). The own equivalence and the scan and
reset simulations now read the hold ECO's netlist, where 1.0 and 1.1 read
the routed one before the ECO's delay cells.

## Targets

The sign-off's figures are its own, from run `release-2.0b` (commit
e591cc0); the own checks' figures come from `make layout-checks` in the
same run, and the reduction ends' from `make reduction-paths` on its build.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core power on the workload | at most 21.4 mW (1.1: 26.78) | 19.82 mW (39.50 mW with the pads) | sign-off power, goal core_power_mw |
| Sample rate | at least 60 Msample/s | 60.002 | sign-off bench |
| Strobe to pad flop | at most 11 cycles | 11 | sign-off bench |
| Bench on RTL, synthesized and final netlists | every run passes | 12 of 12 runs on each | sign-off bench, gatesim |
| Coverage | 90% lines and branches | 99.93% lines, 99.87% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 (survivors below) | sign-off mutants |
| Setup, func and shift, three corners, 5% OCV | slack >= 0 | +0.201 ns (func, slow, at the las_data[2] output budget) | sign-off slack |
| Hold, func and shift, three corners, 5% OCV | slack >= 0 | +0.089 ns (func, fast) | sign-off slack |
| Clock-gating setup and hold | slack >= 0 | met | sign-off slack |
| Timing with the metal fill extracted | slack >= 0, every corner and mode | met: worst setup with fill +0.206 ns (func, slow; 0.208 ns without fill in the same extraction), worst hold with fill +0.088 ns (fast) | own check (`make fill-timing`), beside the sign-off's slack |
| Router violations, antennas | none | 0, none | sign-off routing, antenna |
| Equivalence, RTL check, LVS | pass | pass (430 of the RTL check's 16,274 compare points, the correlator's luma products, rest on 20,000 random cycles in this run; the count varies from run to run) | sign-off equiv, rtl, lvs |
| Clock gates of the power groups | each group loads only with its gate open | proved, 16 gates | `make gating-proof` |
| DRC, kit deck with density | no marker | 0 | sign-off drc |
| Static IR drop | at most 3% per rail | 0.30% (3.6 mV) | sign-off ir |
| Top layer of signal and clock wiring | Metal5 | Metal2 to Metal5, nothing above | own check (the sign-off item is open, see below) |
| Clock-path slew, every tree pin, gated ones included, both modes | at most 0.165 ns (SDC) | 0.135 ns slow, 0.086 typical, 0.060 fast, over 7,497 pins, 5,407 of them behind the 47 gates | own check |
| Laser data-to-clock skew at the pads | at most 1.0 ns, both corners | 0.314 ns slow, 0.272 ns fast | own check |
| Board timing with pads and loads | every budget met, both corners | met; worst video hold margin 0.554 ns slow, 0.752 ns fast | own check |
| mbist reduction ends (design review P5) | off every clock gate, setup met, common clock point given | 20 of 20; worst +0.364 ns (all_one[1]); credit 0.154 to 0.247 ns, none on its SRAM's leaf | own record (`make reduction-paths`) |
| Scan shift through every chain | every chain | 12 chains, 4,891 flops | own check |
| Four-state reset | no control output unknown | 27 outputs known | own check |
| TopMetal2 spacing, bond list, floorplan | rule kept, pinout matched, settings held | pass, 68 leads matched, pass | own checks |
| Die | 5,331,200 um2 (locked) | 1,960 x 2,720 um, 5,331,200 um2 | sign-off goals |
| Utilization | 52% at the start | 52.2% at the floorplan (1,249.6 x 2,007.2 um core), 57.0% routed | own check |
| Cells (estimate) | about 32,000 | 40,016 synthesized at LAGS = 8 (1.1: 37,871) | sign-off size |

## The derivative fortepiano_lags16

![Routed derivative fortepiano_lags16, run release-lags16](runs/fortepiano_lags16_routed.png)

The derivative is signed off as a level of its own
(`signoff/fortepiano_lags16.toml`, with its locked limits and a cell ceiling
of 108,400). Its outline comes from its first netlist at 52% starting
utilization on the next even north/south pad pitch, 126 um, and is frozen
as the goal die_area_um2. The free timing-driven placement keeps the lag
array in the north band and the top of the channel, with the point register
at its middle; two placement regions for the array were tried and dropped
([runs/2026-12-26-lags16-layout.rst](runs/2026-12-26-lags16-layout.rst),
with the placement picture and the congestion map). There is no power
target for the derivative, and its power is recorded.

The figures below come from the release run `release-lags16`: `make
signoff` from a clean checkout of commit ac6d486, which built and signed
off both levels
([runs/2026-12-26-release-lags16.rst](runs/2026-12-26-release-lags16.rst)).
Its record check compared run `lags16-2`'s figures in runs/signoff.csv,
and its final DEF is byte-identical to run `lags16-1`'s.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Capture range | -7.25 to +6.25 points (LAGS = 16) | both ends stepped to inside and outside, every lag 1 to 14 an accepted peak, settling from pair 23 at LOOP_GAINS = 0x01BB | sign-off bench (loop and lags runs), gatesim |
| Bench on RTL, synthesized and final netlists | every run passes | 12 of 12 runs on each, the periodic case among them | sign-off bench, gatesim |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.93% lines, 99.87% branches; 29 of 30, 19 of 20 (the same two survivors as 2.0) | sign-off coverage, mutants |
| Cells | at most 108,400 (locked) | 54,251 synthesized (51,832 logic cells), 61,303 placed | sign-off size |
| Die | 5,853,440 um2 (goal) | 2,152 x 2,720 um | sign-off goals |
| Utilization | 52% at the start, within 5 points | 51.6% at the floorplan, 56.6% routed | own check |
| Setup, func and shift, three corners, 5% OCV | slack >= 0 | +0.236 ns (func, slow) | sign-off slack |
| Hold, func and shift, three corners, 5% OCV | slack >= 0 | +0.081 ns (shift, fast) | sign-off slack |
| Timing with the metal fill extracted | slack >= 0 | met: worst setup with fill +0.108 ns (func, slow; 0.171 ns without fill), worst hold with fill +0.086 ns (fast) | own check |
| Core power on the workload | recorded, no target | 20.73 mW (40.40 mW with the pads; 2.0: 19.82 mW) | sign-off power ([record](runs/2026-12-26-power-lags16.rst)) |
| Static IR drop | at most 3% per rail | 0.26% (3.1 mV) | sign-off ir |
| DRC, LVS, equivalence, RTL check | pass | 0, pass, pass, pass (443 of 19,730 compare points on random cycles) | sign-off drc, lvs, equiv, rtl |
| Own checks: scan (12 chains), four-state reset, laser skew, board timing, clock-path slew, TopMetal2 spacing, bond list, floorplan, top layer, fill timing | pass | pass (6,043 flops in 12 chains; clock-path slew 0.142 ns slow; laser skew at most 0.382 ns) | `make layout-checks LEVEL=fortepiano_lags16` |
| Release bars (`signoff run --release`) | nothing open | SIGNOFF FAIL on the top-layer item alone, as 2.0 | sign-off |
| Gating proof, mbist reduction ends | proved; 20 of 20 off every gate | proved, 16 gates; 20 of 20, worst +0.268 ns, credit 0.166 to 0.296 ns, none on its SRAM's leaf | `make gating-proof reduction-paths LEVEL=fortepiano_lags16` |

## Releases

| Release | Commit | Configuration | Verdict | Run | Rebuild |
|---|---|---|---|---|---|
| 1.0 | db7c248 (built again by 2250b14) | `signoff/fortepiano.toml` | SIGNOFF OPEN (only the top-layer row) | `release`, again in `release-1.1` | `git checkout 2250b14 && make signoff-1.0` |
| 1.1 (ECO 1, metal only) | 8fb02a1 (same sources in 2250b14) | `signoff/fortepiano_eco1.toml` | SIGNOFF OPEN (only the top-layer row) | `release-1.1` | `git checkout 2250b14 && make signoff` (builds 1.0, then 1.1 on its database) |
| 2.0 (low-power respin) | e591cc0 | `signoff/fortepiano.toml` | SIGNOFF OPEN (only the top-layer row), every own check passes | `release-2.0b` | `git checkout e591cc0 && make signoff` |
| Derivative fortepiano_lags16 (LAGS = 16) | ac6d486 | `signoff/fortepiano_lags16.toml` | SIGNOFF OPEN (only the top-layer row), every own check passes | `release-lags16` | `git checkout ac6d486 && make signoff` (both levels) |
| 2.0, first candidate | c8e37ed | `signoff/fortepiano.toml` | SIGNOFF OPEN (only the top-layer row); own fill-timing check missed by 0.027 ns, superseded by e591cc0 | `release-2.0` | `git checkout c8e37ed && make signoff` |

From commit 1d826ab on, `make signoff` builds and signs off both levels,
2.0 first. In run `release-lags16` (commit ac6d486) 2.0's synthesized
netlist and final DEF came out byte-identical to run `release-2.0b`'s,
and its sign-off ended at SIGNOFF OPEN with only the top-layer row, with
every own check passed and its record check (run `fill-fix-10`'s
figures) met.

Release 1.1's ECO machinery (eco/, flow/eco1_*.tcl, `signoff/fortepiano_eco1.toml`
and its limits, tests/cases/eco1) stays at commit 2250b14. On main, ECO 1 is
folded into rtl/, model/ and tb/, whose bench and model are 1.1's, and 2.0
passes them unchanged.

## What is closed and what is open

Closed: the specification, interface, design review and integration notes
(doc/), the reference model, the RTL, the testbench with twelve runs, the
coverage and mutant bars, constraints for both modes, the floorplan on the
inherited pinout and outline, scan with twelve chains, the clock gates of
the power groups with their proof, assertions and bad cases, the clock tree
within its clock-path limit, the reset trees, routing with no violation,
the hold ECO on each corner's parasitics, seal ring and density fill,
timing in both modes at every corner (with the fill extracted too),
equivalence, the RTL check, LVS, DRC, power under its target and IR drop,
the board timing, laser skew, bond list and TopMetal2 checks, and the
hand-off views (`make handoff`). For the derivative fortepiano_lags16 the
same holds on its own outline, with its bench figures taken from LAGS; it
has no power target.

Open, in [signoff/pending](signoff/pending):

* The sign-off's top-layer item, at both levels (rows
  `fortepiano:routing:top_layer` and `fortepiano_lags16:routing:top_layer`).
  It counts the layers of the design's port
  nets, and the chip's ports are its 52 signal bond pads, which the kit
  draws on TopMetal2. The specification's Metal5 is its limit for signal
  wiring, so the own check `make check-top-layer`
  (scripts/check_top_layer.py) stands in for the item: no wire or via of a
  signal or clock net lies above Metal5 in the routed layout. It passes in
  runs `release-2.0b` and `release-lags16` (both levels) and is seen to
  fail on its case in tests/cases/top_layer. The item was tried again with
  signoff 1.6d on 2.0's layout (runs `release-2.0`, `fill-fix-10`,
  `release-2.0b` and `release-lags16`) and on the derivative's (runs
  `lags16-2` and `release-lags16`), and still counts the 52 bond-pad nets.
  It is the one limit that misstates the requirements, in both levels'
  locked limits.

No own check is open in run `release-2.0b`, nor at either level in run
`release-lags16`. The first release run,
`release-2.0` (commit c8e37ed), missed setup with the metal fill extracted
by 0.027 ns at the slow corner, at the correlator's lag_sum[5][31], on a
path that the repair had left at zero margin by its own estimate. A repair
margin of 0.15 ns mended it but took the routed utilization to 57.1%, over
the floorplan check's 57%; 0.10 ns mends it with 57.0%, and e591cc0 carries
that margin (runs `fill-fix-10` and `release-2.0b`).

The derivative's 54,251 synthesized cells match the plan's estimate of
about 54,200 at 16 lags, with the correlator at 55% of them.

The cell count is about 25% above the plan's estimate at the lowest LAGS
that the specification accepts, because the correlator's 16 x 16 products
cost about 1,775 cells a lag against the plan's 650, and 2.0's explicit load
conditions add about 2,100 cells of enable logic.

## Known weaknesses

These were found by the bench, trial runs or reasoning, and are not fixed:

* Two mutants survive the locked bench in runs `release-2.0` and
  `release-2.0b`. Mutant 28
  inverts the loop filter's grid_seen flag and is taken to be equivalent by
  reasoning (design review row 26), as in 1.0 and 1.1. Mutant 92 holds
  coming_slot at 1 as the load condition of the scan law's negative_4,
  whose clock is the slot gate's, enabled by coming_slot; `make
  mutant-equivalence` proves it equal to the unchanged netlist
  (tests/cases/mutants), at 16 lags too (`make mutant-equivalence
  LEVEL=fortepiano_lags16` on the derivative's synthesized netlist, which
  run `release-lags16` rebuilt). The derivative's mutant run in
  `release-lags16` leaves the same two (numbered 29 and 92 there).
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
  sign-off uses, fails only in the latter, on 1.0 and 1.1 alike (2.0: the
  same error at 1,125,454.980 ns on 2.0 in `make bench-sim`). In every
  run the chip showed a line at a sweep start up to 26.98 cycles after it
  and only from the next one from 26.99 cycles on. The bench was locked
  until the derivative needed its LAGS figures, and this probe is not
  mended.
* With sharp-edged content RESIDUAL scatters by up to 48 (Q8) from pair to
  pair, which the specification now states; the paired-image run uses
  smooth content.
* The soft-reset release edges in doc/interface.rst are the RTL's counts.
  A clock crossing can take one edge more in silicon.
* The routed utilization sits at the floorplan check's limit (57.0% of
  57%), so any further upsizing of the repair would break it.
* The sign-off extracts the wiring from the DEF, which holds no fill, so
  the metal fill (0.5 um from wires) is not in its timing. `make
  fill-timing` times the final layout with the GDS's fill in the
  extraction beside it, as grounded metal, which bounds its effect. In run
  `release-2.0b` every corner and mode is met with fill (worst setup
  +0.206 ns, func at the slow corner; the largest loss, 0.205 ns, at a
  laser pad flop with over 35 ns left in shift mode). The extraction is the
  layout tool's, which reads about 4% more wire capacitance than the
  sign-off's, and it takes the fill as grounded. In run `release-2.0`,
  before the repair's setup margin, it missed by 0.027 ns.
  Front-end fill (Activ, GatPoly) is not extracted.
* The sign-off's timing does not apply `set_max_transition -clock_path` to
  propagated clocks, so only the own clock-slew check holds that limit. It
  leaves out the clock pads' pins (their own Liberty puts their core side
  at 0.18 ns or more at the slow corner) and the las_clk path behind the
  toggle flop, which is a generated clock's source path.
* The hand-off Liberty views leave out the 5% OCV on output arcs and the
  exceptions given with -through or -to; the integration notes say which.
* The reset trees are kept from the later repairs, so a recovery or
  removal miss on them would have to be mended by hand; none occurred.
* The gating proof passes only with a proof, but its bad cases (an enable
  without one of its load conditions) end with no answer from the
  equivalence checker (exit 2, after 7 to 8 minutes) rather than with a counterexample. Every
  gate also has an assertion that its clock pulses only on its phase or
  load, run in the locked bench's RTL runs, and each kind was seen to fail
  on an edited copy (make phase-assertion-cases, make gate-assertion-cases,
  make gate-check-cases).
* A simulator whose reset is low from time 0 sees no reset edge, so a
  register behind a gate that is shut in reset keeps its start value until
  the gate opens. The window half width's gate is held open in reset for
  that reason; the scan law's stages between slots start unknown until the
  second edge after reset, before any valid sample. Silicon resets them
  through the asynchronous clear.
* The explicit load conditions that let the gates cover their groups add
  about 2,100 cells of enable logic (logic power 4.55 mW in 1.1, 4.86 mW
  in 2.0, run `release-2.0b`).
* Groups left on the free clock though the power record shows them seldom
  loaded: the correlator's profile capture flops (64, 0.28 mW, kept on
  the free clock beside the SRAM pins), and position_gen's pair-start copies and grid divider
  (about 180 flops), whose load conditions come from logic, not from a flop.
* The RTL check's count of compare points that rest on random cycles
  varies from run to run: 455 of 16,268 in run `release-1.1`, 433 of
  16,274 in run `int1`, 431 in run `int2`, 431 of 16,274 in run
  `release-2.0` and 430 of 16,274 in run `release-2.0b`.
* mbist's 20 reduction flops stay on the free clock, but the clock tree
  builder does not put them on their SRAMs' leaves, as the design review's
  row P5 meant: in run `release-2.0b` their common clock points lie 2 to 11
  cells above the pins, for 0.154 to 0.247 ns of credit (`make
  reduction-paths`). Setup there is still met by +0.364 ns or more.
* The hold ECO times each corner with that corner's own extraction. It
  leaves out paths from input ports, whose extracted bond-pad
  metal the sign-off's timing does not count. The scan-in hold in shift
  mode thus rests on the scan-in delay cells alone (0.276 ns at the slow
  corner in run `release`, 0.016 ns in run lsk).

* Content that repeats within the correlator's window can pair on an
  alias. The acceptance rules (min_peak, the first maximum, the
  neighbour test) do not exclude it, and at 16 lags the alias one period
  away reads 99% of the true peak (88% at 8). The bench's periodic case
  shows third 1 accepted on the alias two periods below the paired
  position, and the loop closed from there ends beyond the window or keeps
  hunting; that part is compared with the model only
  ([doc/spec.rst](doc/spec.rst), "Capture range", and the integration
  notes' guidance for the host).
* The bench checks settling after a capture step only at LOOP_GAINS =
  0x01BB (from pair 20 at 8 lags, 23 at 16). The bounds at the reset gains
  (from pair 90 at 8 lags, about 105 at 16) are derived from the loop's
  recurrence in the specification and are not run.
* At 16 lags the lag array also takes the upper parts of the strips
  outside the SRAM columns, so the point broadcast spans about 1,200 um;
  its placed slack is +1.07 ns. A placement region that held the array to
  the north band and the channel's top cost 23% wire length and up to
  1.6 ns and was dropped.
* The derivative's global route ends with one gcell edge one track over
  the flow's reduced Metal2 capacity, with free tracks left on it; the
  detailed router finished with no violation. Release 2.0's global route
  ends the same way with five.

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
| `make ... LEVEL=fortepiano_lags16` | the same target for the derivative, in build/fortepiano_lags16 |
| `make signoff` | both levels to GDS, each with the sign-off command, its own checks, the gating proof and the reduction paths, and the verdict of each (`make signoff-level LEVEL=...` for one) |
| `make handoff` | hand-off views of both levels in build/flow/handoff and build/fortepiano_lags16/handoff, from the final layouts and the sign-off's output |
| `make lag-paths`, `make placed-pictures` | the placed lag array's paths and position, its picture and the congestion map |
| `make gating-proof` | the RTL with the power groups' clock gates held open, proved equal to the synthesized netlist |
| `make power-record RUN=NAME OUT=FILE` | power of the layout named by SIGNOFF_OUT, FINAL_NETLIST and FINAL_DEF by class, unit and register group, into the generated part of the record FILE (`make fail-case-power`: its bad inputs) |
| `make fill-timing` | setup and hold of the final layout in both modes at every corner, with the GDS's metal fill in the extraction and without it |
| `make reduction-paths` | setup into mbist's reduction flops at the slow corner with each path's common clock point and credit, against the sign-off's slack (`make fail-case-reduction-paths`: its bad cases) |
| `make gating-proof-bad-case`, `make phase-assertion-cases`, `make gate-assertion-cases`, `make unit-benches`, `make gate-check-cases` | the gates' bad cases, each of which must fail, and the BIST request bench |
| `make mutant-equivalence` | each surviving mutant of tests/cases/mutants proved equal to the unchanged netlist |
| `make bench-sim` | the bench runs in the project's simulator, beside the sign-off's |
| `bash .ci/run` | the CI checks of every landing |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model |
| tb/ | testbench, with its LAGS-dependent figures taken from the model's LAGS |
| designs/ | the derivative's design description |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, pads, macros, power grid, scan, reset trees, clock tree, routing, hold ECO and GDS scripts |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table, records and the layout picture |
| tests/cases/ | failing inputs of the own checks, and the surviving mutants as RTL edits |
| tests/bench/ | unit bench of the BIST requests |
