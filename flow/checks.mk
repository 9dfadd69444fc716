# The project's own checks, for the targets that sign-off does not measure

.PHONY: own-checks xcheck xcheck-final scan-sim flat-timing insertion-delay final-layout final-layout-top ir-drop ir-end-feed idle-power antenna-strict antenna-strict-selftest

CHECKS = build/checks
CHECK_THREADS = 4
STA = sta -threads $(CHECK_THREADS) -no_init -no_splash -exit

# Each level's sign-off output: final netlist, parasitics and report.json
TILE_SIGNOFF ?= build/signoff/esm_tile
TOP_SIGNOFF ?= build/signoff/esm_sampler
final_netlists = $(TOP_SIGNOFF)/layout/final.v $(TILE_SIGNOFF)/layout/final.v

# Kit models and views
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODEL_DIR = $(KIT_REF)/sg13g2_sram/verilog
SRAM_MODELS = $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
check_srams = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
check_liberty = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
    $(foreach sram,$(check_srams),$(KIT_REF)/sg13g2_sram/lib/$(sram)_$(2).lib)
SLOW_CHECK_LIBERTY = $(call check_liberty,slow_1p08V_125C,slow_1p08V_125C)
FAST_CHECK_LIBERTY = $(call check_liberty,fast_1p32V_m40C,fast_1p32V_m55C)
TYPICAL_CHECK_LIBERTY = $(call check_liberty,typ_1p20V_25C,typ_1p20V_25C)

# Everything below, in one go
own_checks = xcheck xcheck-final scan-sim flat-timing insertion-delay final-layout ir-drop idle-power antenna-strict

own-checks:
	@status=0; \
	for check in $(own_checks); do \
	    $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Four-state run
# The RTL by default; XCHECK_NETLIST names netlists to run instead, and
# xcheck-final runs the final netlists of both levels.
XCHECK_NETLIST ?=
xcheck_sources = $(if $(strip $(XCHECK_NETLIST)),$(XCHECK_NETLIST),$(sort $(wildcard rtl/*.v)))
xcheck_name = $(if $(strip $(XCHECK_NETLIST)),netlist,rtl)

xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@for file in $(xcheck_sources); do \
	    [ -f $$file ] || { echo "FAIL xcheck: $$file does not exist"; exit 1; }; \
	done
	@iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $(CHECKS)/xcheck/$(xcheck_name).vvp \
	    $(CELL_MODELS) $(SRAM_MODELS) $(xcheck_sources) tests/xcheck/xcheck_tb.sv \
	    2> $(CHECKS)/xcheck/$(xcheck_name)_compile.log || { tail -20 $(CHECKS)/xcheck/$(xcheck_name)_compile.log; echo "FAIL xcheck: compile"; exit 1; }
	@vvp -n $(CHECKS)/xcheck/$(xcheck_name).vvp > $(CHECKS)/xcheck/$(xcheck_name).log 2>&1; \
	grep "^FIGURE\|^XCHECK" $(CHECKS)/xcheck/$(xcheck_name).log; \
	grep -q "^XCHECK PASS" $(CHECKS)/xcheck/$(xcheck_name).log

xcheck-final:
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST="$(final_netlists)"

# Scan shift through every chain of both levels' final netlists
# Lengths come from the flow's chain reports, one plusarg a chain. The top's
# chains run through the tile chains, so the top's netlist runs with the
# tile's final netlist, and the top's report counts the tile chains in each
# length. SCAN_TOP_NETLIST can name another top netlist, such as a placed one.
SCAN_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
SCAN_TILE_NETLIST ?= build/esm_tile/6_final.v

# The kit's cell models, less the scan flip-flops that scripts/scan_flop_models.v
# gives a delay to Q
scan_cells = $(CHECKS)/scan/cells.v
scan_flops = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

scan-sim:
	@mkdir -p $(CHECKS)/scan
	@awk -v flops=" $(scan_flops) " '/^module / { name = $$2; sub(/\(.*/, "", name); skip = index(flops, " " name " ") > 0 } \
	    !skip { print } /^endmodule/ { skip = 0 }' $(word 2,$(CELL_MODELS)) > $(scan_cells)
	@for flop in $(scan_flops); do \
	    ! grep -q "^module $$flop " $(scan_cells) || { echo "FAIL scan: $$flop still in $(scan_cells)"; exit 1; }; \
	done
	@status=0; \
	for level in esm_tile esm_sampler; do \
	    if [ $$level = esm_tile ]; then netlists="$(TILE_SIGNOFF)/layout/final.v"; define=; \
	    else netlists="$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)"; define=-DTOP_LEVEL; fi; \
	    for file in $$netlists build/$$level/reports/scan_chains.txt; do \
	        [ -f $$file ] || { echo "FAIL scan $$level: $$file does not exist"; status=1; continue 2; }; \
	    done; \
	    lengths=$$(awk '/^chain/ {printf "+length%s=%s ", $$2, $$3}' build/$$level/reports/scan_chains.txt); \
	    iverilog -g2012 -DFUNCTIONAL $$define -s scan_shift_tb -o $(CHECKS)/scan/$$level.vvp $(word 1,$(CELL_MODELS)) $(scan_cells) scripts/scan_flop_models.v \
	        $(SRAM_MODELS) $$netlists scripts/scan_shift_tb.sv \
	        2> $(CHECKS)/scan/$${level}_compile.log || { echo "FAIL scan $$level: compile"; status=1; continue; }; \
	    vvp -n $(CHECKS)/scan/$$level.vvp $$lengths > $(CHECKS)/scan/$$level.log 2>&1; \
	    echo "$$level: $$(grep '^SCAN' $(CHECKS)/scan/$$level.log | tail -1)"; \
	    grep -q "^SCAN PASS" $(CHECKS)/scan/$$level.log || status=1; \
	done; \
	exit $$status

# Flat timing and clock skew, one sta run for each corner and mode
# Each run also writes a short report of its worst paths, one line for each
# tile boundary and direction, next to its log.
flat_run = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBERTY="$(3)" FLAT_SDC=$(4) FLAT_REPORT=$(CHECKS)/flat/$(1)_$(2).rpt \
    TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) \
    $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat/$(1)_$(2).log 2>&1 || status=1; \
    grep -H "^PASS\|^FAIL" $(CHECKS)/flat/$(1)_$(2).log | sed 's|^$(CHECKS)/flat/||';

