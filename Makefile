# THREADS sets the jobs of the sign-off command, the simulations and the
# kit's decks, whose results do not follow it. The flow's OpenROAD stages
# run at FLOW_THREADS, pinned at the count that built release 1.0's layout
# (route-6), since placement and routing may follow the thread count: a
# build at another count could differ from the layout that was signed off.
# The pin enters the floorplan stamp, so a changed pin rebuilds the layout.
THREADS ?= 4
override FLOW_THREADS := 8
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

.PHONY: all synth floorplan gpl place cts grt route repair final eco check-floorplan check-floorplan-bad check-floorplan-1v1-bad clean FORCE \
	cases cases-check model-test unit-tests lanes starts function early ci reset-x scan-shift \
	clock-report clock-report-bad scan-shift-bad signoff drop-maps drop-map-bad \
	power-window-check power-window-bad pin-table cell-split release-table handoff-figures-bad ir-eco ir-drop-bad \
	eco-1v1 eco-1v1-bad def-changes-bad ir-1v1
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

$(STAMPS)/eco.sha: SECTIONS := MACROS ROUTING CONGESTION FINISH ECO CLOSURE
$(STAMPS)/eco.sha: $(STAMPS)/final.sha flow/ra_chip/eco.tcl $(ROUTE_LIB) FORCE
	$(stamp)

# The IR ECO also stamps the power file, and the pad points and the macro
# addition that set its map, as read from the sign-off configurations (so
# that a comment there does not redo the stage). IR_POWER is the
# per-instance power of a sign-off power run on 7_eco.
IR_POWER ?= build/signoff/full/power/instances.tsv
$(STAMPS)/ir_power.txt: scripts/power_sources.py FORCE
	@mkdir -p $(@D)
	@set -e; { printf 'IR_SOURCES '; python3 scripts/power_sources.py signoff/ra_chip.common.toml; \
	    printf 'IR_MACRO_MW '; python3 scripts/power_sources.py --macro-mw signoff/ra_chip_1v1.toml; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi

$(STAMPS)/ir_eco.sha: SECTIONS := GRID ROUTING CONGESTION FINISH ECO
$(STAMPS)/ir_eco.sha: $(STAMPS)/eco.sha $(BUILD)/7_eco.odb flow/ra_chip/ir_eco.tcl flow/ra_chip/ir_drop.tcl \
	flow/ra_chip/eco.tcl $(ROUTE_LIB) $(IR_POWER) $(STAMPS)/ir_power.txt FORCE
	$(stamp)

# The 1.1 ECO follows the released layout's stamp, its own patch netlist
# and port map, and its scripts. Both of its syntheses read the RTL files.
$(STAMPS)/patch_1v1.sha $(STAMPS)/synth_1v1.sha: SECTIONS :=
$(STAMPS)/patch_1v1.sha $(STAMPS)/synth_1v1.sha: flow/synth.tcl $(RTL_FILES) FORCE
	$(stamp)

$(STAMPS)/eco_1v1.sha: SECTIONS := SCAN ROUTING CONGESTION FINISH ECO CLOSURE PATCH SPARES
$(STAMPS)/eco_1v1.sha: $(STAMPS)/start.sha $(BUILD)/patch/ra_bist_log.v flow/ra_chip/eco_1v1_map.txt \
	flow/ra_chip/eco_1v1.tcl flow/ra_chip/eco.tcl $(ROUTE_LIB) $(SDC_FILES) scripts/clock_report.tcl \
	scripts/def_changes.py FORCE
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
# two rounds. Each round extracts in one session and repairs and routes in
# the next.
eco: $(BUILD)/7_eco.odb

define eco_round
	ECO_IN=$(1) STAGE=extract $(OPENROAD) flow/ra_chip/eco.tcl > $(BUILD)/logs/$(2)_extract.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(2)_extract.log; exit 1; }
	ECO_IN=$(1) ECO_OUT=$(2) STAGE=repair $(OPENROAD) flow/ra_chip/eco.tcl > $(BUILD)/logs/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
	rm -f $(BUILD)/$(1)_slow.spef $(BUILD)/$(1)_typ.spef $(BUILD)/$(1)_fast.spef
	@cat $(REPORTS)/$(2)_before_timing.txt; head -1 $(REPORTS)/$(2)_before_electrical.txt
	@cat $(REPORTS)/$(2)_timing.txt; head -1 $(REPORTS)/$(2)_electrical.txt
