# Sampler top: its own floorplan and placement, with the tile and the SRAMs as macros

.PHONY: top top-synth top-floorplan top-place tile-views top-check-floorplan top-signoff-early \
    top-cts top-global-route top-route top-eco top-eco-route top-eco-electrical top-eco-antenna top-final top-views top-scan-sdc top-signoff-backend

top:
	$(MAKE) DESIGN=esm_sampler top-place top-check-floorplan top-signoff-early

ifeq ($(DESIGN),esm_sampler)

# Black boxes for synthesis
$(BUILD)/macro_stubs.v: rtl/esm_tile.v $(SRAM_SLOW_LIBERTY)
	@mkdir -p $(BUILD)
	yosys -q -p "read_verilog -lib rtl/esm_tile.v; read_liberty -lib $(SRAM_SLOW_LIBERTY); write_verilog -blackboxes $@"

$(BUILD)/1_synth.v: $(BUILD)/macro_stubs.v

top-synth: synth

# Tile views
ifeq ($(TILE_VIEW_SOURCE),place)
view_inputs = flow/esm_sampler/tile_views.tcl $(TILE_DATABASE) $(TILE_SDC) $(LAYER_RC)
view_settings = TILE_VIEWS TILE_DATABASE TILE_SDC LEF_CORNER TOOL_VERSIONS

tile-views:
	@VIEW_CORNER=slow VIEW_LIBERTY=$(SLOW_LIBERTY) $(STAGE) $(TILE_VIEWS)/esm_tile_slow.lib \
	    "$(view_inputs) $(SLOW_LIBERTY)" "$(view_settings) VIEW_CORNER" $(OPENROAD) flow/esm_sampler/tile_views.tcl
	@VIEW_CORNER=typ VIEW_LIBERTY=$(TYPICAL_LIBERTY) $(STAGE) $(TILE_VIEWS)/esm_tile_typ.lib \
	    "$(view_inputs) $(TYPICAL_LIBERTY)" "$(view_settings) VIEW_CORNER" $(OPENROAD) flow/esm_sampler/tile_views.tcl
	@VIEW_CORNER=fast VIEW_LIBERTY=$(FAST_LIBERTY) $(STAGE) $(TILE_VIEWS)/esm_tile_fast.lib \
	    "$(view_inputs) $(FAST_LIBERTY)" "$(view_settings) VIEW_CORNER" $(OPENROAD) flow/esm_sampler/tile_views.tcl
else
tile-views:
	$(MAKE) DESIGN=esm_tile views
endif

# Floorplan and placement
tile_view_files = $(TILE_VIEWS)/esm_tile.lef $(TILE_VIEWS)/esm_tile_slow.lib $(TILE_VIEWS)/esm_tile_fast.lib
macro_files = $(SRAM_LEFS) $(SRAM_SLOW_LIBERTY) $(SRAM_FAST_LIBERTY) $(tile_view_files)

top-floorplan: synth tile-views
	@$(STAGE) $(BUILD)/2_floorplan.odb \
	    "$(BUILD)/1_synth.hash flow/load.tcl $(SDC_FILE) $(level_files) $(kit_files) $(macro_files)" \
	    "$(platform_settings) $(floorplan_settings) TOOL_VERSIONS" \
	    $(OPENROAD) flow/esm_sampler/floorplan.tcl

top-place: top-floorplan
	@$(STAGE) $(BUILD)/3_place.odb \
	    "$(BUILD)/2_floorplan.hash flow/load.tcl flow/esm_sampler/place.tcl flow/esm_sampler/scan_chains.tcl flow/esm_sampler/image.tcl $(SDC_FILE) $(level_files) $(kit_files) $(macro_files) $(TILE_SCAN_REPORT)" \
	    "$(platform_settings) $(place_settings) TOOL_VERSIONS" \
	    sh -c "$(OPENROAD) flow/esm_sampler/place.tcl && QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/esm_sampler/image.tcl"

# Clock tree, routing and the final layout
# The tree stage runs in four sessions, each from the last one's database:
# the tree, the inferred gates, the balance and the repair.
cts_scripts = flow/esm_sampler/clock_tree.tcl $(foreach script,cts cts_gates cts_balance cts_repair,flow/esm_sampler/$(script).tcl)

top-cts: top-place
	@$(STAGE) $(BUILD)/4_cts.odb \
	    "$(BUILD)/3_place.hash flow/load.tcl flow/tree.tcl $(cts_scripts) $(SDC_FILE) $(level_files) $(kit_files) $(macro_files)" \
	    "$(platform_settings) $(cts_settings) TOOL_VERSIONS" \
	    sh -c "$(foreach script,cts cts_gates cts_balance cts_repair,$(OPENROAD) flow/esm_sampler/$(script).tcl && ) true"

