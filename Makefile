# Mallorca-ESM implementation, one level at a time (DESIGN)

DESIGN ?= esm_tile
BUILD = build/$(DESIGN)

include flow/platform.mk
include flow/$(DESIGN)/config.mk

export BUILD_DIR = $(BUILD)

# Settings of the other level
# A make for the tile that starts a make for the top leaves the tile's
# settings in the environment. Those that only the tile sets are kept from
# the top's stages, whose hashes and scripts would see them otherwise.
ifeq ($(DESIGN),esm_sampler)
unexport EARLY_CLOCK_REGISTERS LATE_CLOCK_BUFFER LATE_CLOCK_REGISTERS PORT_BUFFER \
    SITE SYNTH_KEEP_REGISTERS WEST_HOLD_CLOCK WEST_HOLD_MARGIN WEST_HOLD_PORTS
endif
export TOOL_VERSIONS := $(shell yosys -V) $(shell openroad -version 2>/dev/null)

STAGE = flow/stage.sh
OPENROAD = openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
kit_files = $(TECH_LEF) $(CELL_LEF) $(SLOW_LIBERTY) $(FAST_LIBERTY) $(LAYER_RC)

.PHONY: synth floorplan place cts global-route route final views scan-sdc handoff pin-table check-floorplan signoff-early signoff-backend tile FORCE
FORCE:

# Flow stages
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb
views: $(BUILD)/views/$(DESIGN).lef

$(BUILD)/1_synth.v: FORCE
	@$(STAGE) $@ "flow/synth.tcl $(ABC_SCRIPT) $(RTL_FILES) $(SLOW_LIBERTY)" \
	    "$(synth_settings) TOOL_VERSIONS" \
	    yosys -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v FORCE
	@$(STAGE) $@ "$(BUILD)/1_synth.hash flow/load.tcl flow/floorplan.tcl $(SDC_FILE) $(level_files) $(kit_files)" \
	    "$(platform_settings) $(floorplan_settings) TOOL_VERSIONS" \
	    $(OPENROAD) flow/floorplan.tcl

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb FORCE
	@$(STAGE) $@ "$(BUILD)/2_floorplan.hash flow/load.tcl flow/place.tcl flow/scan_chains.tcl flow/image.py $(SDC_FILE) $(level_files) $(kit_files)" \
	    "$(platform_settings) $(place_settings) TOOL_VERSIONS" \
	    sh -c "$(OPENROAD) flow/place.tcl && $(PYTHON_EXE) flow/image.py $(BUILD)/3_place.def $(BUILD)/reports/place.png $(TECH_LEF) $(CELL_LEF)"

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb FORCE
	@$(STAGE) $@ "$(BUILD)/3_place.hash flow/load.tcl flow/tree.tcl flow/cts.tcl $(SDC_FILE) $(level_files) $(kit_files)" \
	    "$(platform_settings) $(cts_settings) TOOL_VERSIONS" \
	    $(OPENROAD) flow/cts.tcl

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb FORCE
	@$(STAGE) $@ "$(BUILD)/4_cts.hash flow/load.tcl flow/tree.tcl flow/global_route.tcl $(SDC_FILE) $(level_files) $(kit_files)" \
	    "$(platform_settings) $(global_route_settings) TOOL_VERSIONS" \
	    $(OPENROAD) flow/global_route.tcl

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb FORCE
	@$(STAGE) $@ "$(BUILD)/5_1_grt.hash flow/load.tcl flow/tree.tcl flow/route.tcl $(SDC_FILE) $(level_files) $(kit_files)" \
	    "$(platform_settings) $(route_settings) TOOL_VERSIONS" \
	    $(OPENROAD) flow/route.tcl

# The GDS is streamed from the final DEF in the same stage, and the picture from the GDS
$(BUILD)/6_final.odb: $(BUILD)/5_2_route.odb FORCE
	@$(STAGE) $@ "$(BUILD)/5_2_route.hash flow/load.tcl flow/tree.tcl flow/final.tcl flow/gds.py flow/gds_image.py $(SDC_FILE) $(level_files) $(kit_files) $(RCX_RULES) $(LAYER_MAP) $(CELL_GDS)" \
	    "$(platform_settings) $(final_settings) TOOL_VERSIONS" \
	    sh -c "$(OPENROAD) flow/final.tcl && \
	        $(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds $(DESIGN) $(LAYER_MAP) $(CELL_GDS) $(TECH_LEF) $(CELL_LEF) && \
	        QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/gds_image.py $(BUILD)/6_final.gds $(BUILD)/reports/final.png"

# Hand-off views, one OpenROAD run for each corner
view_corners = slow:$(SLOW_LIBERTY) typ:$(TYPICAL_LIBERTY) fast:$(FAST_LIBERTY)

$(BUILD)/views/$(DESIGN).lef: $(BUILD)/6_final.odb FORCE
	@$(STAGE) $@ "$(BUILD)/6_final.hash flow/tree.tcl flow/views.tcl $(SDC_FILE) $(level_files) $(kit_files) $(TYPICAL_LIBERTY)" \
	    "$(platform_settings) $(view_settings) TOOL_VERSIONS" \
	    sh -c 'for view in $(view_corners); do \
	        VIEW_CORNER=$${view%%:*} VIEW_LIBERTY=$${view#*:} $(OPENROAD) flow/views.tcl || exit 1; \
	    done'