endef

$(BUILD)/7_eco.odb $(BUILD)/7_eco.def $(BUILD)/7_eco.v &: $(STAMPS)/eco.sha $(BUILD)/6_final.odb
	$(call eco_round,6_final,7_1_eco)
	$(call eco_round,7_1_eco,7_eco)
	@cat $(REPORTS)/7_eco_utilization.txt

# IR ECO
# Straps and via stacks where the power virus's static drop peaks, on a copy
# of the frozen design's final database. Each drop map is measured in a
# session of its own, since the measurement rewires the supply pins.
ir-eco: $(BUILD)/8_ir_eco.odb

IR_SOURCES = $(shell python3 scripts/power_sources.py signoff/ra_chip.common.toml)
# The power that the IR configuration adds to each bank, as the command does.
IR_MACRO_MW = $(shell python3 scripts/power_sources.py --macro-mw signoff/ra_chip_1v1.toml)

define ir_drop
	IR_DB=$(BUILD)/$(1).odb IR_NAME=$(1) IR_POWER=$(IR_POWER) IR_SOURCES="$(IR_SOURCES)" IR_MACRO_MW="$(IR_MACRO_MW)" \
	    $(OPENROAD) flow/ra_chip/ir_drop.tcl > $(BUILD)/logs/$(1)_drop.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(1)_drop.log; exit 1; }
	@cat $(REPORTS)/$(1)_drop.txt
endef

$(BUILD)/8_ir_eco.odb $(BUILD)/8_ir_eco.def $(BUILD)/8_ir_eco.v &: $(STAMPS)/ir_eco.sha $(BUILD)/7_eco.odb
	$(call ir_drop,7_eco)
	ECO_IN=7_eco STAGE=ir IR_IN=7_eco IR_OUT=8_ir_eco $(OPENROAD) flow/ra_chip/ir_eco.tcl \
	    > $(BUILD)/logs/8_ir_eco.log 2>&1 || { tail -20 $(BUILD)/logs/8_ir_eco.log; exit 1; }
	$(call ir_drop,8_ir_eco)
	@cat $(REPORTS)/8_ir_eco_edits.txt

