# Mallorca-ESM implementation, one level at a time (DESIGN)

DESIGN ?= esm_tile
BUILD = build/$(DESIGN)

include flow/platform.mk
include flow/$(DESIGN)/config.mk

export BUILD_DIR = $(BUILD)
export TOOL_VERSIONS := $(shell yosys -V) $(shell openroad -version 2>/dev/null)

STAGE = flow/stage.sh
OPENROAD = openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
kit_files = $(TECH_LEF) $(CELL_LEF) $(SLOW_LIBERTY) $(FAST_LIBERTY) $(LAYER_RC)

.PHONY: synth floorplan place check-floorplan signoff-early tile FORCE
FORCE:

# Flow stages
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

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

# Checks
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out $(BUILD)/signoff_early -j $(THREADS)

# Levels
tile:
	$(MAKE) DESIGN=esm_tile place check-floorplan signoff-early
include flow/esm_sampler.mk
