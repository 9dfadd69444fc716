# Sampler top, esm_sampler

export DESIGN = esm_sampler
export SDC_FILE = constraints/esm_sampler.sdc
export THREADS = 12

# Macro views
# The tile is a hard macro at this level: synthesis sees it and the SRAMs as
# black boxes, and the later stages read the tile's own views.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export HISTOGRAM_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export SNAPSHOT_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAMS = $(HISTOGRAM_SRAM) $(SNAPSHOT_SRAM)
export SRAM_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export SRAM_SLOW_LIBERTY = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export SRAM_FAST_LIBERTY = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)

# The routed tile's own views by default. TILE_VIEW_SOURCE=place writes views
# of the placed tile instead, so that the top can start before the tile is
# routed. Their clock is not built, so timing against them is an estimate.
TILE_BUILD = build/esm_tile
TILE_VIEW_SOURCE ?= final
ifeq ($(TILE_VIEW_SOURCE),place)
export TILE_VIEWS = $(TILE_BUILD)/views_placed
else
export TILE_VIEWS = $(TILE_BUILD)/views
endif
export TILE_DATABASE = $(TILE_BUILD)/3_place.odb
export TILE_SDC = constraints/esm_tile.sdc
export LEF_CORNER = slow
TYPICAL_LIBERTY = $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

export MACRO_LEFS = $(SRAM_LEFS) $(TILE_VIEWS)/esm_tile.lef
export MACRO_SLOW_LIBERTY = $(SRAM_SLOW_LIBERTY) $(TILE_VIEWS)/esm_tile_slow.lib
export MACRO_FAST_LIBERTY = $(SRAM_FAST_LIBERTY) $(TILE_VIEWS)/esm_tile_fast.lib
MACRO_TYPICAL_LIBERTY = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib) $(TILE_VIEWS)/esm_tile_typ.lib

