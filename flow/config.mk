export DESIGN_NAME = isu
export PLATFORM = asap7_m7

KIT = $(FLOW_HOME)/platforms/asap7
SRAMS = fakeram_256x128 fakeram7_64x28 fakeregfile_128x64

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(KIT)/lib/NLDM/$(sram).lib)

# timing corners for the own stages
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_UTILIZATION = 50
export CORE_UTILIZATION_MAX = 62
export DIE_ASPECT = 1.2
export CORE_MARGIN = 1.08
# core of the outline fixed at RTL freeze: 192.08 x 160.11 um with the margin
export CORE_WIDTH = 189.918
export CORE_HEIGHT = 157.95
export KEEPOUT_SIZE = 20
export KEEPOUT_LAYERS = M1 M2 M3 M4
export WEST_BAND = 18
export NORTH_BAND = 16
export CACHE_CHANNEL = 16
export STAGING_CHANNEL = 10
export FETCH_CHANNEL = 12
export MACRO_GAP = 3
export MACRO_HALO = 1.5
export TAP_DISTANCE = 25
export PINS_WEST = l2_* launch_* retire_*
export PINS_SOUTH = return_* clk rst_n
export PINS_EAST = pipe0_* pipe1_* branch0_* branch1_*
export PINS_NORTH = ring_* scan_*
export PIN_LAYERS_WEST_EAST = M4 M6
export PIN_LAYERS_NORTH_SOUTH = M5

# scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk ring_clk
export SCAN_HOLD_MARGIN = 5

# spare cells, one group on each lattice point outside the macros and the keep-out
export SPARE_PITCH = 17

# power grid
export M6_TRACK_SHARE_MAX = 20
export M7_TRACK_SHARE_MAX = 30

# placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
