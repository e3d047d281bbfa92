# Umber-SRR build

BUILD := build
VIEWS := $(BUILD)/views
THREADS := 8
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
VT_FLAVOURS := R L

# levels
srr_pipe_RTL := rtl/srr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/pipe/*.sv))
srr_pipe_SDC := constraints/srr_pipe.func.sdc
srr_pipe_MACROS := fakeregfile_128x64
srr_pipe_BLACKBOXES :=

umber_srr_RTL := $(srr_pipe_RTL) $(sort $(wildcard rtl/top/*.sv))
umber_srr_SDC := constraints/umber_srr.func.sdc
umber_srr_MACROS := fakeram_256x128
umber_srr_BLACKBOXES := srr_pipe

LEVELS := srr_pipe umber_srr

# the pipe's stage whose views the top reads
BLOCK_VIEW_STAGE := place

.PHONY: all synth-% floorplan-% place-% clock-% ci-flow ci-checks-case equiv-% early-% check-floorplan check-floorplan-case views FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: place-srr_pipe

include tools/tools.mk

# run-time memory views without internal power
views: $(foreach level,$(LEVELS),$(foreach macro,$($(level)_MACROS),$(VIEWS)/$(macro).lib))

# the top also reads the memories of its blocks and the blocks' own views
umber_srr_VIEWS := $(VIEWS)/fakeregfile_128x64.lib $(VIEWS)/srr_pipe.lef \
	$(VIEWS)/srr_pipe.slow.lib $(VIEWS)/srr_pipe.typical.lib $(VIEWS)/srr_pipe.fast.lib

$(VIEWS)/%.lib: $(LIB_DIR)/%.lib flow/common/strip_power.tcl
	tclsh flow/common/strip_power.tcl $< $@

# stage digests
# A digest holds the sums of a stage's inputs and settings, and is rewritten
# only when they change, so a stage is redone for new content and never for a
# new date alone.
define digest
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) threads $(THREADS) flavours $(VT_FLAVOURS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

level_views = $(foreach macro,$($(1)_MACROS),$(VIEWS)/$(macro).lib) $($(1)_VIEWS)
FLOW_COMMON := flow/common/setup.tcl flow/common/scan.tcl

$(BUILD)/%/synth.digest: FORCE | views
	$(call digest,$($*_RTL) $($*_SDC) tools/synth.tcl $(foreach macro,$($*_MACROS),$(VIEWS)/$(macro).lib))

$(BUILD)/umber_srr/floorplan.digest: $(umber_srr_VIEWS)

$(BUILD)/%/floorplan.digest: $(BUILD)/%/synth.v FORCE
	$(call digest,$< $($*_SDC) $(call level_views,$*) $(FLOW_COMMON) \
		flow/$*/config.tcl flow/$*/floorplan.tcl flow/$*/pins.tcl flow/$*/power.tcl)

$(BUILD)/%/place.digest: $(BUILD)/%/floorplan.odb FORCE
	$(call digest,$< $($*_SDC) $(call level_views,$*) $(FLOW_COMMON) \
		flow/$*/config.tcl flow/$*/place.tcl flow/$*/pins.tcl)

$(BUILD)/%/clock.digest: $(BUILD)/%/place.odb FORCE
	$(call digest,$< $($*_SDC) $(call level_views,$*) $(FLOW_COMMON) \
		flow/$*/config.tcl flow/$*/clock.tcl)

# steps by level
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/place.odb ;
clock-%: $(BUILD)/%/clock.odb ;
equiv-%: $(BUILD)/%/equiv/report.json ;

# flow of the placed partition for CI
ci-flow: $(BUILD)/srr_pipe/ci_checks.txt check-floorplan

# early sign-off of each level on its placed DEF
early-%: $(BUILD)/%/place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def --out $(BUILD)/signoff/$*.early

# floorplan and scan targets of the placed pipe
check-floorplan: $(BUILD)/srr_pipe/place.odb
	CHECK_DEF=$(BUILD)/srr_pipe/place.def CHECK_CONFIG=flow/srr_pipe/config.tcl \
		openroad -exit -no_init -threads $(THREADS) -log $(BUILD)/srr_pipe/check_floorplan.log \
		scripts/check_floorplan.tcl > /dev/null || { grep '^check_floorplan' $(BUILD)/srr_pipe/check_floorplan.log; exit 1; }
	@grep '^check_floorplan' $(BUILD)/srr_pipe/check_floorplan.log

# the same check on a floorplan that breaks it, which must fail
check-floorplan-case:
	@if CHECK_DEF=tests/cases/pipe_floorplan/bad.def CHECK_CONFIG=tests/cases/pipe_floorplan/config.tcl \
		openroad -exit -no_init -log $(BUILD)/check_floorplan.case.log scripts/check_floorplan.tcl > /dev/null; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
		grep '^check_floorplan' $(BUILD)/check_floorplan.case.log; \
		echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

FORCE:

# landing checks, as CI runs them
.PHONY: ci model
ci:
	scripts/ci.sh

# protocol models, outside CI
model:
	$(MAKE) -C protocol model