# Synthesis
# The top's own RTL, with the tile and the SRAMs as black boxes
export MACRO_STUBS = $(BUILD_DIR)/macro_stubs.v
export RTL_FILES = $(sort $(filter-out rtl/esm_tile.v rtl/tile_%.v,$(wildcard rtl/*.v))) $(MACRO_STUBS)
export SYNTH_OPTIONS = -booth -extra-map +/choices/sklansky.v
export ABC_SCRIPT = flow/abc_delay.script
export ABC_DELAY_PS = 6200
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The outline is that of the RTL freeze, 3,829.44 x 1,277.64 um of die. It
# gave 51.9% utilization, counting the SRAMs, over the core less the tile
# footprints, against the specification's 52%. The SRAM rows hold four
# histograms and a snapshot buffer each, with 40 um between SRAMs and 80 um
# between H1 and H2 for the register port's pins.
export PLACE_SITE = CoreSite
export DIE_SIZE = 3829.44 1277.64
export CORE_UTILIZATION = 0.52
export CORE_MARGIN_X = 15.36
export CORE_MARGIN_Y = 15.12
export SRAM_GAP = 40.32
export PORT_GAP = 80.16
export MINIMUM_STRIP = 60
export NORTH_STRIP_SHARE = 0.65
export TILE_CHANNEL = 10
export EAST_REGION = 100
export MACRO_HALO = 5
export TOP_LAYERS = TopMetal1 TopMetal2

# Power grid
export TM1_WIDTH = 2.2
export TM1_PITCH = 75.6
export TM1_OFFSET = 13.6
export TM2_WIDTH = 2.2
export TM2_PITCH = 75.6
export TM2_OFFSET = 13.6
export SRAM_M5_WIDTH = 2.0
export SRAM_M5_PITCH = 12.0
export SRAM_M5_OFFSET = 4.0

# Scan
# Chains 0 to 6 hold the tiles' chains and the clk flip-flops, chain 7 the
# cfg_clk ones. The tile's chain report gives the length of each tile chain.
export SCAN_FLOP_CELLS = sg13g2_sdf*
export SCAN_ENABLE_PORT = scan_enable
export SCAN_ENABLE_PIN = SCE
export SCAN_DATA_PIN = SCD
export SCAN_RESET_PIN = RESET_B
export TILE_SCAN_REPORT = $(TILE_BUILD)/reports/scan_chains.txt
export SCAN_IN_PORTS = scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
export SCAN_OUT_PORTS = scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
export SYNCHRONIZER_FLOPS =

# Placement
# Each SRAM's read-data registers are held within 20 um of the halo at its
# pin edge.
export PLACE_DENSITY = 0.60
export READ_REGISTER_BAND = 20

# Clock tree
# clk comes in on the west edge and runs along the north strip to the root
# at the die centre, where clock_control's gates are placed. From there each
# group reaches a tap in every region that holds its registers, and the tree
# builder works only below the taps. The regions, x0 y0 x1 y1 in um, split
# the west block in four and each strip at the tile edges. The kit's Liberty
# allows a fanout of 8 on every net, clock nets included, so leaf clusters
# hold at most 8 sinks.
export CLOCK_REGIONS = \
    0 633 517 1267  517 633 963.36 1267  0 0 517 633  517 0 963.36 633 \
    963.36 633 1653.6 1267  1653.6 633 2343.84 1267  2343.84 633 3034.08 1267  3034.08 633 3830 1267 \
    963.36 0 1653.6 633  1653.6 0 2343.84 633  2343.84 0 3034.08 633  3034.08 0 3830 633
export ROOT_GATES = u_clock_control.u_*_gate.u_cell
export WIDE_GATE_SPAN = 1200
export TILE_GATE = u_clock_control.u_tile*_gate.u_cell
# The trunk, the chains and the tile trunks run on the clock layers below,
# where a 16x buffer drives 1200 um of wire.
export TRUNK_BUFFER = sg13g2_buf_16
export TRUNK_SPACING = 1200
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUFFER_DISTANCE = 400
export TRUNK_LANE_PITCH = 7.56
# A buffer of the delay chains, driving the next one, takes about 0.125 ns
# at the slow corner.
export DELAY_BUFFER = sg13g2_buf_4
export DELAY_STEP = 0.125

# Routing layers of the top's own nets: Metal1 carries pin access only.
# The global router holds only the clock nets that reach no register to the
# clock range, so the leaf nets route as signals.
export SIGNAL_LAYER_RANGE = Metal2-TopMetal2
export CLOCK_LAYER_RANGE = Metal4-TopMetal2

# Repair after the tree
# Data nets are held to a slew and a wire length of the flow's own, well
# inside the kit's Liberty limits.
export REPAIR_MAX_SLEW = 1.0
export REPAIR_MAX_WIRE = 800
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.10
export FREE_TEST_PORTS = test_mode scan_enable
export CORNER_CAPACITANCE = slow 1.12 typ 1.0 fast 0.88

# Global route
# Metal2 and Metal3 carry most of the pin access and the short wires, so they
# keep more of their tracks in reserve, as at the tile. Over the tiles only
# TopMetal1 and TopMetal2 are open, one or two tracks a routing cell, so the
# top metals keep all of theirs.
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.1 TopMetal1 0 TopMetal2 0
export CONGESTION_ITERATIONS = 50
export CRITICAL_NETS_PERCENT = 10
export GLOBAL_ROUTE_SETUP_PASSES = 5
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5

# Detailed route
# Decap cells break the kit's Metal1 spacing rule, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DETAILED_ROUTE_ITERATIONS = 64
export ANTENNA_ROUTE_ROUNDS = 3

# Final layout
# Parasitics come from the kit's extraction rules, which are nominal, with
# each corner's capacitance scaled as at the tile.
KIT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech
export RCX_RULES = $(KIT_TECH)/librelane/openrcx/IHP_rcx_patterns.rules
export LAYER_MAP = $(KIT_TECH)/klayout/tech/sg13g2.map
export CELL_GDS = $(KIT_CELLS)/gds/sg13g2_stdcell.gds
export MACRO_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) $(TILE_BUILD)/6_final.gds

synth_settings += DESIGN RTL_FILES SYNTH_OPTIONS ABC_DELAY_PS CLOCK_GATE_MIN_FLOPS
floorplan_settings = DESIGN SDC_FILE MACRO_LEFS MACRO_SLOW_LIBERTY MACRO_FAST_LIBERTY PLACE_SITE DIE_SIZE CORE_UTILIZATION CORE_MARGIN_X CORE_MARGIN_Y SRAM_GAP PORT_GAP MINIMUM_STRIP NORTH_STRIP_SHARE TILE_CHANNEL EAST_REGION MACRO_HALO TOP_LAYERS TM1_WIDTH TM1_PITCH TM1_OFFSET TM2_WIDTH TM2_PITCH TM2_OFFSET SRAM_M5_WIDTH SRAM_M5_PITCH SRAM_M5_OFFSET SCAN_FLOP_CELLS SCAN_ENABLE_PORT SCAN_ENABLE_PIN
place_settings = DESIGN SDC_FILE MACRO_LEFS MACRO_SLOW_LIBERTY MACRO_FAST_LIBERTY PLACE_DENSITY READ_REGISTER_BAND MACRO_HALO HISTOGRAM_SRAM SNAPSHOT_SRAM SCAN_FLOP_CELLS SCAN_DATA_PIN SCAN_RESET_PIN TILE_SCAN_REPORT SCAN_IN_PORTS SCAN_OUT_PORTS SYNCHRONIZER_FLOPS
cts_settings = DESIGN SDC_FILE MACRO_LEFS MACRO_SLOW_LIBERTY MACRO_FAST_LIBERTY CLOCK_REGIONS ROOT_GATES WIDE_GATE_SPAN TILE_GATE TRUNK_BUFFER TRUNK_SPACING CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE TRUNK_LANE_PITCH DELAY_BUFFER DELAY_STEP SIGNAL_LAYER_RANGE CLOCK_LAYER_RANGE SETUP_MARGIN HOLD_MARGIN FREE_TEST_PORTS CORNER_CAPACITANCE REPAIR_MAX_SLEW REPAIR_MAX_WIRE
global_route_settings = DESIGN SDC_FILE MACRO_LEFS MACRO_SLOW_LIBERTY MACRO_FAST_LIBERTY SIGNAL_LAYER_RANGE CLOCK_LAYER_RANGE CORNER_CAPACITANCE FREE_TEST_PORTS GLOBAL_ROUTE_ADJUSTMENTS CONGESTION_ITERATIONS CRITICAL_NETS_PERCENT REPAIR_MAX_SLEW GLOBAL_ROUTE_SETUP_PASSES ANTENNA_CELL ANTENNA_ITERATIONS HOLD_MARGIN
route_settings = DESIGN SDC_FILE MACRO_LEFS MACRO_SLOW_LIBERTY MACRO_FAST_LIBERTY SIGNAL_LAYER_RANGE CLOCK_LAYER_RANGE CORNER_CAPACITANCE FREE_TEST_PORTS FILL_CELLS DETAILED_ROUTE_ITERATIONS ANTENNA_CELL ANTENNA_ROUTE_ROUNDS
final_settings = DESIGN SDC_FILE MACRO_LEFS MACRO_SLOW_LIBERTY MACRO_FAST_LIBERTY RCX_RULES CORNER_CAPACITANCE LAYER_MAP CELL_GDS MACRO_GDS
level_files = constraints/esm_sampler_interface.sdc flow/esm_sampler/config.mk flow/esm_sampler/views.tcl flow/esm_sampler/floorplan.tcl flow/esm_sampler/pins.tcl flow/esm_sampler/pdn.tcl
