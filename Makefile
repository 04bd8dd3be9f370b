# THREADS sets the jobs of the sign-off command, the simulations and the
# kit's decks, whose results do not follow it. The flow's OpenROAD stages
# run at FLOW_THREADS, pinned at the count that builds release 1.2's layout,
# since placement and routing may follow the thread count: a build at
# another count could differ from the layout that was signed off. The pin
# enters the floorplan stamp, so a changed pin rebuilds the layout.
THREADS ?= 4
override FLOW_THREADS := 14
BUILD := build/ra_chip
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
SETUP := flow/ra_chip/setup.tcl
# The clock and routing procedures serve only their stages and later ones.
CLOCK_LIB := flow/lib/clocks.tcl
ROUTE_LIB := flow/lib/routing.tcl
FLOW_LIB := $(filter-out $(CLOCK_LIB) $(ROUTE_LIB),$(sort $(wildcard flow/lib/*.tcl)))
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Synthesis stamps the listed files in their order, not design.json, whose
# bench part changes with the tests.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
SDC_FUNC ?= constraints/ra_chip_func.sdc
SDC_FILES = $(wildcard $(dir $(SDC_FUNC))*.sdc)

export BUILD_DIR := $(abspath $(BUILD))
export SDC_FUNC
export THREADS
export FLOW_THREADS
OPENROAD := openroad -threads $(FLOW_THREADS) -no_init -exit

.PHONY: all synth floorplan gpl place cts grt route repair final eco hold check-floorplan check-floorplan-bad clean FORCE \
	cases cases-check model-test unit-tests lanes starts function early ci reset-x scan-shift \
	clock-report clock-report-bad scan-shift-bad signoff drop-maps drop-map-bad \
	power-window-check power-window-bad pin-table cell-split handoff-figures-bad ir-eco ir-drop-bad \
	signoff-frozen signoff-ir
all: place

# STAMPS
# A stage reruns when the content of its inputs changes. Each stamp holds a
# hash of its files, of the setup sections that the stage reads and of the
# stamp before it, and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D) $(BUILD)/logs
	@{ sha256sum $(filter-out FORCE,$^); \
	   for section in PATHS VIEWS $(SECTIONS); do \
	       awk -v head="# $$section" '$$0 == head {keep = 1; next} /^# [A-Z]+$$/ {keep = 0} keep' $(SETUP); \
	   done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(STAMPS)/synth.sha: SECTIONS :=
$(STAMPS)/synth.sha: flow/synth.tcl $(RTL_FILES) FORCE
	$(stamp)

$(STAMPS)/threads.txt: FORCE
	@mkdir -p $(@D)
	@echo "FLOW_THREADS $(FLOW_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi

$(STAMPS)/floorplan.sha: SECTIONS := FLOORPLAN PADS SCAN PLACEMENT
$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha $(STAMPS)/threads.txt flow/ra_chip/floorplan.tcl flow/ra_chip/pad.tcl \
	$(FLOW_LIB) $(SDC_FILES) FORCE
	$(stamp)

$(STAMPS)/macro.sha: SECTIONS := FLOORPLAN MACROS
$(STAMPS)/macro.sha: $(STAMPS)/floorplan.sha flow/ra_chip/macro.tcl FORCE
	$(stamp)

$(STAMPS)/scan.sha: SECTIONS := SCAN
$(STAMPS)/scan.sha: $(STAMPS)/macro.sha flow/ra_chip/scan.tcl FORCE
	$(stamp)

$(STAMPS)/pdn.sha: SECTIONS := GRID
$(STAMPS)/pdn.sha: $(STAMPS)/scan.sha flow/ra_chip/pdn.tcl FORCE
	$(stamp)

$(STAMPS)/gpl.sha: SECTIONS := SCAN PLACEMENT ROUTING
$(STAMPS)/gpl.sha: $(STAMPS)/pdn.sha flow/ra_chip/place.tcl FORCE
	$(stamp)

$(STAMPS)/resize.sha: SECTIONS := PLACEMENT ROUTING
$(STAMPS)/resize.sha: $(STAMPS)/gpl.sha flow/ra_chip/place.tcl FORCE
	$(stamp)

$(STAMPS)/detail.sha: SECTIONS := PLACEMENT ROUTING MACROS
$(STAMPS)/detail.sha: $(STAMPS)/resize.sha flow/ra_chip/place.tcl FORCE
	$(stamp)

$(STAMPS)/tree.sha: SECTIONS := PLACEMENT CLOCK ROUTING
$(STAMPS)/tree.sha: $(STAMPS)/detail.sha flow/ra_chip/clock.tcl $(CLOCK_LIB) FORCE
	$(stamp)

$(STAMPS)/cts.sha: SECTIONS := PLACEMENT CLOCK ROUTING REPAIR
$(STAMPS)/cts.sha: $(STAMPS)/tree.sha flow/ra_chip/clock_repair.tcl FORCE
	$(stamp)

$(STAMPS)/grt.sha: SECTIONS := CLOCK ROUTING CONGESTION REPAIR
$(STAMPS)/grt.sha: $(STAMPS)/cts.sha flow/ra_chip/global_route.tcl $(ROUTE_LIB) FORCE
	$(stamp)

$(STAMPS)/route.sha: SECTIONS := ROUTING CONGESTION FINISH
$(STAMPS)/route.sha: $(STAMPS)/grt.sha flow/ra_chip/route.tcl $(ROUTE_LIB) FORCE
	$(stamp)

$(STAMPS)/repair.sha: SECTIONS := ROUTING CONGESTION FINISH ECO
$(STAMPS)/repair.sha: $(STAMPS)/route.sha flow/ra_chip/route.tcl $(ROUTE_LIB) FORCE
	$(stamp)

$(STAMPS)/final.sha: SECTIONS := FINISH
$(STAMPS)/final.sha: $(STAMPS)/repair.sha flow/ra_chip/route.tcl FORCE
	$(stamp)

$(STAMPS)/eco.sha: SECTIONS := MACROS CLOCK ROUTING CONGESTION FINISH ECO CLOSURE
$(STAMPS)/eco.sha: $(STAMPS)/final.sha flow/ra_chip/eco.tcl $(ROUTE_LIB) $(CLOCK_LIB) FORCE
	$(stamp)

$(STAMPS)/hold.sha: SECTIONS := CLOCK ROUTING CONGESTION FINISH ECO CLOSURE ROUNDS
$(STAMPS)/hold.sha: $(STAMPS)/eco.sha flow/ra_chip/eco_corner.tcl flow/ra_chip/eco.tcl $(ROUTE_LIB) $(CLOCK_LIB) FORCE
	$(stamp)

# The IR ECO also stamps the power file, the pad points and the macro
# addition that set its map, and the drop goal that places its straps, as
# read from the sign-off configurations (so that a comment there does not
# redo the stage). IR_POWER is the per-instance power of the frozen
# design's sign-off run on 8_hold.
IR_POWER ?= build/signoff/full/power/instances.tsv
IR_CONFIG := signoff/ra_chip_1v2_ir.toml
IR_GOAL_MV = $(shell python3 -c 'import tomllib; print(*[g["max"] for g in tomllib.load(open("$(IR_CONFIG)", "rb")).get("goal", []) if g["figure"] == "ir_drop_mv"])')
$(STAMPS)/ir_power.txt: scripts/power_sources.py FORCE
	@mkdir -p $(@D)
	@set -e; { printf 'IR_SOURCES '; python3 scripts/power_sources.py signoff/ra_chip.common.toml; \
	    printf 'IR_MACRO_MW '; python3 scripts/power_sources.py --macro-mw signoff/ra_chip_1v2.toml; \
	    echo 'IR_GOAL_MV $(IR_GOAL_MV)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi

$(STAMPS)/ir_eco.sha: SECTIONS := GRID ROUTING CONGESTION FINISH ECO
$(STAMPS)/ir_eco.sha: $(STAMPS)/hold.sha $(BUILD)/8_hold.odb flow/ra_chip/ir_eco.tcl flow/ra_chip/ir_drop.tcl \
	flow/ra_chip/eco.tcl $(ROUTE_LIB) $(IR_POWER) $(STAMPS)/ir_power.txt FORCE
	$(stamp)

# SYNTHESIS
synth: $(BUILD)/1_synth.v

SYNTH_VIEWS = SYNTH_LIB=$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	PAD_LIB=$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	MACRO_LIBS="$(foreach size,512x64 512x16 64x64 256x32,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)" \
	RTL_FILES="$(RTL_FILES)" CLOCK_PERIOD_PS=8333

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/logs
	NETLIST=$(abspath $@).tmp REPORTS=$(abspath $(REPORTS)) $(SYNTH_VIEWS) \
	yosys -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@
	@cat $(REPORTS)/synth_cells.txt

# FLOORPLAN, MACROS, SCAN SWAP AND GRID
floorplan: $(BUILD)/2_4_pdn.odb

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha $(BUILD)/1_synth.v
	NETLIST=$(abspath $(BUILD)/1_synth.v) $(OPENROAD) flow/ra_chip/floorplan.tcl > $(BUILD)/logs/2_1_floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/2_1_floorplan.log; exit 1; }

$(BUILD)/2_2_macro.odb: $(STAMPS)/macro.sha $(BUILD)/2_1_floorplan.odb
	$(OPENROAD) flow/ra_chip/macro.tcl > $(BUILD)/logs/2_2_macro.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/2_2_macro.log; exit 1; }

$(BUILD)/2_3_scan.odb: $(STAMPS)/scan.sha $(BUILD)/2_2_macro.odb
	$(OPENROAD) flow/ra_chip/scan.tcl > $(BUILD)/logs/2_3_scan.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/2_3_scan.log; exit 1; }

$(BUILD)/2_4_pdn.odb: $(STAMPS)/pdn.sha $(BUILD)/2_3_scan.odb
	$(OPENROAD) flow/ra_chip/pdn.tcl > $(BUILD)/logs/2_4_pdn.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/2_4_pdn.log; exit 1; }

# PLACEMENT
gpl: $(BUILD)/3_1_gpl.odb
place: $(BUILD)/3_3_place.odb

$(BUILD)/3_1_gpl.odb: $(STAMPS)/gpl.sha $(BUILD)/2_4_pdn.odb
	STAGE=global $(OPENROAD) flow/ra_chip/place.tcl > $(BUILD)/logs/3_1_gpl.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/3_1_gpl.log; exit 1; }
	@cat $(REPORTS)/3_1_gpl_timing.txt $(REPORTS)/3_1_gpl_utilization.txt

$(BUILD)/3_2_resized.odb: $(STAMPS)/resize.sha $(BUILD)/3_1_gpl.odb
	STAGE=resize $(OPENROAD) flow/ra_chip/place.tcl > $(BUILD)/logs/3_2_resized.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/3_2_resized.log; exit 1; }

$(BUILD)/3_3_place.odb: $(STAMPS)/detail.sha $(BUILD)/3_2_resized.odb
	STAGE=detail $(OPENROAD) flow/ra_chip/place.tcl > $(BUILD)/logs/3_3_place.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/3_3_place.log; exit 1; }
	@cat $(REPORTS)/3_3_place_timing.txt $(REPORTS)/3_3_place_utilization.txt

# CLOCK TREE
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_1_tree.odb: $(STAMPS)/tree.sha $(BUILD)/3_3_place.odb
	$(OPENROAD) flow/ra_chip/clock.tcl > $(BUILD)/logs/4_1_tree.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/4_1_tree.log; exit 1; }

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha $(BUILD)/4_1_tree.odb
	STAGE=repair $(OPENROAD) flow/ra_chip/clock_repair.tcl > $(BUILD)/logs/4_2_repair.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/4_2_repair.log; exit 1; }
	STAGE=result_hold $(OPENROAD) flow/ra_chip/clock_repair.tcl > $(BUILD)/logs/4_3_result_hold.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/4_3_result_hold.log; exit 1; }
	STAGE=shift_hold $(OPENROAD) flow/ra_chip/clock_repair.tcl > $(BUILD)/logs/4_4_shift_hold.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/4_4_shift_hold.log; exit 1; }
	STAGE=report $(OPENROAD) flow/ra_chip/clock_repair.tcl > $(BUILD)/logs/4_cts.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/4_cts.log; exit 1; }
	@cat $(REPORTS)/4_cts_timing.txt $(REPORTS)/4_cts_result_hold.txt

# ROUTING
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha $(BUILD)/4_cts.odb
	$(OPENROAD) flow/ra_chip/global_route.tcl > $(BUILD)/logs/5_1_grt.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/5_1_grt.log; exit 1; }
	@cat $(REPORTS)/5_1_grt_timing.txt $(REPORTS)/5_1_grt_utilization.txt

$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha $(BUILD)/5_1_grt.odb
	STAGE=detail $(OPENROAD) flow/ra_chip/route.tcl > $(BUILD)/logs/5_2_route.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/5_2_route.log; exit 1; }

repair: $(BUILD)/5_3_repair.odb

$(BUILD)/5_3_repair.odb: $(STAMPS)/repair.sha $(BUILD)/5_2_route.odb
	STAGE=repair $(OPENROAD) flow/ra_chip/route.tcl > $(BUILD)/logs/5_3_repair.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/5_3_repair.log; exit 1; }
	@cat $(REPORTS)/5_3_before_timing.txt

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(STAMPS)/final.sha $(BUILD)/5_3_repair.odb
	STAGE=final $(OPENROAD) flow/ra_chip/route.tcl > $(BUILD)/logs/6_final.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/6_final.log; exit 1; }
	@cat $(REPORTS)/6_final_timing.txt $(REPORTS)/6_final_utilization.txt

# ECO
# The last setup and electrical misses, repaired on the finished database in
# three rounds. Each round extracts in one session and repairs and routes in
# the next. The first also sets the clock taps' delay cells on the extracted
# wires.
eco: $(BUILD)/7_eco.odb

define eco_round
	ECO_IN=$(1) STAGE=extract $(OPENROAD) flow/ra_chip/eco.tcl > $(BUILD)/logs/$(2)_extract.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(2)_extract.log; exit 1; }
	ECO_IN=$(1) ECO_OUT=$(2) ECO_CLOCK=$(3) STAGE=repair $(OPENROAD) flow/ra_chip/eco.tcl > $(BUILD)/logs/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
	rm -f $(BUILD)/$(1)_slow.spef $(BUILD)/$(1)_typ.spef $(BUILD)/$(1)_fast.spef
	@cat $(REPORTS)/$(2)_before_timing.txt; head -1 $(REPORTS)/$(2)_before_electrical.txt
	@cat $(REPORTS)/$(2)_timing.txt; head -1 $(REPORTS)/$(2)_electrical.txt
endef

$(BUILD)/7_eco.odb $(BUILD)/7_eco.def $(BUILD)/7_eco.v &: $(STAMPS)/eco.sha $(BUILD)/6_final.odb
	$(call eco_round,6_final,7_1_eco,1)
	$(call eco_round,7_1_eco,7_2_eco,0)
	$(call eco_round,7_2_eco,7_eco,0)
	@cat $(REPORTS)/7_eco_utilization.txt

# HOLD AT THE FAST CORNER, SETUP AT THE SLOW CORNER
# Last rounds after the ECO: hold at the fast corner alone, the result pads
# included, since the three-corner sessions of the rounds above read some
# hold misses as met; two rounds of gate sizing for setup at the slow corner
# alone; and the tester inputs' hold in shift mode. 8_hold is the frozen
# design, and its IR ECO 9_ir_eco (make ir-eco) is the hand-off.
hold: $(BUILD)/8_hold.odb

$(BUILD)/8_1_hold.odb $(BUILD)/8_1_hold.def $(BUILD)/8_1_hold.v &: $(STAMPS)/hold.sha $(BUILD)/7_eco.odb
	ECO_IN=7_eco STAGE=extract $(OPENROAD) flow/ra_chip/eco.tcl > $(BUILD)/logs/8_1_hold_extract.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/8_1_hold_extract.log; exit 1; }
	ECO_IN=7_eco ECO_OUT=8_1_hold STAGE=hold $(OPENROAD) flow/ra_chip/eco_corner.tcl > $(BUILD)/logs/8_1_hold.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/8_1_hold.log; exit 1; }
	rm -f $(BUILD)/7_eco_slow.spef $(BUILD)/7_eco_typ.spef $(BUILD)/7_eco_fast.spef
	@cat $(REPORTS)/8_1_hold_before_timing.txt $(REPORTS)/8_1_hold_timing.txt

# The sizing round reads its input's slow parasitics: the hold round's own,
# then a fresh extraction, since each sizing round gains less on the routed
# wires than the resizer's estimate of the changed nets (+0.024 ns for a
# predicted +0.165 ns in route-10).
$(BUILD)/8_2_setup.odb $(BUILD)/8_2_setup.def $(BUILD)/8_2_setup.v &: $(STAMPS)/hold.sha $(BUILD)/8_1_hold.odb
	ECO_IN=8_1_hold ECO_OUT=8_2_setup STAGE=setup $(OPENROAD) flow/ra_chip/eco_corner.tcl > $(BUILD)/logs/8_2_setup.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/8_2_setup.log; exit 1; }
	rm -f $(BUILD)/8_1_hold_slow.spef $(BUILD)/8_1_hold_fast.spef
	@cat $(REPORTS)/8_2_setup_before_timing.txt $(REPORTS)/8_2_setup_timing.txt

$(BUILD)/8_3_setup.odb $(BUILD)/8_3_setup.def $(BUILD)/8_3_setup.v &: $(STAMPS)/hold.sha $(BUILD)/8_2_setup.odb
	ECO_IN=8_2_setup STAGE=extract $(OPENROAD) flow/ra_chip/eco.tcl > $(BUILD)/logs/8_3_setup_extract.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/8_3_setup_extract.log; exit 1; }
	ECO_IN=8_2_setup ECO_OUT=8_3_setup STAGE=setup $(OPENROAD) flow/ra_chip/eco_corner.tcl > $(BUILD)/logs/8_3_setup.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/8_3_setup.log; exit 1; }
	rm -f $(BUILD)/8_2_setup_slow.spef $(BUILD)/8_2_setup_typ.spef $(BUILD)/8_2_setup_fast.spef
	@cat $(REPORTS)/8_3_setup_before_timing.txt $(REPORTS)/8_3_setup_timing.txt

# The shift SDC times each tester input against core_clk at its pad, so the
# delay cells that the clock stage put after the input pads can fall short
# once the tree and the wires are final (route-10: spi_cs_n by 0.145 ns).
$(BUILD)/8_hold.odb $(BUILD)/8_hold.def $(BUILD)/8_hold.v &: $(STAMPS)/hold.sha $(BUILD)/8_3_setup.odb
	ECO_IN=8_3_setup STAGE=extract $(OPENROAD) flow/ra_chip/eco.tcl > $(BUILD)/logs/8_hold_extract.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/8_hold_extract.log; exit 1; }
	ECO_IN=8_3_setup ECO_OUT=8_hold STAGE=shift $(OPENROAD) flow/ra_chip/eco_corner.tcl > $(BUILD)/logs/8_hold.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/8_hold.log; exit 1; }
	rm -f $(BUILD)/8_3_setup_slow.spef $(BUILD)/8_3_setup_typ.spef $(BUILD)/8_3_setup_fast.spef
	@cat $(REPORTS)/8_hold_before_timing.txt $(REPORTS)/8_hold_timing.txt $(REPORTS)/8_hold_utilization.txt

# IR ECO
# Straps and via stacks where the power virus's static drop peaks, on a copy
# of the frozen design's database, 8_hold: at a rail's worst point when it
# stands clear of its map, and at each peak over the configuration's drop
# goal less a margin. Each drop map is measured in a session of its own,
# since the measurement rewires the supply pins.
ir-eco: $(BUILD)/9_ir_eco.odb

IR_SOURCES = $(shell python3 scripts/power_sources.py signoff/ra_chip.common.toml)
# The power that the IR configuration adds to each bank, as the command does.
IR_MACRO_MW = $(shell python3 scripts/power_sources.py --macro-mw signoff/ra_chip_1v2.toml)

define ir_drop
	IR_DB=$(BUILD)/$(1).odb IR_NAME=$(1) IR_POWER=$(IR_POWER) IR_SOURCES="$(IR_SOURCES)" IR_MACRO_MW="$(IR_MACRO_MW)" \
	    $(OPENROAD) flow/ra_chip/ir_drop.tcl > $(BUILD)/logs/$(1)_drop.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(1)_drop.log; exit 1; }
	@cat $(REPORTS)/$(1)_drop.txt
endef

$(BUILD)/9_ir_eco.odb $(BUILD)/9_ir_eco.def $(BUILD)/9_ir_eco.v &: $(STAMPS)/ir_eco.sha $(BUILD)/8_hold.odb
	$(call ir_drop,8_hold)
	ECO_IN=8_hold STAGE=ir IR_IN=8_hold IR_OUT=9_ir_eco IR_GOAL_MV=$(IR_GOAL_MV) $(OPENROAD) flow/ra_chip/ir_eco.tcl \
	    > $(BUILD)/logs/9_ir_eco.log 2>&1 || { tail -20 $(BUILD)/logs/9_ir_eco.log; exit 1; }
	@cat $(REPORTS)/9_ir_eco_edits.txt
	$(call ir_drop,9_ir_eco)

# The bad cases give the measurement the power file of another design, one
# with no instance, and a macro addition for a master that the layout does
# not hold; each passes only when the measurement refuses it.
ir-drop-bad: $(BUILD)/8_hold.odb
	@for power in tests/cases/ir_bad/*.tsv; do \
	    if IR_DB=$(BUILD)/8_hold.odb IR_NAME=ir_bad IR_POWER=$$power IR_SOURCES="$(IR_SOURCES)" IR_MACRO_MW="$(IR_MACRO_MW)" \
	        $(OPENROAD) flow/ra_chip/ir_drop.tcl > $(BUILD)/logs/ir_drop_bad.log 2>&1; then \
	        echo "the measurement took $$power"; exit 1; fi; \
	    grep -q "does not fit this layout" $(BUILD)/logs/ir_drop_bad.log || { echo "$$power: the mismatch was not reported"; exit 1; }; \
	    echo "the measurement refused $$power"; \
	done
	@if IR_DB=$(BUILD)/8_hold.odb IR_NAME=ir_bad IR_POWER=$(IR_POWER) IR_SOURCES="$(IR_SOURCES)" IR_MACRO_MW="RM_IHPSG13_1P_1024x64_c2_bm_bist 2.07" \
	    $(OPENROAD) flow/ra_chip/ir_drop.tcl > $(BUILD)/logs/ir_drop_bad.log 2>&1; then \
	    echo "the measurement took a macro addition for a master that the layout does not hold"; exit 1; fi; \
	grep -q "no instance of RM_IHPSG13_1P_1024x64_c2_bm_bist" $(BUILD)/logs/ir_drop_bad.log \
	    || { echo "the missing macro master was not reported"; exit 1; }; \
	echo "the measurement refused a macro addition for a master that the layout does not hold"

# FLOORPLAN AND SCAN CHECK
# The bad case damages a copy of the placed design in memory; its target
# passes only when the check fails and names every planted fault.
PLACED ?= $(BUILD)/3_1_gpl.odb
CHECK := LEGALIZED=$(if $(findstring 3_3_place,$(PLACED)),1,0) $(OPENROAD) scripts/check_floorplan.tcl

FLOORPLAN_START ?= $(BUILD)/2_3_scan.odb
check-floorplan: $(PLACED) $(FLOORPLAN_START)
	START_DB=$(FLOORPLAN_START) PLACED_DB=$(PLACED) $(CHECK)

check-floorplan-bad: $(PLACED) $(BUILD)/2_3_scan.odb
	@if START_DB=$(BUILD)/2_3_scan.odb PLACED_DB=$(PLACED) DAMAGE=tests/cases/floorplan_bad/damage.tcl \
	    $(CHECK) > $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "the check passed a damaged design"; exit 1; fi
	@for fault in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	    grep -q "FAIL $$fault" $(BUILD)/logs/check_floorplan_bad.log \
	        || { echo "fault $$fault not reported"; exit 1; }; done
	@echo "the check failed on every planted fault"

# MODEL AND CASES
cases:
	python3 -m model.gen_cases

cases-check:
	python3 -m model.gen_cases --check

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# UNIT BENCHES AND THE LANE COUNTS
unit-tests:
	tests/unit/search/run.sh
	tests/unit/datapath/run.sh
	tests/unit/control/run.sh

lanes:
	tests/lanes/run.sh

# Every bench run on the RTL from three random starts and from all ones.
starts:
	THREADS=$(THREADS) tests/starts/run.sh

# SIGN-OFF
# Each run of signoff empties its folder, so every group has its own.
SIGNOFF := signoff run signoff/ra_chip_1v2.toml

function: starts
	$(SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD)/3_1_gpl.odb
	$(SIGNOFF) --early $(BUILD)/3_1_gpl.odb --out build/signoff/early

# FOUR-STATE RESET AND SCAN SHIFT SIMULATIONS
reset-x: $(BUILD)/1_synth.v
	scripts/reset_x.sh

FINAL ?= $(BUILD)/8_hold.odb
# A stage that adds flops writes the chain report of its own database.
CHAIN_REPORT ?= $(firstword $(wildcard $(REPORTS)/$(basename $(notdir $(FINAL)))_scan_chains.txt) \
	$(REPORTS)/scan_chains.txt)

scan-shift: $(FINAL)
	PLACED_DB=$(FINAL) CHAIN_REPORT=$(abspath $(CHAIN_REPORT)) scripts/scan_shift.sh

# The bad cases cut chain 0 and swap two scan inputs of chain 3; each must
# fail its own chain alone.
scan-shift-bad: $(BUILD)/7_eco.odb
	PLACED_DB=$(BUILD)/7_eco.odb tests/scan_shift/bad_cases.sh

# CLOCK INSERTION AND SKEW
# core_clk at the slow corner, from the final database with the parasitics
# that sign-off extracted.
# SIGNOFF_OUT names the sign-off run whose parasitics belong to FINAL.
SIGNOFF_OUT ?= build/signoff/full
clock-report: $(FINAL)
	CLOCK_DB=$(FINAL) $(if $(wildcard $(SIGNOFF_OUT)/parasitics/*slow*.spef),SPEF=$(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/*slow*.spef))) \
	    $(OPENROAD) scripts/clock_report.tcl

# The bad case delays one register's clock in memory; its target passes only
# when the report fails on skew.
clock-report-bad: $(BUILD)/7_eco.odb
	@if CLOCK_DB=$(BUILD)/7_eco.odb DAMAGE=tests/cases/clock_bad/damage.tcl \
	    $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/clock_report_bad.log 2>&1; then \
	    echo "the report passed a damaged tree"; exit 1; fi
	@grep -q "FAIL skew" $(BUILD)/logs/clock_report_bad.log || { echo "skew not reported"; exit 1; }
	@echo "the report failed on the delayed clock"

# DROP MAPS
# Both rails of one sign-off run on one scale, 2.5 mV to full red, so that
# the maps of a later ECO compare with these. The database is read with no
# prerequisite, so the flow's stamps are not consulted.
IR_RUN ?= build/signoff/virus
IR_TITLE ?= virus-window
IR_WORKLOAD ?= virus
IR_STAGE ?= before
IR_SCALE_MV ?= 2.5
IR_MAP_DIR ?= runs
# the database whose macros, pads and straps the maps draw
IR_ODB ?= $(BUILD)/7_eco.odb
# clock cells by name, then the south bank rows, the channels and the bands
IR_REGIONS ?= --group 'trunk=clock_trunk_*' --group 'taps=clktap_*' --group 'chains=clkchain_*' \
    --group 'leaves=clkbuf_*' --group 'banks=u_core.g_slice*.u_macro' \
    --area 'south_banks=388,388,2332,980' --area 'central_channel=1245,388,1475,1731' \
    --area 'channel_rows_01_23=388,581,2332,782' --area 'channel_rows_45_67=388,1178,2332,1380' \
    --area 'band_below_counters=388,1571,2332,1731' --area 'north_band=388,1923,2332,2332'
drop-maps:
	@mkdir -p $(BUILD)/ir
	ODB=$(IR_ODB) OUT=$(BUILD)/ir/layout.csv openroad -threads 1 -no_init -exit \
	    scripts/ir_layout.tcl > $(BUILD)/ir/layout.log 2>&1
	for net in VDD VSS; do \
	    python3 scripts/drop_map.py $(IR_RUN)/ir/$$net.voltage.csv --scale-mv $(IR_SCALE_MV) \
	        --layout $(BUILD)/ir/layout.csv --instances $(IR_RUN)/power/instances.tsv --title "$(IR_TITLE)" $(IR_REGIONS) \
	        --out $(IR_MAP_DIR)/ir-$(IR_WORKLOAD)-$$(echo $$net | tr A-Z a-z)-$(IR_STAGE).png \
	        > $(BUILD)/ir/$(IR_WORKLOAD)-$(IR_STAGE)-$$net.tsv || exit 1; \
	done

# HAND-OFF FIGURES
# The pin tables of the integration note from a sign-off run's timing facts,
# by default the hand-off's (the IR ECO's sign-off run in make signoff),
# and the split of the layout's cells against synthesis. The bad case gives
# each an unreadable input, and passes only when both fail.
PIN_RUN ?= build/signoff/ir
SPLIT_STAGE ?= 8_hold
pin-table:
	python3 scripts/pin_table.py $(PIN_RUN)

cell-split:
	python3 scripts/cell_split.py --synth $(BUILD)/1_synth.v --def $(BUILD)/$(SPLIT_STAGE).def

handoff-figures-bad:
	@if python3 scripts/pin_table.py tests/cases/pin_table; then echo "pin_table read a damaged run"; exit 1; fi
	@if python3 scripts/release_table.py --before tests/cases/release_table --after tests/cases/release_table \
	    --before-clock tests/cases/release_table/README.rst --after-clock tests/cases/release_table/README.rst \
	    --edits tests/cases/release_table/README.rst; then echo "release_table read a damaged run"; exit 1; fi
	@if python3 scripts/cell_split.py --synth tests/cases/cell_split/no_components.def \
	    --def tests/cases/cell_split/no_components.def; then echo "cell_split read a DEF without cells"; exit 1; fi
	@echo "the three readers failed on their damaged inputs"

# POWER WINDOWS
# The configurations hold the windows as numbers. These targets compare them
# with the FIGURE lines of the bench runs that the power check made, so a
# change of the bench's timing shows. The search window starts after the
# must-repair scan and ends before the CLEAR, which the pins do not show.
VIRUS_POWER_RUN ?= build/signoff/virus
SEARCH_POWER_RUN ?= build/signoff/search
VIRUS_WINDOW := --start virus_start_ns --end virus_end_ns
SEARCH_WINDOW := --start heaviest_region_end_ns+9633.768 --end heaviest_record_ns-4333.680
power-window-check:
	python3 scripts/check_power_window.py signoff/ra_chip_1v2.toml $(VIRUS_POWER_RUN)/activity/run.log $(VIRUS_WINDOW)
	python3 scripts/check_power_window.py signoff/ra_chip_search.toml $(SEARCH_POWER_RUN)/activity/run.log $(SEARCH_WINDOW)

power-window-bad:
	@for damaged in virus_moved virus_unprinted; do \
	    if python3 scripts/check_power_window.py signoff/ra_chip_1v2.toml \
	        tests/cases/power_window/$$damaged.log $(VIRUS_WINDOW); then echo "the window check passed $$damaged"; exit 1; fi; \
	done
	@echo "the window check failed on both damaged logs"

drop-map-bad:
	@mkdir -p $(BUILD)/ir
	@python3 scripts/drop_map.py tests/cases/drop_map/rails.voltage.csv --scale-mv 4 --out $(BUILD)/ir/rails.png
	@for damaged in truncated short_row; do \
	    if python3 scripts/drop_map.py tests/cases/drop_map/$$damaged.voltage.csv --scale-mv 4 \
	        --out $(BUILD)/ir/$$damaged.png; then echo "drop_map drew $$damaged"; exit 1; fi; \
	done
	@echo "drop_map failed on both damaged files"

# FULL SIGN-OFF
# Release 1.2 from a clean checkout: the frozen design (8_hold) and its IR
# ECO (9_ir_eco), each signed off by the command with the own checks that
# the command does not make. RECORD=--record writes each run's figures to
# runs/signoff.csv, and RELEASE=--release runs the release bars, which
# compare the figures with that record; the command takes the two in runs of
# their own. Only the verdict SIGNOFF PASS passes, since an open verdict also
# exits with 0. The IR ECO takes its power from the frozen design's run, so
# the two run in this order.
RECORD ?=
RELEASE ?=
signoff:
	$(MAKE) signoff-frozen
	$(MAKE) signoff-ir

signoff-frozen: $(BUILD)/8_hold.gds $(BUILD)/8_hold.odb $(BUILD)/1_synth.v
	scripts/run_checks.sh build/signoff/own \
	    signoff '$(SIGNOFF) -j $(THREADS) $(RECORD) $(RELEASE) --out build/signoff/full | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"' \
	    power-search 'signoff run signoff/ra_chip_search.toml -j $(THREADS) --only power --out build/signoff/power_search' \
	    power-window 'make power-window-check VIRUS_POWER_RUN=build/signoff/full SEARCH_POWER_RUN=build/signoff/power_search' \
	    reset-x 'make reset-x' \
	    scan-shift 'make scan-shift THREADS=$(THREADS)' \
	    clock-report 'make clock-report THREADS=$(THREADS)' \
	    floorplan 'make check-floorplan PLACED=$(BUILD)/3_3_place.odb THREADS=$(THREADS)'

# The IR ECO's own checks are those that read its database; the four-state
# reset run reads synthesis and the floorplan check the placement, which
# the ECO leaves as they are. The drop maps of both rails, before the ECO
# from the frozen design's run and after it from this one, go to
# IR_MAP_DIR on the scale of the earlier releases' maps.
signoff-ir: $(BUILD)/9_ir_eco.gds $(BUILD)/9_ir_eco.odb $(BUILD)/1_synth.v
	scripts/run_checks.sh build/signoff/own_ir \
	    signoff 'signoff run $(IR_CONFIG) -j $(THREADS) $(RECORD) $(RELEASE) --out build/signoff/ir | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"' \
	    power-search 'signoff run signoff/ra_chip_search.toml -D stage=9_ir_eco -j $(THREADS) --only power --out build/signoff/power_search_ir' \
	    power-window 'make power-window-check VIRUS_POWER_RUN=build/signoff/ir SEARCH_POWER_RUN=build/signoff/power_search_ir' \
	    scan-shift 'make scan-shift FINAL=$(BUILD)/9_ir_eco.odb THREADS=$(THREADS)' \
	    clock-report 'make clock-report FINAL=$(BUILD)/9_ir_eco.odb SIGNOFF_OUT=build/signoff/ir THREADS=$(THREADS)' \
	    drop-maps 'make drop-maps IR_RUN=build/signoff/full IR_ODB=$(BUILD)/8_hold.odb IR_WORKLOAD=1v2 IR_STAGE=before IR_TITLE="release 1.2 before the IR ECO" \
	        && make drop-maps IR_RUN=build/signoff/ir IR_ODB=$(BUILD)/9_ir_eco.odb IR_WORKLOAD=1v2 IR_STAGE=after IR_TITLE="release 1.2 after the IR ECO"'

# CI
# The README's test command. Every check runs, and the last line counts them.
ci:
	scripts/run_checks.sh build/ci \
	    model-test 'make model-test' \
	    cases-check 'make cases-check' \
	    unit-tests 'make unit-tests' \
	    function 'make function' \
	    gpl 'make gpl THREADS=$(THREADS)' \
	    floorplan 'make check-floorplan THREADS=$(THREADS)' \
	    floorplan-bad 'make check-floorplan-bad THREADS=$(THREADS)' \
	    early 'make early THREADS=$(THREADS)'

clean:
	rm -rf $(BUILD)

include flow/ra_chip/gds.mk
include flow/ra_chip/views.mk
