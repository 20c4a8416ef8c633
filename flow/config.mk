# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SIGNOFF_SDC_DIR ?= /opt/signoff

MACROS = fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x34
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# LVT comes first, so flops and clock buffers are LVT; SLVT is there for
# the paths that need it and is held under 35% of the instances.
LIB_GROUPS = AO INVBUF OA SEQ SIMPLE
slow_libs = $(foreach vt,$(1),$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
fast_libs = $(foreach vt,$(1),$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib*)))
SLOW_LIBS = $(call slow_libs,LVT SLVT)
FAST_LIBS = $(call fast_libs,LVT SLVT)

# SYNTHESIS
# DFFHQx4 and the other cells without a scan twin are barred, so every
# functional flop can be swapped for an SDFH later. SLVT flops, latches and
# clock gates are barred too, to keep the clock pins on LVT.
SYNTH_LIBS = $(SLOW_LIBS)
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHLx* DLLx* \
                 DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# FLOORPLAN
# Bands are the depths kept free of macros along the edges for the port
# logic; channels are the gaps that SRAM pins face.
PLACE_SITE = asap7sc7p5t
CORE_UTILIZATION = 48
CORE_ASPECT = 1.1
# The outline is fixed from RTL freeze on. It is the 48% outline of the
# frozen netlist at 1.1:1, on the site and row grid.
CORE_SIZE = 266.328 241.92
CORE_MARGIN = 2.16
KEEPOUT_SIZE = 12 16
MACRO_HALO = 2
SRAM_CHANNEL = 16
SIDE_CHANNEL = 10
PAIR_GAP = 2
ROW_GAP = 3.2
SOUTH_BAND = 14
WEST_BAND = 14
NORTH_BAND = 20
MAPTABLE_EAST = 47
PIN_LAYERS = M4 M5
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25

# POWER GRID
# Bumps on a 50 um pitch. The main straps run in VDD and VSS pairs at a
# quarter of that pitch, placed so that a pair passes under every bump
# site; at half the pitch the static drop read 5.9%, at a quarter 4.3%.
BUMP_PITCH = 50
BUMP_PAD = 16
MAIN_STRAP_PITCH = 12.5
MAIN_STRAP_OFFSET = 9.9
MAIN_STRAP_WIDTH = 1.6
MAIN_STRAP_SPACING = 2
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7

# SCAN
# Chains 0 to 3 hold the lanes, chain 4 tx_clk and chains 5 to 15 core_clk.
SCAN_CHAINS = 16
SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
# After the clock trees the chains are ordered by clock leaf, latest
# first, and a step between leaves may capture at most this much later
# than it launches (ps).
SCAN_ORDER_SKEW = 5

# PLACEMENT
# Each lane's RX logic and TX slice take a band of this depth under their
# pins. Each pointer bus gets a box of 150 sites by 16 rows, about six times
# the area of its fifteen flops.
PLACE_DENSITY = 0.55
LINK_BAND_DEPTH = 14
BUS_BOX = 8.1 4.32
PLACE_SETUP_MARGIN = 0
MAX_FANOUT = 24
PORT_BUFFER = BUFx2_ASAP7_75t_L

# CLOCK TREES
# The core tree runs from the west pin across 270 um in eight to ten
# levels, which in LVT took 320 to 350 ps against the 350 ps insertion
# limit, so the tree buffers are SLVT, about 2,400 cells in all. Skew is
# held under the 80 ps limit with room for routing. Hold is repaired at
# both corners with 10 ps in hand, since near that target the estimate on
# global routes read register hold up to 14 ps better than sign-off. The
# SRAM inputs get 12 ps more through 20 ps of hold uncertainty at the SRAM
# clock pins, and the paths from the data inputs 5 ps more through an
# earlier minimum input delay (runs/hold_correlation.rst).
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CTS_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_MAX_SKEW = 50
CTS_CLUSTER_SIZE = 24
CTS_SETUP_MARGIN = 0
HOLD_MARGIN = 10
SRAM_HOLD_UNCERTAINTY = 20
PORT_HOLD_MARGIN = 5

# ROUTING
# Signals and clocks stay on M2 to M7, and M8 and M9 carry the main straps.
ROUTE_ADJUSTMENT = 0.25
# Fill comes in both thresholds, because a gap between SLVT cells takes an
# SLVT filler.
FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
             DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# ECO
# After routing, repair works on the flow's extraction at both corners.
# There sign-off read hold at most 4.6 ps worse at the registers, 5.9 ps on
# the paths from the data inputs and 6.3 ps at the SRAM inputs
# (runs/hold_correlation.rst), so hold is repaired to 6 ps, and the SRAM
# clock pins carry 1 ps more uncertainty than the constraints.
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN = 6
ECO_SRAM_HOLD_UNCERTAINTY = 9
ECO_SLEW_MARGIN = 0
ECO_CAP_MARGIN = 0
