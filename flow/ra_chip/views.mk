# HAND-OFF VIEWS
# Written from the final stage's database into build/views, never
# committed. The stage's files are named only inside recipes, never as
# prerequisites, so that make views cannot start a flow stage. A stamp with
# the content hash of those files and of the view scripts decides when the
# views are written again.
VIEWS_STAGE ?= 9_ir_eco
VIEWS := build/views
VIEWS_IN := $(BUILD)/$(VIEWS_STAGE)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist shift
VIEW_SCRIPTS := flow/ra_chip/views.tcl flow/ra_chip/view_arcs.tcl $(SETUP) flow/lib/views.tcl $(ROUTE_LIB) \
	scripts/check_timing_model.tcl scripts/check_gds_view.py

VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/ra_chip_%.lib)
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/ra_chip_%.spef)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS)/ra_chip_%.sdc)
VIEW_FILES := $(VIEWS)/ra_chip.gds $(VIEWS)/ra_chip.lef $(VIEWS)/ra_chip.v $(VIEWS)/ra_chip_physical.v \
	$(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)
VIEW_STAMP := $(VIEWS)/stamps/input.sha

.PHONY: views views-bad

views: $(VIEW_FILES) $(VIEWS)/check/order.txt
	$(call views_present,$(VIEW_FILES))
	@cat $(VIEWS)/check/order.txt
	@ls -l $(VIEW_FILES)

# Every named file must exist and hold something.
define views_present
	@for file in $(1); do test -s $$file || { echo "$$file: missing or empty"; exit 1; }; done
endef

# One openroad session of views.tcl: NAME, then its variables. The wall
# time goes to logs/times.txt, which a new stamp empties.
define view_session
	@mkdir -p $(VIEWS)/logs
	@start=$$(date +%s); \
	VIEWS_IN=$(VIEWS_IN) VIEWS_DIR=$(VIEWS) $(2) $(OPENROAD) flow/ra_chip/views.tcl > $(VIEWS)/logs/$(1).log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s, THREADS=$(THREADS)" | tee -a $(VIEWS)/logs/times.txt
endef

$(VIEW_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_IN).odb $(VIEWS_IN).gds $(VIEW_SCRIPTS) $(SDC_FILES) > $@.files \
	    || { echo "views: the inputs of $(VIEWS_STAGE) are not all there"; exit 1; }
	@sha256sum < $@.files > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(VIEWS)/logs/times.txt; echo "$(@F) changed ($(VIEWS_STAGE))"; fi

# GDS
# The stage's own GDS, checked for its seal ring and fill.
$(VIEWS)/ra_chip.gds: $(VIEW_STAMP)
	@mkdir -p $(VIEWS)/logs
	@start=$$(date +%s); \
	cp $(VIEWS_IN).gds $@.tmp && \
	$(PYTHON_EXE) scripts/check_gds_view.py $@.tmp --top $(GDS_TOP) > $(VIEWS)/logs/gds.log 2>&1 \
	    || { cat $(VIEWS)/logs/gds.log; rm -f $@.tmp; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS)/logs/times.txt
	mv $@.tmp $@
	$(call views_present,$@)

# PARASITICS, ABSTRACT AND NETLISTS
$(VIEW_SPEFS) &: $(VIEW_STAMP)
	$(call view_session,spef,STAGE=spef)
	$(call views_present,$(VIEW_SPEFS))

$(VIEWS)/ra_chip.lef: $(VIEW_STAMP)
	$(call view_session,lef,STAGE=lef)
	$(call views_present,$@)

$(VIEWS)/ra_chip.v $(VIEWS)/ra_chip_physical.v &: $(VIEW_STAMP)
	$(call view_session,netlist,STAGE=netlist)
	$(call views_present,$(VIEWS)/ra_chip.v $(VIEWS)/ra_chip_physical.v)

# MODE SDC
# The func session also derives the timing models' SDC.
$(VIEWS)/ra_chip_func.sdc $(VIEWS)/ra_chip_model.sdc &: $(VIEW_STAMP)
	$(call view_session,sdc_func,STAGE=sdc MODE=func)
	$(call views_present,$(VIEWS)/ra_chip_func.sdc $(VIEWS)/ra_chip_model.sdc)

$(VIEWS)/ra_chip_mbist.sdc $(VIEWS)/ra_chip_shift.sdc: $(VIEWS)/ra_chip_%.sdc: $(VIEW_STAMP)
	$(call view_session,sdc_$*,STAGE=sdc MODE=$*)
	$(call views_present,$@)

# TIMING MODELS
# One session a corner, then the model read back in sta and compared with
# the layout's own figures. A model that fails its check, or that sta warns
# about, is removed.
$(VIEW_LIBS): $(VIEWS)/ra_chip_%.lib: $(VIEWS)/ra_chip_%.spef $(VIEWS)/ra_chip_model.sdc
	$(call view_session,liberty_$*,STAGE=liberty CORNER=$*)
	$(call views_present,$@)
	@VIEWS_DIR=$(VIEWS) CORNER=$* sta -no_init -no_splash -exit scripts/check_timing_model.tcl \
	    > $(VIEWS)/logs/check_$*.log 2>&1 || { cat $(VIEWS)/logs/check_$*.log; rm -f $@; exit 1; }
	@if grep "^Warning" $(VIEWS)/logs/check_$*.log; then echo "$@: sta warned on reading it"; rm -f $@; exit 1; fi
	@cat $(VIEWS)/logs/check_$*.log

$(VIEWS)/check/order.txt: $(VIEW_LIBS)
	@VIEWS_DIR=$(VIEWS) CORNER=order sta -no_init -no_splash -exit scripts/check_timing_model.tcl > $@.tmp 2>&1 \
	    || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# BAD CASES
# Each damages one view or its input and passes only when that view's check
# fails and names the fault.
views-bad: $(VIEW_FILES)
	VIEWS_IN=$(VIEWS_IN) VIEWS=$(VIEWS) OPENROAD="$(OPENROAD)" PYTHON_EXE=$(PYTHON_EXE) tests/views/bad_cases.sh