flat-timing:
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	$(call flat_run,slow_1p08V_125C,func,$(SLOW_CHECK_LIBERTY),constraints/esm_sampler.sdc) \
	$(call flat_run,slow_1p08V_125C,scan_shift,$(SLOW_CHECK_LIBERTY),constraints/esm_sampler_scan_shift.sdc) \
	$(call flat_run,fast_1p32V_m40C,func,$(FAST_CHECK_LIBERTY),constraints/esm_sampler.sdc) \
	$(call flat_run,fast_1p32V_m40C,scan_shift,$(FAST_CHECK_LIBERTY),constraints/esm_sampler_scan_shift.sdc) \
	exit $$status

# Insertion delay of clk at the top's registers, the tile registers and the
# SRAM clock pins, one sta run for each corner. The limit is judged at the
# slow corner, and the fast corner is reported.
insertion_run = INSERTION_CORNER=$(1) INSERTION_LIBERTY="$(2)" INSERTION_SDC=constraints/esm_sampler.sdc \
    TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) \
    $(STA) scripts/insertion_delay.tcl > $(CHECKS)/insertion/$(1).log 2>&1 || status=1; \
    grep -q "^insertion_delay: passed" $(CHECKS)/insertion/$(1).log || status=1; \
    grep " pins  min \|^PASS\|^FAIL\|^insertion delay:" $(CHECKS)/insertion/$(1).log | sed 's|^|$(1): |';

insertion-delay:
	@mkdir -p $(CHECKS)/insertion
	@status=0; \
	$(call insertion_run,slow_1p08V_125C,$(SLOW_CHECK_LIBERTY)) \
	$(call insertion_run,fast_1p32V_m40C,$(FAST_CHECK_LIBERTY)) \
	exit $$status

