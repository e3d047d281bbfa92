# Tool commands and rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# versions, which every stage digest includes
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) --version 2>&1 | head -1)

# slow-corner Liberty for synthesis, macros last
SYNTH_LIBS = $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SYNTH_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VT_FLAVOURS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# synthesis of a level
# $(1) level, $(2) sources, $(3) its build folder, $(4) its memory views
define synthesize
	@echo "synthesis: $(3)"
	SYNTH_TOP=$(1) \
	SYNTH_SOURCES="$(2)" \
	SYNTH_SDC=$($(1)_SDC) \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach macro,$($(1)_MACROS),$(4)/$(macro).lib)" \
	SYNTH_LEFS="$(SYNTH_LEFS) $(foreach macro,$($(1)_MACROS),$(PLATFORM)/lef/$(macro).lef)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_REPORTS=$(3)/synth \
	SYNTH_NETLIST=$(3)/synth.v \
	$(GATESYN) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(3)/synth.log
endef

$(BUILD)/%/synth.v: $(BUILD)/%/synth.digest
	$(call synthesize,$*,$($*_RTL),$(BUILD)/$*,$(VIEWS))

# layout stages of a level, each in a fresh session of the router
LAYOUT = TOOL_HOOKS=tools/hooks.tcl $(LAYPNR) -exit -no_init -threads $(THREADS)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.digest
	@echo "floorplan: $*"
	$(LAYOUT) -log $(BUILD)/$*/floorplan.log flow/$*/floorplan.tcl > /dev/null

$(BUILD)/%/place.odb: $(BUILD)/%/place.digest
	@echo "placement: $*"
	$(LAYOUT) -log $(BUILD)/$*/place.log flow/$*/place.tcl > /dev/null
	@cat $(BUILD)/$*/reports/place.summary.txt

$(BUILD)/%/clock.odb: $(BUILD)/%/clock.digest
	@echo "clock tree: $*"
	$(LAYOUT) -log $(BUILD)/$*/clock.log flow/$*/clock.tcl > /dev/null
	@cat $(BUILD)/$*/reports/clock.summary.txt

$(BUILD)/%/groute.odb: $(BUILD)/%/groute.digest
	@echo "global route: $*"
	$(LAYOUT) -log $(BUILD)/$*/groute.log flow/$*/groute.tcl > /dev/null \
		|| { cat $(BUILD)/$*/reports/groute.summary.txt; grep '^groute:' $(BUILD)/$*/groute.log; exit 1; }
	@cat $(BUILD)/$*/reports/groute.summary.txt

$(BUILD)/%/route.odb: $(BUILD)/%/route.digest
	@echo "detailed route: $*"
	$(LAYOUT) -log $(BUILD)/$*/route.log flow/$*/route.tcl > /dev/null \
		|| { grep '^route:' $(BUILD)/$*/route.log; exit 1; }
	@cat $(BUILD)/$*/reports/route.summary.txt

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.digest
	@echo "routed ECO: $*"
	$(LAYOUT) -log $(BUILD)/$*/eco.log flow/$*/eco.tcl > /dev/null
	@cat $(BUILD)/$*/reports/eco.summary.txt

$(BUILD)/%/final.odb: $(BUILD)/%/final.digest
	@echo "fill and final database: $*"
	$(LAYOUT) -log $(BUILD)/$*/final.log flow/$*/final.tcl > /dev/null
	@cat $(BUILD)/$*/reports/final.summary.txt

# checks of a placed level for CI
$(BUILD)/%/ci_checks.txt: $(BUILD)/%/place.odb flow/common/ci_checks.tcl
	@echo "placed design checks: $*"
	CHECK_DESIGN=$* CHECK_STAGE=place $(LAYOUT) -log $(BUILD)/$*/ci_checks.log flow/common/ci_checks.tcl > /dev/null \
		|| { grep -E '^ci_checks' $(BUILD)/$*/ci_checks.log; exit 1; }
	@grep -E '^ci_checks' $(BUILD)/$*/ci_checks.log | tee $@

# the same checks on two broken cases, which must fail them
$(BUILD)/srr_pipe/broken_layout.odb: $(BUILD)/srr_pipe/place.odb tests/cases/pipe_broken_layout.tcl
	$(LAYOUT) -log $(BUILD)/srr_pipe/broken_layout.log tests/cases/pipe_broken_layout.tcl > /dev/null

ci-checks-case: $(BUILD)/srr_pipe/broken_layout.odb tests/cases/pipe_broken_constraints.sdc
	@for case in constraints layout; do \
		echo "placed design checks on the broken $$case, which must fail"; \
		if [ $$case = constraints ]; then stage=place; sdc=tests/cases/pipe_broken_constraints.sdc; \
		else stage=broken_layout; sdc=$(srr_pipe_SDC); fi; \
		if CHECK_DESIGN=srr_pipe CHECK_STAGE=$$stage CHECK_SDC=$$sdc \
			$(LAYOUT) -log $(BUILD)/srr_pipe/ci_checks.$$case.log flow/common/ci_checks.tcl > /dev/null; then \
			echo "the checks passed the broken $$case"; exit 1; \
		fi; \
		grep -E '^ci_checks' $(BUILD)/srr_pipe/ci_checks.$$case.log; \
		echo "the checks failed the broken $$case, as they must"; \
	done

# equivalence of the placed netlist with the RTL
$(BUILD)/%/equiv/report.json: $(BUILD)/%/place.odb tools/eqcheck.sh
	@echo "equivalence: $*"
	GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" THREADS=$(THREADS) \
	SOURCES="$($*_RTL)" BLACKBOXES="$($*_BLACKBOXES)" \
	LIBS="$(SYNTH_LIBS)" \
	MACRO_LIBS="$(foreach macro,$($*_MACROS),$(VIEWS)/$(macro).lib)" \
	tools/eqcheck.sh $* $(BUILD)/$*/place.v $(BUILD)/$*/equiv

# abstract and timing views of a hardened block, one session a corner
$(VIEWS)/%.lef: $(BUILD)/%/$(BLOCK_VIEW_STAGE).odb flow/%/views.tcl
	@echo "views: $*"
	for corner in slow typical fast; do \
		FLOW_CORNER=$$corner VIEW_STAGE=$(BLOCK_VIEW_STAGE) \
		$(LAYOUT) -log $(BUILD)/$*/views.$$corner.log flow/$*/views.tcl > /dev/null || exit 1; \
	done

$(VIEWS)/%.slow.lib $(VIEWS)/%.typical.lib $(VIEWS)/%.fast.lib: $(VIEWS)/%.lef ;

# netlist simulation
include tools/netlist_sim.mk
