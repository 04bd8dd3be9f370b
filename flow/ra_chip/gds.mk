# GDS
PYTHON_EXE ?= python3
GDS_TOP := ra_chip
GDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_SRAMS := $(foreach size,512x64 512x16 64x64 256x32,RM_IHPSG13_1P_$(size)_c2_bm_bist)

# The SRAMs' LEF and GDS are the kit's, as in the flow's views. The bond pad
# has its views only in the platform.
GDS_LEFS := $(GDS_PLATFORM)/lef/sg13g2_tech.lef \
	$(GDS_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(GDS_PLATFORM)/lef/sg13g2_io.lef \
	$(GDS_PLATFORM)/lef/bondpad_70x70.lef \
	$(foreach name,$(GDS_SRAMS),$(GDS_KIT)/sg13g2_sram/lef/$(name).lef)
GDS_CELLS := $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(GDS_KIT)/sg13g2_io/gds/sg13g2_io.gds \
	$(GDS_PLATFORM)/gds/bondpad_70x70.gds \
	$(foreach name,$(GDS_SRAMS),$(GDS_KIT)/sg13g2_sram/gds/$(name).gds)

.PHONY: gds drc-kit
gds: $(BUILD)/7_eco.gds

# SEAL RING, STREAM AND FILL
# The same three steps for each final database: $(1) is its name, $(2) the
# prefix of its intermediate files and logs, $(3) its seal ring's file. The
# ring's outer boundary (EdgeSeal.boundary) is the die area, which the
# density rules take as the chip area.
#
# The three steps follow one stamp with the content hash of the DEF, the
# scripts and the kit's views, so that they are redone when that content
# changes, not when a file's date does.
define gds_rules
$(STAMPS)/$(2)_gds.sha: SECTIONS :=
$(STAMPS)/$(2)_gds.sha: $(BUILD)/$(1).def flow/klayout/stream.py flow/klayout/fill.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$$(stamp)

$(BUILD)/$(3): $(STAMPS)/$(2)_gds.sha
	@mkdir -p $(BUILD)/logs
	set -- $$$$(awk '/^UNITS DISTANCE MICRONS/ {units = $$$$4} /^DIEAREA/ {print ($$$$7 - $$$$3) / units, ($$$$8 - $$$$4) / units, $$$$3 / units, $$$$4 / units; exit}' $(BUILD)/$(1).def) && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
		-r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
		-rd width=$$$$1 -rd height=$$$$2 -rd offset_x=$$$$3 -rd offset_y=$$$$4 \
		-rd output=$$(abspath $$(@:.gds=.tmp.gds)) > $(BUILD)/logs/$(2)_sealring.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/$(2)_sealring.log; exit 1; }
	test -s $$(@:.gds=.tmp.gds)
	mv $$(@:.gds=.tmp.gds) $$@

$(BUILD)/$(2)_1_stream.gds: $(STAMPS)/$(2)_gds.sha $(BUILD)/$(3)
	$(PYTHON_EXE) flow/klayout/stream.py --def $(BUILD)/$(1).def --top $(GDS_TOP) --out $$@ \
		--seal $(BUILD)/$(3) \
		--tech $(KLAYOUT_TECH)/tech/sg13g2.lyt --map $(KLAYOUT_TECH)/tech/sg13g2.map \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		> $(BUILD)/logs/$(2)_1_stream.log 2>&1 || { rm -f $$@; tail -20 $(BUILD)/logs/$(2)_1_stream.log; exit 1; }
	@tail -1 $(BUILD)/logs/$(2)_1_stream.log

$(BUILD)/$(1).gds: $(STAMPS)/$(2)_gds.sha $(BUILD)/$(2)_1_stream.gds
	$(PYTHON_EXE) flow/klayout/fill.py --in $(BUILD)/$(2)_1_stream.gds --out $$(@:.gds=.tmp.gds) \
		--top $(GDS_TOP) --jobs $$(THREADS) \
		> $(BUILD)/logs/$(2)_2_fill.log 2>&1 || { tail -20 $(BUILD)/logs/$(2)_2_fill.log; exit 1; }
	mv $$(@:.gds=.tmp.gds) $$@
	@cat $(BUILD)/logs/$(2)_2_fill.log
endef

$(eval $(call gds_rules,7_eco,7,sealring.gds))
$(eval $(call gds_rules,9_ir_eco,9i,9i_sealring.gds))
$(eval $(call gds_rules,8_hold,8h,8h_sealring.gds))

# KIT DRC
# For development only: sign-off runs its own DRC on the same file. The main
# rules and the density rules run apart, and either one's markers fail.
drc-kit: $(BUILD)/7_eco.gds
	rm -rf $(BUILD)/drc_kit
	mkdir -p $(BUILD)/drc_kit
	$(PYTHON_EXE) $(KLAYOUT_TECH)/tech/drc/run_drc.py --path=$(abspath $<) --topcell=$(GDS_TOP) \
		--mp=$(THREADS) --no_density --run_dir=$(abspath $(BUILD))/drc_kit/main \
		> $(BUILD)/drc_kit/main.log 2>&1; main=$$?; \
	$(PYTHON_EXE) $(KLAYOUT_TECH)/tech/drc/run_drc.py --path=$(abspath $<) --topcell=$(GDS_TOP) \
		--density_only --density_thr=$(THREADS) --run_dir=$(abspath $(BUILD))/drc_kit/density \
		> $(BUILD)/drc_kit/density.log 2>&1; density=$$?; \
	grep -h "Violated rules\|Check Passed" $(BUILD)/drc_kit/main.log $(BUILD)/drc_kit/density.log; \
	test $$main -eq 0 -a $$density -eq 0