# Tile pin alignment, channels, TopMetal2 spacing and scan chains on the
# top's final layout, by the top's floorplan checks run on its final database.
# Only the checks named here are judged. The rest belong to the top's
# floorplan check, judged in CI on the placed top. The tile's routing layers
# are judged by sign-off's routing check.
FINAL_DATABASE ?= build/esm_sampler/6_final.odb
final_layout_checks = tile_row tile_pins topmetal2_straps scan_chains

final-layout:
	@$(MAKE) --no-print-directory DESIGN=esm_sampler final-layout-top

final-layout-top:
	@mkdir -p $(CHECKS)/final_layout
	@log=$(CHECKS)/final_layout/esm_sampler.log; \
	CHECK_DATABASE=$(FINAL_DATABASE) $(OPENROAD) scripts/check_floorplan_top.tcl > $$log 2>&1; \
	status=0; \
	if grep "^FAIL load" $$log; then exit 1; fi; \
	for check in $(final_layout_checks); do \
	    line=$$(grep "^\(PASS\|FAIL\) $$check:" $$log); \
	    if [ -z "$$line" ]; then line="FAIL $$check: not reported in $$log"; fi; \
	    echo "$$line"; \
	    case "$$line" in FAIL*) status=1;; esac; \
	done; \
	exit $$status

