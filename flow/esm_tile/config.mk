# Correlator tile, esm_tile

export DESIGN = esm_tile
export RTL_FILES = rtl/esm_tile.v $(sort $(wildcard rtl/tile_*.v))
export SDC_FILE = constraints/esm_tile.sdc

# Synthesis
# Booth multipliers and Sklansky carry trees, mapped by ABC for delay against
# the logic budget of one cycle at the slow corner: 7.518 ns less the setup
# uncertainty, the 5% derate, clock-to-output and setup.
export SYNTH_OPTIONS = -booth -extra-map +/choices/sklansky.v
export ABC_SCRIPT = flow/abc_delay.script
export ABC_DELAY_PS = 6200

# Enables shared by fewer than four flip-flops keep their multiplexers, so
# that small gates do not multiply the clock tree's branches.
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The tile row of the top is about 730 um tall: 191 rows of 3.78 um and a row
# of margin at each edge give 729.54 um. The width follows from the area at
# the specification's 52% utilization. The area adds to the cells after scan
# replacement and tie repair a clock tree of one buffer for every eight
# flip-flops (the kit's fanout limit) and a seventh more for its upper
# levels, and 12% for the buffers and upsizing of placement repair, which
# added 10 to 18% in the first placements of this tile. Four tiles of about
# 670 um with three 10 um channels take 2.7 mm of the 3.8 mm die, which
# leaves the front end and the output register about 1.1 mm.
export SITE = CoreSite
export CORE_UTILIZATION = 52
export CORE_ROWS = 191
export CORE_MARGIN_X = 4.8
export CORE_MARGIN_Y = 3.78
export CTS_BUFFER = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export REPAIR_ALLOWANCE = 0.12

# Scan
export SCAN_FLOP_CELLS = sg13g2_sdf*
export SCAN_ENABLE_PORT = scan_enable
export SCAN_ENABLE_PIN = SCE
export SCAN_DATA_PIN = SCD
export SCAN_IN_PORTS = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_OUT_PORTS = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
# The tile has no synchronizer, so every flip-flop is on a chain
export SYNCHRONIZER_FLOPS =

# Placement
# A target density above the utilization keeps the datapath compact
export PLACE_DENSITY = 0.60

synth_settings += DESIGN RTL_FILES SYNTH_OPTIONS ABC_DELAY_PS CLOCK_GATE_MIN_FLOPS
floorplan_settings = DESIGN SDC_FILE SITE CORE_UTILIZATION CORE_ROWS CORE_MARGIN_X CORE_MARGIN_Y CTS_BUFFER CTS_CLUSTER_SIZE REPAIR_ALLOWANCE SCAN_FLOP_CELLS SCAN_ENABLE_PORT SCAN_ENABLE_PIN
place_settings = DESIGN SDC_FILE PLACE_DENSITY SCAN_FLOP_CELLS SCAN_DATA_PIN SCAN_IN_PORTS SCAN_OUT_PORTS SYNCHRONIZER_FLOPS
level_files = flow/esm_tile/config.mk flow/esm_tile/pins.tcl flow/esm_tile/pdn.tcl