# START OF THE 1.1 ECO
# Release 1.0's hand-off database, which make start-1v0 builds and checks,
# copied into this build folder as 8_start, with the scan chain report of its
# scan stage, which the join checks its traced chains against. Its stamp holds the content hash
# of the DEF and netlist, so that a rebuilt start that is the same layout
# redoes nothing.
$(STAMPS)/start.sha: FORCE
	@mkdir -p $(@D)
	@cd $(START_BUILD) 2>/dev/null && sha256sum 8_ir_eco.def 8_ir_eco.v > $(CURDIR)/$@.new \
	    || { echo "no release 1.0 start in $(START_BUILD): run make start-1v0"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi

$(BUILD)/8_start.odb $(BUILD)/8_start.def $(BUILD)/8_start.v $(REPORTS)/8_start_scan_chains.txt &: $(STAMPS)/start.sha
	@mkdir -p $(REPORTS)
	cp $(START_BUILD)/8_ir_eco.odb $(BUILD)/8_start.odb
	cp $(START_BUILD)/8_ir_eco.def $(BUILD)/8_start.def
	cp $(START_BUILD)/8_ir_eco.v $(BUILD)/8_start.v
	cp $(START_BUILD)/reports/scan_chains.txt $(REPORTS)/8_start_scan_chains.txt

# ECO 1.1
# The MBIST failure log of release 1.1 as a netlist patch on the released
# layout: ra_bist_log synthesized on its own, joined to the drivers that the
# port map names, ORed into the SPI read capture and stitched into the scan
# chains, with spare cells over the core. No start cell moves. The start is
# judged on its own extraction first; then each round extracts in one
# session and repairs hold on the new paths of one mode in the next.
# 9_synth_1v1 is the whole 1.1 RTL, which sign-off compares with the
# patched layout.
PATCH := $(BUILD)/patch/ra_bist_log.v
ECO_1V1 = ECO_MAP=flow/ra_chip/eco_1v1_map.txt PATCH_NETLIST=$(abspath $(PATCH)) \
	SYNTH_1V1=$(abspath $(BUILD)/9_synth_1v1.v)
ECO_1V1_MODES := func mbist shift
eco-1v1: $(BUILD)/9_eco_1v1.odb $(BUILD)/9_eco_1v1.gds $(BUILD)/9_synth_1v1.v

$(PATCH): $(STAMPS)/patch_1v1.sha
	@mkdir -p $(@D) $(BUILD)/logs
	SYNTH_TOP=ra_bist_log NETLIST=$(abspath $@).tmp REPORTS=$(abspath $(@D)) $(SYNTH_VIEWS) \
	yosys -c flow/synth.tcl > $(BUILD)/logs/9_patch.log 2>&1 || { tail -20 $(BUILD)/logs/9_patch.log; exit 1; }
	mv $@.tmp $@
	@cat $(@D)/synth_cells.txt

$(BUILD)/9_synth_1v1.v: $(STAMPS)/synth_1v1.sha
	@mkdir -p $(REPORTS)/9_synth_1v1
	NETLIST=$(abspath $@).tmp REPORTS=$(abspath $(REPORTS))/9_synth_1v1 $(SYNTH_VIEWS) \
	yosys -c flow/synth.tcl > $(BUILD)/logs/9_synth_1v1.log 2>&1 || { tail -20 $(BUILD)/logs/9_synth_1v1.log; exit 1; }
	mv $@.tmp $@
	@cat $(REPORTS)/9_synth_1v1/synth_cells.txt

define eco_1v1_extract
	ECO_IN=$(1) STAGE=extract $(OPENROAD) flow/ra_chip/eco.tcl > $(BUILD)/logs/$(1)_extract.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(1)_extract.log; exit 1; }
endef

# $(1) the database, $(2) the name of its reports
define eco_1v1_judge
	for mode in $(ECO_1V1_MODES); do \
	    ECO_IN=$(1) STAGE=judge MODE=$$mode REPORT_NAME=$(2) SDC_FUNC=$(dir $(SDC_FUNC))ra_chip_$$mode.sdc $(ECO_1V1) \
	        $(OPENROAD) flow/ra_chip/eco_1v1.tcl > $(BUILD)/logs/$(2)_$$mode.log 2>&1 \
	        || { tail -20 $(BUILD)/logs/$(2)_$$mode.log; exit 1; }; \
	done
endef

# $(1) the input, $(2) the output, $(3) the mode
define eco_1v1_hold
	$(call eco_1v1_extract,$(1))
	ECO_IN=$(1) ECO_OUT=$(2) STAGE=hold MODE=$(3) BEFORE_NAME=9_eco_1v1_before SDC_FUNC=$(dir $(SDC_FUNC))ra_chip_$(3).sdc $(ECO_1V1) \
	    $(OPENROAD) flow/ra_chip/eco_1v1.tcl > $(BUILD)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
	rm -f $(foreach corner,slow typ fast,$(BUILD)/$(1)_$(corner).spef)
	@cat $(REPORTS)/$(2)_edits.txt
endef

# $(1) the result: its cells and nets against release 1.0's, and its timing
# against the start's, which fails the stage on a loss
define eco_1v1_verdict
	python3 scripts/def_changes.py $(BUILD)/8_start.def $(BUILD)/$(1).def --fill 'sg13g2_fill_*' \
	    > $(REPORTS)/$(1)_changes.txt || { cat $(REPORTS)/$(1)_changes.txt; exit 1; }
	ECO_IN=$(1) STAGE=summary BEFORE_NAME=9_eco_1v1_before REPORT_NAME=$(1) $(ECO_1V1) \
	    $(OPENROAD) flow/ra_chip/eco_1v1.tcl > $(BUILD)/logs/$(1)_summary.log 2>&1 \
	    || { cat $(REPORTS)/$(1)_timing.txt; exit 1; }