# The top's static IR drop fed at the strap ends only
# A probe for the integration notes, with no limit, so it is not among the
# own checks. Power comes from both levels' sign-off runs, which must be the
# runs of the final layout in the build folder.
IR_OUTPUT = $(CHECKS)/ir_end_feed
sign_off_power = $$($(PYTHON_EXE) -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'] / 1000)" $(1))

ir-end-feed:
	@mkdir -p $(IR_OUTPUT)
	@log=$(IR_OUTPUT)/esm_sampler.log; \
	top_power=$(call sign_off_power,$(TOP_SIGNOFF)/report.json) && \
	tile_power=$(call sign_off_power,$(TILE_SIGNOFF)/report.json) || { echo "FAIL ir-end-feed: no power figure in the sign-off reports"; exit 1; }; \
	IR_DATABASE=$(FINAL_DATABASE) IR_SDC=build/esm_sampler/6_final.sdc IR_SPEF=build/esm_sampler/6_final_typ.spef \
	IR_LIBERTY="$(TYPICAL_CHECK_LIBERTY) build/esm_tile/views/esm_tile_typ.lib" IR_OUTPUT=$(IR_OUTPUT) \
	IR_TOP_POWER_W=$$top_power IR_TILE_POWER_W=$$tile_power \
	$(OPENROAD) scripts/ir_end_feed.tcl > $$log 2>&1; \
	grep "^FAIL\|^IR POWER" $$log; \
	grep -q "^IR END FEED DONE" $$log || { echo "FAIL ir-end-feed: the probe did not finish, see $$log"; exit 1; }; \
	awk '/^IR RUN/ { run = $$3 " " $$4; drop = ""; connected = 0 } /^\[INFO PSM-0040\] All shapes on net/ { connected = 1 } \
	    /^Worstcase IR drop/ { drop = $$4 } \
	    /^Percentage drop/ { if (run == "" || drop == "" || !connected) exit 1; \
	        printf "%s: worst drop %.1f mV, %s%%\n", run, drop * 1000, $$4; count++; run = "" } \
	    END { exit count != 4 }' $$log || { echo "FAIL ir-end-feed: four whole drop reports not found in $$log"; exit 1; }

# Static IR drop of both levels added
ir-drop:
	@tclsh scripts/ir_drop.tcl $(TILE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# Idle power against the workload
# The bench runs on the flat final netlists in Verilator, with cell models
# that Yosys writes from the kit's Liberty and the kit's SRAM models. Each
# run goes twice: once for the bench's figures of its window, once tracing
# that window into SAIF.
power_dir = $(CHECKS)/power
power_cells = $(power_dir)/cells.v

$(power_dir)/power_sim: $(final_netlists) scripts/power_activity.sv scripts/clock_gate_model.v tb/esm_tb.sv model/esm_model_pkg.sv
	@mkdir -p $(power_dir)
	yosys -q -p "read_liberty -ignore_miss_func $(word 1,$(TYPICAL_CHECK_LIBERTY)); write_verilog -noattr $(power_cells)"
	verilator --binary --timing --trace-saif --trace-underscore -DFUNCTIONAL \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --threads 1 -j $(CHECK_THREADS) \
	    --top-module power_activity -Mdir $(power_dir)/obj -o ../power_sim \
	    $(power_cells) scripts/clock_gate_model.v $(SRAM_MODELS) $(TILE_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v \
	    model/esm_model_pkg.sv tb/esm_tb.sv scripts/power_activity.sv > $(power_dir)/build.log 2>&1 \
	    || { tail -20 $(power_dir)/build.log; exit 1; }

# Power at the typical corner and at the slow corner, where the
# specification states its targets, each from the same two activities
power_run = POWER_CORNER=$(1) POWER_LIBERTY="$(2)" POWER_SDC=constraints/esm_sampler.sdc \
    TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) ACTIVITY_SCOPE=power_activity/bench/dut \
    IDLE_SAIF=$(power_dir)/idle.saif IDLE_WINDOW_NS="$$(cat $(power_dir)/idle.window)" \
    WORKLOAD_SAIF=$(power_dir)/workload.saif WORKLOAD_WINDOW_NS="$$(cat $(power_dir)/workload.window)" \
    $(STA) scripts/idle_power.tcl > $(power_dir)/power_$(1).log 2>&1 || status=1; \
    grep -q "^idle_power: all checks passed" $(power_dir)/power_$(1).log || status=1; \
    grep "^PASS\|^FAIL\|power:\|activity:" $(power_dir)/power_$(1).log | sed 's|^|$(1): |';

idle-power:
	@for file in $(final_netlists); do \
	    [ -f $$file ] || { echo "FAIL idle power: $$file does not exist"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory $(power_dir)/power_sim
	@for run in idle workload; do \
	    $(power_dir)/power_sim +test=$$run > $(power_dir)/$${run}_figures.log 2>&1; \
	    start=$$(awk "/^FIGURE $${run}_start_ns/ {print \$$3}" $(power_dir)/$${run}_figures.log); \
	    end=$$(awk "/^FIGURE $${run}_end_ns/ {print \$$3}" $(power_dir)/$${run}_figures.log); \
	    if [ -z "$$start" ] || [ -z "$$end" ] || ! grep -q "^BENCH PASS" $(power_dir)/$${run}_figures.log; then \
	        echo "FAIL $$run activity: the bench gave no window or failed on the netlist, see $(power_dir)/$${run}_figures.log"; exit 1; \
	    fi; \
	    rm -f $(power_dir)/$$run.saif; \
	    $(power_dir)/power_sim +test=$$run +activity_start_ns=$$start +activity_end_ns=$$end \
	        +activity_file=$(power_dir)/$$run.saif > $(power_dir)/$$run.log 2>&1; \
	    echo "$$start $$end" > $(power_dir)/$$run.window; \
	done
	@status=0; \
	$(call power_run,typ_1p20V_25C,$(TYPICAL_CHECK_LIBERTY)) \
	$(call power_run,slow_1p08V_125C,$(SLOW_CHECK_LIBERTY)) \
	exit $$status

# Strict antenna check of a final GDS
# The kit's antenna deck counts a driver or diode that only a higher metal
# joins, so it passes most faults at macro pins. The script copies the deck
# under ANTENNA_OUT with the change that counts a driver or diode only from
# the layer that joins it, and fails on any item. On the top this takes over
# half an hour.
ANTENNA_GDS ?= build/esm_sampler/6_final.gds
ANTENNA_TOP ?= esm_sampler
ANTENNA_OUT ?= $(CHECKS)/antenna_strict
ANTENNA_TIMEOUT ?= 10800

antenna-strict:
	@$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_GDS) $(ANTENNA_TOP) $(ANTENNA_OUT) $(CHECK_THREADS) $(ANTENNA_TIMEOUT)

# The strict check on three small layouts: a gate under large Metal1 and
# Metal2 plates must fail on its antenna ratio, the same gate with a diode
# on Metal1 must pass, and with the diode joined only on Metal2 it must fail
# on Metal1. A missing GDS, an unknown top cell and a run
# over its time-out must fail as errors, not as violations.
ANTENNA_SELFTEST = $(CHECKS)/antenna_strict_selftest
antenna_selftest_run = $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_SELFTEST)/$(1).gds \
    ANTENNA_TOP=$(2) ANTENNA_OUT=$(ANTENNA_SELFTEST)/$(3) > $(ANTENNA_SELFTEST)/$(3).log 2>&1

antenna-strict-selftest:
	@mkdir -p $(ANTENNA_SELFTEST)
	@start=$$(date +%s); \
	for variant in bad good late; do \
	    $(PYTHON_EXE) tests/cases/antenna_layout.py $$variant $(ANTENNA_SELFTEST)/$$variant.gds antenna_$$variant \
	        || { echo "FAIL antenna-strict-selftest: no $$variant layout"; exit 1; }; \
	done; \
	status=0; \
	if $(call antenna_selftest_run,bad,antenna_bad,bad); then \
	    echo "FAIL antenna-strict-selftest: the bad layout passed"; status=1; \
	elif ! tail -1 $(ANTENNA_SELFTEST)/bad/report.txt | grep -q "^FAIL antenna-strict: [1-9][0-9]* violations$$" \
	    || ! grep -q "^Ant.b_Metal1 ratio " $(ANTENNA_SELFTEST)/bad/report.txt; then \
	    echo "FAIL antenna-strict-selftest: the bad layout failed without an Ant.b_Metal1 violation"; status=1; \
	fi; \
	grep -h "^Ant\\|^FAIL\\|^PASS" $(ANTENNA_SELFTEST)/bad/report.txt | sed 's/^/bad: /'; \
	if $(call antenna_selftest_run,late,antenna_late,late) \
	    || ! grep -q "^Ant.b_Metal1 ratio " $(ANTENNA_SELFTEST)/late/report.txt; then \
	    echo "FAIL antenna-strict-selftest: the layout with a diode joined only on Metal2 passed Metal1"; status=1; \
	fi; \
	grep -h "^Ant.b_Metal1\\|^FAIL\\|^PASS" $(ANTENNA_SELFTEST)/late/report.txt | sed 's/^/late: /'; \
	if ! $(call antenna_selftest_run,good,antenna_good,good) \
	    || [ "$$(tail -1 $(ANTENNA_SELFTEST)/good/report.txt)" != "PASS antenna-strict" ]; then \
	    echo "FAIL antenna-strict-selftest: the good layout did not pass"; status=1; \
	fi; \
	sed 's/^/good: /' $(ANTENNA_SELFTEST)/good/report.txt; \
	for case in "missing nothing.gds" "unknown_top bad.gds"; do \
	    set -- $$case; \
	    if $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_SELFTEST)/$$2 ANTENNA_TOP=no_such_cell \
	        ANTENNA_OUT=$(ANTENNA_SELFTEST)/$$1 > $(ANTENNA_SELFTEST)/$$1.log 2>&1 \
	        || tail -1 $(ANTENNA_SELFTEST)/$$1/report.txt | grep -q "violations$$\\|^PASS"; then \
	        echo "FAIL antenna-strict-selftest: the $$1 case did not fail as an error"; status=1; \
	    fi; \
	    echo "$$1: $$(tail -1 $(ANTENNA_SELFTEST)/$$1/report.txt)"; \
	done; \
	if $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_SELFTEST)/bad.gds ANTENNA_TOP=antenna_bad \
	    ANTENNA_OUT=$(ANTENNA_SELFTEST)/timeout ANTENNA_TIMEOUT=0.1 > $(ANTENNA_SELFTEST)/timeout.log 2>&1 \
	    || ! tail -1 $(ANTENNA_SELFTEST)/timeout/report.txt | grep -q "did not finish"; then \
	    echo "FAIL antenna-strict-selftest: the timeout case did not fail as an error"; status=1; \
	fi; \
	echo "timeout: $$(tail -1 $(ANTENNA_SELFTEST)/timeout/report.txt)"; \
	echo "antenna-strict-selftest: $$(( $$(date +%s) - start )) s"; \
	if [ $$status = 0 ]; then echo "PASS antenna-strict-selftest"; fi; \
	exit $$status