top-global-route: top-cts
	@$(STAGE) $(BUILD)/5_1_grt.odb \
	    "$(BUILD)/4_cts.hash flow/load.tcl flow/tree.tcl flow/esm_sampler/clock_tree.tcl flow/esm_sampler/global_route.tcl flow/esm_sampler/diodes.tcl $(SDC_FILE) $(level_files) $(kit_files) $(macro_files)" \
	    "$(platform_settings) $(global_route_settings) TOOL_VERSIONS" \
	    $(OPENROAD) flow/esm_sampler/global_route.tcl

top-route: top-global-route
	@$(STAGE) $(BUILD)/5_2_route.odb \
	    "$(BUILD)/5_1_grt.hash flow/load.tcl flow/tree.tcl flow/esm_sampler/route.tcl $(SDC_FILE) $(level_files) $(kit_files) $(macro_files)" \
	    "$(platform_settings) $(route_settings) TOOL_VERSIONS" \
	    $(OPENROAD) flow/esm_sampler/route.tcl

# Clock balance and timing repair on the first route's extracted parasitics,
# applied to its global route and routed again in full
include flow/esm_sampler/eco.mk

top-eco: top-route
	@$(STAGE) $(BUILD)/5_3_eco.odb \
	    "$(BUILD)/5_2_route.hash flow/load.tcl flow/tree.tcl flow/esm_sampler/clock_tree.tcl flow/esm_sampler/net_names.tcl flow/esm_sampler/eco_extract.tcl flow/esm_sampler/eco.tcl flow/esm_sampler/diodes.tcl flow/esm_sampler/eco.mk $(SDC_FILE) $(level_files) $(kit_files) $(macro_files) $(RCX_RULES)" \
	    "$(platform_settings) $(eco_settings) TOOL_VERSIONS" \
	    sh -c "$(OPENROAD) flow/esm_sampler/eco_extract.tcl && $(OPENROAD) flow/esm_sampler/eco.tcl"

# Repair on the ECO's own routed wires, in rounds that route only the nets
# that changed
include flow/esm_sampler/eco_route.mk

top-eco-route: top-eco
	@$(STAGE) $(BUILD)/5_4_eco_route.odb \
	    "$(BUILD)/5_3_eco.hash flow/load.tcl flow/tree.tcl flow/esm_sampler/net_names.tcl flow/esm_sampler/eco_common.tcl flow/esm_sampler/eco_route.tcl flow/esm_sampler/diodes.tcl flow/esm_sampler/extract.tcl flow/esm_sampler/eco_route.mk $(SDC_FILE) $(level_files) $(kit_files) $(macro_files) $(RCX_RULES)" \
	    "$(platform_settings) $(eco_route_settings) TOOL_VERSIONS" \
	    $(OPENROAD) flow/esm_sampler/eco_route.tcl

# Capacitance and setup by sizing on the kept round's routed wires, only
# the nets of resized cells routed again
export ECO_SIZING_MARGIN = 0.05
eco_electrical_settings = DESIGN SDC_FILE MACRO_LEFS MACRO_SLOW_LIBERTY MACRO_FAST_LIBERTY SIGNAL_LAYER_RANGE CLOCK_LAYER_RANGE \
    GLOBAL_ROUTE_ADJUSTMENTS CORNER_CAPACITANCE FREE_TEST_PORTS RCX_RULES ECO_PLACE_DISPLACEMENT ECO_SIZING_MARGIN ECO_SETUP_PASSES \
    ANTENNA_CELL FILL_CELLS DETAILED_ROUTE_ITERATIONS ANTENNA_ROUTE_ROUNDS

top-eco-electrical: top-eco-route
	@$(STAGE) $(BUILD)/5_5_eco_electrical.odb \
	    "$(BUILD)/5_4_eco_route.hash flow/load.tcl flow/tree.tcl flow/esm_sampler/eco_common.tcl flow/esm_sampler/eco_electrical.tcl flow/esm_sampler/extract.tcl $(SDC_FILE) $(level_files) $(kit_files) $(macro_files) $(RCX_RULES)" \
	    "$(platform_settings) $(eco_electrical_settings) TOOL_VERSIONS" \
	    $(OPENROAD) flow/esm_sampler/eco_electrical.tcl

# Diodes for the gates that the strict antenna check lists, only their nets
# routed again
export ANTENNA_ECO_CELLS = flow/esm_sampler/antenna_eco_cells.txt
eco_antenna_settings = DESIGN SDC_FILE MACRO_LEFS MACRO_SLOW_LIBERTY MACRO_FAST_LIBERTY SIGNAL_LAYER_RANGE CLOCK_LAYER_RANGE \
    GLOBAL_ROUTE_ADJUSTMENTS ANTENNA_CELL ANTENNA_ECO_CELLS FILL_CELLS DETAILED_ROUTE_ITERATIONS

