# Layout of the Fortepiano-LBS chip, flat, on the ihp-sg13g2 platform

export DESIGN_NICKNAME = fortepiano
export DESIGN_NAME     = fortepiano_chip
export PLATFORM        = ihp-sg13g2

# Netlist and constraints come from the top-level Makefile
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# Macros: line-store and profile SRAMs. Pads take the kit's timing views,
# as sign-off does.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAMS    = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Corners: slow for setup, fast for hold, with pads and SRAMs in both
export CORNERS = slow fast
export SLOW_LIB_FILES = \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads must never be used as buffers by repair
export DONT_USE_CELLS += sg13g2_IOPad*

# Frozen pitch of the north and south pads of each level (LEVEL from the
# top-level Makefile): release 2.0's outline, and the 16-lag derivative's
# from its first netlist at 52%
ifeq ($(LEVEL),fortepiano_lags16)
export FROZEN_PAD_PITCH = 126
else
export FROZEN_PAD_PITCH = 110
endif

# Floorplan: die and core from the pad ring, then the pads in lead order
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL     = $(DESIGN_DIR)/pad_ring.tcl
export MAKE_TRACKS       = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL     = $(DESIGN_DIR)/fastroute.tcl
export DONT_BUFFER_PORTS = 1

# Scan flops in place of the plain ones, ahead of the power grid
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# Macros and power grid
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 20 20
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(DESIGN_DIR)/pdn_check.tcl

# Placement
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains stitched on a first placement, and the scan enable's tree
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl

# The las_clk toggle flop beside its pad, its pad net kept from repair
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/laser_clock.tcl

# Reset trees from the sinks' places, ahead of the clock tree, at the
# kit's fanout limit
export PRE_CTS_TCL       = $(DESIGN_DIR)/reset_tree.tcl
export RESET_TREE_FANOUT = 8
export RESET_TREE_SLEW   = 0.25

# Clock tree. The kit's fanout limit of 8 holds on clock nets too, so
# clusters of sinks stay at 8. Without the distance between buffers the core
# clock's tree had 10 levels in place of 24 and 300 fewer buffers, but it
# clocked the laser data flops up to 0.5 ns after the las_clk toggle flop,
# which cut the laser outputs' setup at 16 lags from +0.139 to +0.057 ns
# after routing, for at most 900 um2 less area.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 160
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl

# Repair at both corners. The SRAMs' data and address inputs need hold
# margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# Setup margin of the repair, which is also the level above which it gives
# slack back as area. The last setup repair works on the placement's
# estimate behind the clock tree, so the margin is the sign-off target of
# 0.10 ns plus what a path loses from that estimate to the sign-off's
# extraction: at most 0.037 ns on release 2.1's layouts (a line-store read
# at 16 lags), once the reduction flops' skew is gone. The metal fill, which
# the sign-off's extraction leaves out, is judged by make fill-timing.
export SETUP_SLACK_MARGIN = 0.14

# Extraction of each corner for the hold ECO and the fill analysis:
# corner, rules, scale on capacitance. The scales are those of the
# sign-off's parasitics (max RC slow, min RC fast).
export CORNER_RC = slow $(RCX_RULES) 1.12 typ $(RCX_RULES) 1.0 fast $(RCX_RULES) 0.88

# No design or setup repair on the global routes. The design repair split
# about 400 nets of seven or eight loads that met every limit (fanout 8 of
# 8, slew 0.25 of 2.5 ns). Hold alone is repaired there (flow/antennas.tcl),
# and again after routing by the hold ECO, on each corner's own extraction.
export SKIP_INCREMENTAL_REPAIR = 1

# Routing on Metal2 to Metal5, antennas after global routing
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/antennas.tcl
export DECAP_CELLS           = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL  = $(DESIGN_DIR)/fill_cells.tcl