endef

$(BUILD)/9_eco_1v1.odb $(BUILD)/9_eco_1v1.def $(BUILD)/9_eco_1v1.v &: $(STAMPS)/eco_1v1.sha $(BUILD)/8_start.odb \
	$(BUILD)/8_start.def $(PATCH) $(BUILD)/9_synth_1v1.v
	$(call eco_1v1_extract,8_start)
	$(call eco_1v1_judge,8_start,9_eco_1v1_before)
	rm -f $(foreach corner,slow typ fast,$(BUILD)/8_start_$(corner).spef)
	ECO_IN=8_start ECO_OUT=9_1_join STAGE=join $(ECO_1V1) $(OPENROAD) flow/ra_chip/eco_1v1.tcl \
	    > $(BUILD)/logs/9_1_join.log 2>&1 || { tail -20 $(BUILD)/logs/9_1_join.log; exit 1; }
	@cat $(REPORTS)/9_1_join_edits.txt
	$(call eco_1v1_hold,9_1_join,9_2_hold,func)
	$(call eco_1v1_hold,9_2_hold,9_eco_1v1,shift)
	$(call eco_1v1_extract,9_eco_1v1)
	$(call eco_1v1_judge,9_eco_1v1,9_eco_1v1)
	CLOCK_DB=$(BUILD)/9_eco_1v1.odb SPEF=$(BUILD)/9_eco_1v1_slow.spef $(OPENROAD) scripts/clock_report.tcl \
	    > $(REPORTS)/9_eco_1v1_clock.txt 2>&1 || { tail -20 $(REPORTS)/9_eco_1v1_clock.txt; exit 1; }
	rm -f $(foreach corner,slow typ fast,$(BUILD)/9_eco_1v1_$(corner).spef)
	$(call eco_1v1_verdict,9_eco_1v1)
	@cat $(REPORTS)/9_eco_1v1_timing.txt $(REPORTS)/9_eco_1v1_changes.txt $(REPORTS)/9_eco_1v1_utilization.txt
	@grep -E "^(PASS|FAIL)" $(REPORTS)/9_eco_1v1_clock.txt

# IR ECO 1.1
# The patch raised the virus's drop on VDD over release 1.0's, the goal of
# ra_chip_1v1.toml. The command measures the virus power of 9_eco_1v1 (its
# configuration with -D stage=9_eco_1v1, a run of its own); from it, the own
# map places a TopMetal1 strap and via stacks at the worst point of each rail
# over the goal (ir_eco.tcl, as in release 1.0's IR ECO). The result is
# judged again in every mode at every corner against the start, as the ECO
# stage is, and its cells are counted against release 1.0's.
POWER_1V1 := build/signoff/power_1v1
IR_GOAL_MV = $(shell python3 -c 'import tomllib; print(*[g["max"] for g in tomllib.load(open("signoff/ra_chip_1v1.toml", "rb")).get("goal", []) if g["figure"] == "ir_drop_mv"])')
ir-1v1: $(BUILD)/10_ir_1v1.odb $(BUILD)/10_ir_1v1.gds