top-eco-antenna: top-eco-electrical
	@$(STAGE) $(BUILD)/5_6_eco_antenna.odb \
	    "$(BUILD)/5_5_eco_electrical.hash flow/load.tcl flow/tree.tcl flow/esm_sampler/eco_common.tcl flow/esm_sampler/eco_antenna.tcl $(ANTENNA_ECO_CELLS) $(SDC_FILE) $(level_files) $(kit_files) $(macro_files)" \
	    "$(platform_settings) $(eco_antenna_settings) TOOL_VERSIONS" \
	    $(OPENROAD) flow/esm_sampler/eco_antenna.tcl

# The GDS is streamed from the final DEF with the SRAMs' and the tiles' GDS
# merged in, and the picture is drawn from the GDS
top-final: top-eco-antenna
	@$(STAGE) $(BUILD)/6_final.odb \
	    "$(BUILD)/5_6_eco_antenna.hash flow/load.tcl flow/tree.tcl flow/esm_sampler/clock_tree.tcl flow/esm_sampler/net_names.tcl flow/esm_sampler/final.tcl flow/esm_sampler/gds.py flow/gds_image.py $(SDC_FILE) $(level_files) $(kit_files) $(macro_files) $(RCX_RULES) $(LAYER_MAP) $(CELL_GDS) $(MACRO_GDS)" \
	    "$(platform_settings) $(final_settings) TOOL_VERSIONS" \
	    sh -c "$(OPENROAD) flow/esm_sampler/final.tcl && \
	        $(PYTHON_EXE) flow/esm_sampler/gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds $(DESIGN) $(LAYER_MAP) $(CELL_GDS) '$(MACRO_GDS)' $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) && \
	        QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/gds_image.py $(BUILD)/6_final.gds $(BUILD)/reports/final.png"

# Hand-off views of the top, one OpenROAD run for each corner
top_view_inputs = $(BUILD)/6_final.hash flow/tree.tcl flow/esm_sampler/top_views.tcl $(SDC_FILE) $(level_files) $(kit_files) $(TYPICAL_LIBERTY) $(macro_files) $(MACRO_TYPICAL_LIBERTY)
top_view_settings = DESIGN SDC_FILE MACRO_LEFS VIEW_CORNER TOOL_VERSIONS

top-views: top-final
	@VIEW_CORNER=slow VIEW_LIBERTY=$(SLOW_LIBERTY) VIEW_MACRO_LIBERTY="$(MACRO_SLOW_LIBERTY)" \
	    $(STAGE) $(BUILD)/views/$(DESIGN)_slow.lib "$(top_view_inputs)" "$(platform_settings) $(top_view_settings)" $(OPENROAD) flow/esm_sampler/top_views.tcl
	@VIEW_CORNER=typ VIEW_LIBERTY=$(TYPICAL_LIBERTY) VIEW_MACRO_LIBERTY="$(MACRO_TYPICAL_LIBERTY)" \
	    $(STAGE) $(BUILD)/views/$(DESIGN)_typ.lib "$(top_view_inputs)" "$(platform_settings) $(top_view_settings)" $(OPENROAD) flow/esm_sampler/top_views.tcl
	@VIEW_CORNER=fast VIEW_LIBERTY=$(FAST_LIBERTY) VIEW_MACRO_LIBERTY="$(MACRO_FAST_LIBERTY)" \
	    $(STAGE) $(BUILD)/views/$(DESIGN)_fast.lib "$(top_view_inputs)" "$(platform_settings) $(top_view_settings)" $(OPENROAD) flow/esm_sampler/top_views.tcl

# Scan shift constraints of the routed top, for hand-off
top-scan-sdc: top-final
	@$(STAGE) $(BUILD)/6_final_scan_shift.sdc \
	    "$(BUILD)/6_final.hash flow/load.tcl flow/scan_shift_sdc.tcl $(SCAN_SHIFT_SDC_FILE) $(level_files) $(kit_files) $(macro_files)" \
	    "$(platform_settings) DESIGN SCAN_SHIFT_SDC_FILE MACRO_LEFS MACRO_SLOW_LIBERTY MACRO_FAST_LIBERTY TOOL_VERSIONS" \
	    $(OPENROAD) flow/scan_shift_sdc.tcl

# Checks
top-check-floorplan: top-place
	$(OPENROAD) scripts/check_floorplan_top.tcl

top-signoff-early: top-place
	signoff run signoff/esm_sampler.toml --early $(BUILD)/3_place.odb --out $(BUILD)/signoff_early -j $(THREADS)

top-signoff-backend: top-final
	signoff run signoff/esm_sampler.toml --only timing,layout --out $(BUILD)/signoff_backend -j $(THREADS)

endif