# Scan shift constraints of the final layout, for hand-off
export SCAN_SHIFT_SDC_FILE = constraints/$(DESIGN)_scan_shift.sdc

scan-sdc: $(BUILD)/6_final_scan_shift.sdc

$(BUILD)/6_final_scan_shift.sdc: $(BUILD)/6_final.odb FORCE
	@$(STAGE) $@ "$(BUILD)/6_final.hash flow/load.tcl flow/scan_shift_sdc.tcl $(SCAN_SHIFT_SDC_FILE) $(level_files) $(kit_files)" \
	    "$(platform_settings) DESIGN SCAN_SHIFT_SDC_FILE TOOL_VERSIONS" \
	    $(OPENROAD) flow/scan_shift_sdc.tcl

# Checks
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out $(BUILD)/signoff_early -j $(THREADS)

signoff-backend: $(BUILD)/6_final.odb
	signoff run signoff/$(DESIGN).toml --only logic,timing,layout,decks --out $(BUILD)/signoff_backend -j $(THREADS)

# Hand-off views of both levels: GDS, LEF, Liberty and SPEF for each corner,
# netlist, SDC for each mode, and a manifest of each level
handoff:
	$(MAKE) DESIGN=esm_tile views scan-sdc
	$(MAKE) DESIGN=esm_sampler top-views top-scan-sdc
	flow/handoff.sh esm_tile build/esm_tile build/handoff/esm_tile
	flow/handoff.sh esm_sampler build/esm_sampler build/handoff/esm_sampler

# Pin table of the top for the integration notes, from its LEF view
PIN_TABLE_LEF ?= build/esm_sampler/views/esm_sampler.lef

pin-table:
	@test -s $(PIN_TABLE_LEF) || { echo "pin-table: $(PIN_TABLE_LEF) is missing or empty" >&2; exit 1; }
	$(PYTHON_EXE) scripts/pin_table.py $(PIN_TABLE_LEF) doc/esm_sampler_pins.inc

# Levels
tile:
	$(MAKE) DESIGN=esm_tile place check-floorplan signoff-early
include flow/esm_sampler.mk
include flow/checks.mk

# Continuous integration
# The lock, the bench, its coverage and its mutants at both levels; the tile
# through placement with its floorplan, supply and early sign-off checks; the
# top's constraints on its synthesized netlist; the top through placement on
# the placed tile's views, with its floorplan, supply and early sign-off
# checks; the four-state run of the RTL; the strict antenna check on its two
# small test layouts. The top is placed in a folder of its
# own, so that a full build's floorplan and placement are kept. The placed
# tile's views have no place in the top's sign-off configuration, so the
# early run there does not judge paths into the tiles.
CI_THREADS ?= 8

ci:
	signoff run signoff/esm_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/esm_tile_function -j $(CI_THREADS)
	signoff run signoff/esm_sampler.toml --only lock,design,bench,coverage,mutants --out build/ci/esm_sampler_function -j $(CI_THREADS)
	$(MAKE) DESIGN=esm_tile place check-floorplan signoff-early
	CHECK_DATABASE=build/esm_tile/3_place.odb $(OPENROAD) scripts/check_supply.tcl
	$(MAKE) DESIGN=esm_sampler synth
	signoff run signoff/esm_sampler.toml --early build/esm_sampler/1_synth.v --out build/ci/esm_sampler_early -j $(CI_THREADS)
	$(MAKE) top TILE_VIEW_SOURCE=place BUILD=build/ci/esm_sampler
	CHECK_DATABASE=build/ci/esm_sampler/3_place.odb $(OPENROAD) scripts/check_supply.tcl
	$(MAKE) xcheck
	$(MAKE) antenna-strict-selftest

.PHONY: ci signoff

# Sign-off of every level from a clean checkout
# Both levels to GDS, the tile first since the top is built on its views;
# the sign-off command on each; the project's own checks; the hand-off
# views. The tile's sign-off runs while the top is built on the tile's
# views, with 4 threads beside the top's 8. A failing check does not stop
# the ones after it, and the target fails at the end.
# The run writes its figures to runs/signoff.csv for the record check.
TILE_SIGNOFF_THREADS = 4
SIGNOFF_FLAGS ?= --record

signoff:
	$(MAKE) DESIGN=esm_tile final views
	@mkdir -p build/signoff; \
	status=0; \
	echo "sign-off of esm_tile beside the top's build, log in build/signoff/esm_tile.log"; \
	signoff run signoff/esm_tile.toml --out build/signoff/esm_tile -j $(TILE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff/esm_tile.log 2>&1 & \
	tile=$$!; \
	$(MAKE) DESIGN=esm_sampler top-final || status=1; \
	wait $$tile || status=1; \
	tail -n 4 build/signoff/esm_tile.log; \
	signoff run signoff/esm_sampler.toml --out build/signoff/esm_sampler -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