# The power run follows the DEF, the common configuration and the [power]
# table of its own, so that a comment in ra_chip_1v1.toml does not redo it.
$(STAMPS)/power_1v1.txt: $(BUILD)/9_eco_1v1.def signoff/ra_chip.common.toml scripts/power_sources.py FORCE
	@mkdir -p $(@D)
	@set -e; { sha256sum $(BUILD)/9_eco_1v1.def signoff/ra_chip.common.toml; \
	    python3 scripts/power_sources.py --table signoff/ra_chip_1v1.toml; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi

$(POWER_1V1)/power/instances.tsv: $(STAMPS)/power_1v1.txt $(BUILD)/9_eco_1v1.gds
	$(SIGNOFF) -D stage=9_eco_1v1 -j $(THREADS) --only power --out $(POWER_1V1) > $(POWER_1V1).log 2>&1; \
	    tail -n 1 $(POWER_1V1).log; tail -n 1 $(POWER_1V1).log | grep -q "^SIGNOFF PARTIAL"
	test -s $@ && touch $@

$(STAMPS)/ir_1v1.sha: SECTIONS := GRID ROUTING CONGESTION FINISH ECO
$(STAMPS)/ir_1v1.sha: $(STAMPS)/eco_1v1.sha flow/ra_chip/ir_eco.tcl flow/ra_chip/ir_drop.tcl flow/ra_chip/eco.tcl \
	flow/ra_chip/eco_1v1.tcl $(ROUTE_LIB) $(POWER_1V1)/power/instances.tsv $(STAMPS)/ir_power.txt FORCE
	$(stamp)

$(BUILD)/10_ir_1v1.odb $(BUILD)/10_ir_1v1.def $(BUILD)/10_ir_1v1.v $(REPORTS)/10_ir_1v1_scan_chains.txt: \
	IR_POWER := $(POWER_1V1)/power/instances.tsv
$(BUILD)/10_ir_1v1.odb $(BUILD)/10_ir_1v1.def $(BUILD)/10_ir_1v1.v $(REPORTS)/10_ir_1v1_scan_chains.txt &: \
	$(STAMPS)/ir_1v1.sha $(BUILD)/9_eco_1v1.odb $(BUILD)/8_start.def
	$(call ir_drop,9_eco_1v1)
	ECO_IN=9_eco_1v1 STAGE=ir IR_IN=9_eco_1v1 IR_OUT=10_ir_1v1 IR_GOAL_MV=$(IR_GOAL_MV) $(OPENROAD) flow/ra_chip/ir_eco.tcl \
	    > $(BUILD)/logs/10_ir_1v1.log 2>&1 || { tail -20 $(BUILD)/logs/10_ir_1v1.log; exit 1; }
	@cat $(REPORTS)/10_ir_1v1_edits.txt
	$(call ir_drop,10_ir_1v1)
	cp $(REPORTS)/9_eco_1v1_scan_chains.txt $(REPORTS)/10_ir_1v1_scan_chains.txt
	$(call eco_1v1_extract,10_ir_1v1)
	$(call eco_1v1_judge,10_ir_1v1,10_ir_1v1)
	rm -f $(foreach corner,slow typ fast,$(BUILD)/10_ir_1v1_$(corner).spef)
	$(call eco_1v1_verdict,10_ir_1v1)
	@cat $(REPORTS)/10_ir_1v1_timing.txt $(REPORTS)/10_ir_1v1_changes.txt

# The bad cases give the join a map that names a register missing from the
# released database, and the summary a result whose fast hold fell from
# 0.025 to 0.012 ns in func and mbist. Each passes only when the stage stops
# and names the fault. The database is read with no prerequisite, so the
# flow's stamps are not consulted.
ECO_1V1_BAD := $(abspath $(BUILD))/eco_1v1_bad
eco-1v1-bad: $(PATCH) $(BUILD)/9_synth_1v1.v $(BUILD)/8_start.odb
	@rm -rf $(ECO_1V1_BAD) && mkdir -p $(ECO_1V1_BAD)/reports
	@if ECO_IN=$(abspath $(BUILD))/8_start ECO_OUT=map STAGE=join BUILD_DIR=$(ECO_1V1_BAD) $(ECO_1V1) \
	    ECO_MAP=tests/cases/eco_1v1_bad/map.txt $(OPENROAD) flow/ra_chip/eco_1v1.tcl > $(ECO_1V1_BAD)/map.log 2>&1; then \
	    echo "the join took a map with a missing register"; exit 1; fi
	@grep -q "no instance u_core.u_mbist.mismatch_seen\[12\]_reg" $(ECO_1V1_BAD)/map.log \
	    || { tail -5 $(ECO_1V1_BAD)/map.log; echo "the missing register was not named"; exit 1; }
	@echo "the join stopped on the missing register"
	@cp tests/cases/eco_1v1_bad/timing/* $(ECO_1V1_BAD)/reports/
	@if ECO_IN=9_eco_1v1 STAGE=summary BEFORE_NAME=9_eco_1v1_before REPORT_NAME=9_eco_1v1 BUILD_DIR=$(ECO_1V1_BAD) \
	    $(ECO_1V1) $(OPENROAD) flow/ra_chip/eco_1v1.tcl > $(ECO_1V1_BAD)/summary.log 2>&1; then \
	    echo "the summary passed a hold loss"; exit 1; fi
	@for miss in "FAIL func fast" "FAIL mbist fast"; do \
	    grep -q "$$miss" $(ECO_1V1_BAD)/reports/9_eco_1v1_timing.txt || { echo "$$miss not reported"; exit 1; }; done
	@if grep -q "FAIL shift" $(ECO_1V1_BAD)/reports/9_eco_1v1_timing.txt; then echo "shift failed without a loss"; exit 1; fi
	@echo "the summary failed on the hold loss in func and mbist"

# The bad case moves a start cell and removes a filler; it passes only when
# the count fails on the moved cell alone.
def-changes-bad:
	@mkdir -p $(BUILD)/logs
	@if python3 scripts/def_changes.py tests/cases/eco_1v1_bad/start.def tests/cases/eco_1v1_bad/moved.def \
	    --fill 'sg13g2_fill_*' > $(BUILD)/logs/def_changes_bad.log; then echo "the count passed a moved cell"; exit 1; fi
	@grep -q "moved: u_c" $(BUILD)/logs/def_changes_bad.log || { echo "the moved cell was not named"; exit 1; }
	@grep -q "removed 0, moved 1," $(BUILD)/logs/def_changes_bad.log || { echo "the filler was counted"; exit 1; }
	@echo "the count failed on the moved cell"

# The bad cases give the measurement the power file of another design, one
# with no instance, and a macro addition for a master that the layout does
# not hold; each passes only when the measurement refuses it.
ir-drop-bad: $(BUILD)/7_eco.odb
	@for power in tests/cases/ir_bad/*.tsv; do \
	    if IR_DB=$(BUILD)/7_eco.odb IR_NAME=ir_bad IR_POWER=$$power IR_SOURCES="$(IR_SOURCES)" IR_MACRO_MW="$(IR_MACRO_MW)" \
	        $(OPENROAD) flow/ra_chip/ir_drop.tcl > $(BUILD)/logs/ir_drop_bad.log 2>&1; then \
	        echo "the measurement took $$power"; exit 1; fi; \
	    grep -q "does not fit this layout" $(BUILD)/logs/ir_drop_bad.log || { echo "$$power: the mismatch was not reported"; exit 1; }; \
	    echo "the measurement refused $$power"; \
	done
	@if IR_DB=$(BUILD)/7_eco.odb IR_NAME=ir_bad IR_POWER=$(IR_POWER) IR_SOURCES="$(IR_SOURCES)" IR_MACRO_MW="RM_IHPSG13_1P_1024x64_c2_bm_bist 2.07" \
	    $(OPENROAD) flow/ra_chip/ir_drop.tcl > $(BUILD)/logs/ir_drop_bad.log 2>&1; then \
	    echo "the measurement took a macro addition for a master that the layout does not hold"; exit 1; fi; \
	grep -q "no instance of RM_IHPSG13_1P_1024x64_c2_bm_bist" $(BUILD)/logs/ir_drop_bad.log \
	    || { echo "the missing macro master was not reported"; exit 1; }; \
	echo "the measurement refused a macro addition for a master that the layout does not hold"

# FLOORPLAN AND SCAN CHECK
# The bad case damages a copy of the placed design in memory; its target
# passes only when the check fails and names every planted fault.
PLACED ?= $(BUILD)/3_1_gpl.odb
CHECK := LEGALIZED=$(if $(findstring 3_3_place,$(PLACED))$(findstring _1v1,$(PLACED)),1,0) $(OPENROAD) scripts/check_floorplan.tcl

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

# The same check on release 1.1's patched database, with a spare flop's
# clock untied and a patch flop's scan input cut.
check-floorplan-1v1-bad:
	@mkdir -p $(BUILD)/logs
	@if START_DB=$(START_BUILD)/2_3_scan.odb PLACED_DB=$(FINAL_1V1) DAMAGE=tests/cases/floorplan_1v1_bad/damage.tcl \
	    LEGALIZED=1 $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_1v1_bad.log 2>&1; then \
	    echo "the check passed a damaged design"; exit 1; fi
	@for fault in $$(cat tests/cases/floorplan_1v1_bad/expected.txt); do \
	    grep -q "FAIL $$fault" $(BUILD)/logs/check_floorplan_1v1_bad.log \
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
SIGNOFF := signoff run signoff/ra_chip_1v1.toml

function: starts
	$(SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD)/3_1_gpl.odb
	$(SIGNOFF) --early $(BUILD)/3_1_gpl.odb --out build/signoff/early

# FOUR-STATE RESET AND SCAN SHIFT SIMULATIONS
reset-x: $(BUILD)/1_synth.v
	scripts/reset_x.sh

FINAL ?= $(BUILD)/7_eco.odb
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
	        --out runs/ir-$(IR_WORKLOAD)-$$(echo $$net | tr A-Z a-z)-$(IR_STAGE).png \
	        > $(BUILD)/ir/$(IR_WORKLOAD)-$(IR_STAGE)-$$net.tsv || exit 1; \
	done

# HAND-OFF FIGURES
# The pin tables of the integration note from a sign-off run's timing facts,
# and the split of the layout's cells against synthesis. The bad case gives
# each an unreadable input, and passes only when both fail.
PIN_RUN ?= build/signoff/full
SPLIT_STAGE ?= 10_ir_1v1
pin-table:
	python3 scripts/pin_table.py $(PIN_RUN)

cell-split:
	python3 scripts/cell_split.py --synth $(BUILD)/1_synth.v --def $(BUILD)/$(SPLIT_STAGE).def

# Release 1.0 against release 1.1: 1.0's IR configuration run and its own
# clock report (make -C build/start_1v0 signoff), 1.1's sign-off run, its
# clock report and the join's edit report.
TABLE_BEFORE ?= $(START_DIR)/build/signoff/ir_full
TABLE_BEFORE_CLOCK ?= $(START_DIR)/build/signoff/ir_own/clock-report.log
TABLE_AFTER ?= build/signoff/full
TABLE_AFTER_CLOCK ?= build/signoff/own/clock-report.log
TABLE_FORMAT ?=
release-table:
	python3 scripts/release_table.py --before $(TABLE_BEFORE) --after $(TABLE_AFTER) \
	    --before-clock $(TABLE_BEFORE_CLOCK) --after-clock $(TABLE_AFTER_CLOCK) --edits $(REPORTS)/9_1_join_edits.txt $(TABLE_FORMAT)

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
	python3 scripts/check_power_window.py signoff/ra_chip_1v1.toml $(VIRUS_POWER_RUN)/activity/run.log $(VIRUS_WINDOW)
	python3 scripts/check_power_window.py signoff/ra_chip_search.toml $(SEARCH_POWER_RUN)/activity/run.log $(SEARCH_WINDOW)

power-window-bad:
	@for damaged in virus_moved virus_unprinted; do \
	    if python3 scripts/check_power_window.py signoff/ra_chip_1v1.toml \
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
# Release 1.1 from a clean checkout: release 1.0's layout built by its own
# commit and checked against its fingerprint (start-1v0), the 1.1 ECO on it
# (eco-1v1), and then the sign-off command on the patched layout with the own
# checks that the command does not make. RECORD=--record writes the run's
# figures to runs/signoff.csv, and RELEASE=--release runs the release bars,
# which compare the figures with that record; the command takes the two in
# runs of their own. Only the verdict SIGNOFF PASS passes, since an open
# verdict also exits with 0. Release 1.0 is signed off in its own tree by
# make -C build/start_1v0 signoff, with 1.0's configurations and record.
RECORD ?=
RELEASE ?=
FINAL_1V1 := $(BUILD)/10_ir_1v1.odb
signoff:
	$(MAKE) start-1v0 THREADS=$(THREADS)
	$(MAKE) eco-1v1 ir-1v1 $(BUILD)/1_synth.v THREADS=$(THREADS)
	scripts/run_checks.sh build/signoff/own \
	    signoff '$(SIGNOFF) -j $(THREADS) $(RECORD) $(RELEASE) --out build/signoff/full | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"' \
	    power-search 'signoff run signoff/ra_chip_search.toml -D stage=10_ir_1v1 -j $(THREADS) --only power --out build/signoff/power_search' \
	    power-window 'make power-window-check VIRUS_POWER_RUN=build/signoff/full SEARCH_POWER_RUN=build/signoff/power_search' \
	    reset-x 'make reset-x' \
	    scan-shift 'make scan-shift FINAL=$(FINAL_1V1) THREADS=$(THREADS)' \
	    clock-report 'make clock-report FINAL=$(FINAL_1V1) THREADS=$(THREADS)' \
	    floorplan 'make check-floorplan PLACED=$(FINAL_1V1) FLOORPLAN_START=$(START_BUILD)/2_3_scan.odb THREADS=$(THREADS)'

# RELEASE 1.0 START
# Release 1.0's layout, the start of release 1.1's ECO, is built by release
# 1.0's own files: the tree of START_COMMIT (1.0's RTL, flow and scripts with
# the flow's thread count pinned) is exported into START_DIR and made there,
# to the IR ECO's database and GDS. Its virus power comes from a power check
# of its own. The result must equal the fingerprint of release 1.0's DEF and
# GDS in signoff/start_1v0.sha, or the target fails.
START_COMMIT := 0d8682f433b6f0ce12f09d070ab66bb2b36008b1
START_DIR := build/start_1v0
START_BUILD := $(START_DIR)/build/ra_chip
START_ODB := $(START_BUILD)/8_ir_eco.odb

.PHONY: start-1v0 start-1v0-check
$(START_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify -q '$(START_COMMIT)^{commit}' > /dev/null \
	    || { echo "start-1v0: commit $(START_COMMIT) is not in this clone's history"; exit 1; }
	@echo $(START_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi

$(START_DIR)/Makefile: $(START_DIR)/commit.txt
	find $(START_DIR) -mindepth 1 -maxdepth 1 ! -name build ! -name commit.txt -exec rm -rf {} +
	git archive $(START_COMMIT) | tar -x -C $(START_DIR)
	touch $@

# The power check reruns when the frozen DEF or the power configuration has
# changed since its last run.
START_POWER := $(START_DIR)/build/signoff/power_virus
start-1v0: $(START_DIR)/Makefile
	$(MAKE) -C $(START_DIR) build/ra_chip/7_eco.odb build/ra_chip/7_eco.gds THREADS=$(THREADS)
	@mkdir -p $(START_DIR)/build/signoff
	@cd $(START_DIR) && sha256sum build/ra_chip/7_eco.def signoff/ra_chip.toml signoff/ra_chip.common.toml > build/signoff/power_virus.sha.new
	@if [ -s $(START_POWER)/power/instances.tsv ] && cmp -s $(START_POWER).sha.new $(START_POWER).sha; then \
	    rm $(START_POWER).sha.new; \
	else \
	    cd $(START_DIR) && signoff run signoff/ra_chip.toml -j $(THREADS) --only power --out build/signoff/power_virus \
	        | tee build/signoff/power_virus.log | tail -n 1 | grep -q "^SIGNOFF PARTIAL" && \
	    mv build/signoff/power_virus.sha.new build/signoff/power_virus.sha; \
	fi
	$(MAKE) -C $(START_DIR) ir-eco build/ra_chip/8_ir_eco.gds THREADS=$(THREADS) IR_POWER=build/signoff/power_virus/power/instances.tsv
	$(MAKE) start-1v0-check

# The DEF files are compared byte for byte; the GDS carries the time of its
# writing, so it is not.
start-1v0-check:
	cd $(START_BUILD) && sha256sum --strict -c $(CURDIR)/signoff/start_1v0.sha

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
