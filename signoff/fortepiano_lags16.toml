# Fortepiano-LBS chip at LAGS = 16, flat, pads and core
include = "signoff/fortepiano_lags16.limits.toml"
design = "designs/fortepiano_lags16.json"

# Time-outs doubled. The bench plays the mirror for 0.5 to 49 ms of simulated
# time a run, since the pairing loop settles over tens of mirror periods.
# On the final netlist the lags run took 1,228 to 1,288 s a start at both
# levels, over gatesim's 20 minutes (run release-2.3g)
patience = 2

# The flow's build folder; another one by -D build=FOLDER
[vars]
build = "build/fortepiano_lags16"

[files]
synth = "$build/synth/fortepiano_chip.v"
def = "$build/final/fortepiano_chip.def"
gds = "$build/final/fortepiano_chip.gds"

# The kit's views, with the pad ring's cells, which the placed DEF names
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# Pad cells' timing views, beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Board drivers, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Tester budgets while shifting, at the pins
[[timing.port]]
name = ["vid_data*", "vid_de", "vid_hsync", "vid_vsync", "ring_in", "ring_load"]
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = ["las_data*", "las_valid", "ring_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Line store banks and correlator profiles
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Output pads under the board loads
[[timing.macro_pin]]
name = ["u_pad_las_*/pad", "u_pad_ring_out/pad"]
reason = "8 pF (laser) and 10 pF (ring) on the board lie above the output pads' Liberty limit of 2.6 pF and 1.2 ns but inside their delay tables (30 pF and 15 pF), so the SDC holds these pins to the tables' range"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_fifo.wr_gray*", "u_core.u_pixel_fifo.rd_gray*"]
reason = "the pixel FIFO's Gray pointers, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_fifo.g_word*"]
reason = "FIFO words, read in clk_core only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_ring.update_toggle*"]
reason = "the ring's update toggle, flipped at each ring_load, into a two-flop synchronizer in clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.shadow*"]
reason = "control shadow, copied into the core's control registers only on a flip of the synchronized update toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_ring.status_toggle*"]
reason = "the status toggle back to the ring, into a two-flop synchronizer in ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.status_hold*"]
reason = "status hold register, copied into the ring's status copy only on a flip of the synchronized status toggle"

[[crossing]]
scheme = "synchroniser"
from = ["mir_zc", "mir_lock"]
reason = "mirror comparator and amplitude lock, outside pins with no clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset, asserted at once and released through a reset synchronizer in each domain, except that the laser group's synchronizer also samples it on clk_core through two flops without a clear, so that its synchronous reset asserts on an edge"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_ring.control[51]", "u_core.u_reg_ring.control[50]"]
modes = ["func"]
reason = "the soft resets SOFT_RST_CORE and SOFT_RST_VIDEO, bits 51 and 50 of the core's control register, enter the reset synchronizers of the video domain and of the FIFO's write side; no other control bit may cross"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset wrappers pass rst_n straight to every flop, and the tester holds it high while shifting"

[[crossing]]
scheme = "other"
from = ["vid_data*"]
to = ["u_core.u_video_in.*"]
modes = ["shift"]
reason = "while shifting, every flop takes its scan input, so the video capture's data inputs, timed against the chains' clocks, carry nothing"

# Scan, stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["vid_data*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the stitcher drives each chain's scan output net, tied low by u_core.g_scan[i].u_tail in the RTL, from the chain's last flop; with test_mode low that net reaches no port, so las_data stays compared. The stitcher also wires vid_data[11:0] to the first flop of each chain"

# Die outline, frozen after the trial placement: height from the 26 east
# pads, core width from 52% starting utilization of the first netlist at
# LAGS = 16, on the next even north/south pad pitch (126 um)
[[goal]]
figure = "die_area_um2"
max = 5853440
