# Umber-SRR build

BUILD := build
VIEWS := $(BUILD)/views
THREADS := 8

# The top's stages run on four threads, without passing that on to the pipe's
# stages that they depend on.
$(BUILD)/umber_srr/%: private THREADS := 4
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
# the top's layout stages also time the scan shift and memory test modes
umber_srr_FLOW_INPUTS := constraints/umber_srr.shift.sdc constraints/umber_srr.bist.sdc flow/umber_srr/modes.tcl

LEVELS := srr_pipe umber_srr

# the pipe's stage whose views the top reads
BLOCK_VIEW_STAGE := final

.PHONY: all synth-% floorplan-% place-% clock-% groute-% route-% eco-% final-% gds-% ci-flow ci-checks-case equiv-% early-% check-floorplan check-floorplan-case views FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: place-srr_pipe

include tools/tools.mk

# run-time memory views without internal power
views: $(foreach level,$(LEVELS),$(foreach macro,$($(level)_MACROS),$(VIEWS)/$(macro).lib))

# the top also reads the memories of its blocks and the blocks' own views
umber_srr_VIEWS := $(VIEWS)/fakeregfile_128x64.lib $(VIEWS)/srr_pipe.lef \
	$(VIEWS)/srr_pipe.slow.lib $(VIEWS)/srr_pipe.typical.lib $(VIEWS)/srr_pipe.fast.lib \
	$(VIEWS)/srr_pipe.clock_cells.txt
$(VIEWS)/srr_pipe.clock_cells.txt: $(VIEWS)/srr_pipe.lef ;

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
	$(call digest,$< $($*_SDC) $($*_FLOW_INPUTS) $(call level_views,$*) $(FLOW_COMMON) \
		flow/$*/config.tcl flow/$*/floorplan.tcl flow/$*/pins.tcl flow/$*/power.tcl)

$(BUILD)/%/place.digest: $(BUILD)/%/floorplan.odb FORCE
	$(call digest,$< $($*_SDC) $($*_FLOW_INPUTS) $(call level_views,$*) $(FLOW_COMMON) \
		flow/$*/config.tcl flow/$*/place.tcl flow/$*/pins.tcl)

$(BUILD)/%/clock.digest: $(BUILD)/%/place.odb FORCE
	$(call digest,$< $($*_SDC) $($*_FLOW_INPUTS) $(call level_views,$*) $(FLOW_COMMON) \
		flow/$*/config.tcl flow/$*/clock.tcl flow/common/clock_cells.tcl tools/hooks.tcl)

$(BUILD)/%/groute.digest: $(BUILD)/%/clock.odb FORCE
	$(call digest,$< $($*_SDC) $($*_FLOW_INPUTS) $(call level_views,$*) $(FLOW_COMMON) \
		flow/$*/config.tcl flow/$*/groute.tcl)

$(BUILD)/%/route.digest: $(BUILD)/%/groute.odb FORCE
	$(call digest,$< $($*_SDC) $($*_FLOW_INPUTS) $(call level_views,$*) $(FLOW_COMMON) \
		flow/$*/config.tcl flow/$*/route.tcl)

$(BUILD)/%/eco.digest: $(BUILD)/%/route.odb FORCE
	$(call digest,$< $($*_SDC) $($*_FLOW_INPUTS) $(call level_views,$*) $(FLOW_COMMON) \
		flow/$*/config.tcl flow/$*/eco.tcl flow/common/clock_cells.tcl)

$(BUILD)/%/final.digest: $(BUILD)/%/eco.odb FORCE
	$(call digest,$< $($*_SDC) $($*_FLOW_INPUTS) $(call level_views,$*) $(FLOW_COMMON) \
		flow/$*/config.tcl flow/$*/final.tcl flow/common/clock_cells.tcl)

# layout stream of a routed level, merged with the cell layouts
# The memories have no layout and stay as empty cells.
GDS_TECH := $(PLATFORM)/KLayout/asap7.lyt
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fake.*
level_lefs = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$($(1)_MACROS),$(PLATFORM)/lef/$(macro).lef) \
	$(foreach block,$($(1)_BLACKBOXES),$(2)/$(block).lef)

# $(1) level, $(2) its build folder, $(3) the views of its blocks, $(4) the
# layouts of its blocks
define stream_gds
	@echo "layout stream: $(2)"
	klayout -zz -r flow/common/stream_gds.py -rd design=$(2)/final.def -rd stream=$(2)/final.gds \
		-rd technology=$(GDS_TECH) -rd lefs="$(call level_lefs,$(1),$(3))" \
		-rd cells="$(4) $(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' > $(2)/gds.log 2>&1 \
		|| { tail -5 $(2)/gds.log; exit 1; }
	@grep '^stream_gds' $(2)/gds.log
endef

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/common/stream_gds.py
	$(call stream_gds,$*,$(BUILD)/$*,$(VIEWS),$($*_GDS))

# the top's stream takes in the layout of its hardened pipe
umber_srr_GDS := $(BUILD)/srr_pipe/final.gds
$(BUILD)/umber_srr/final.gds: $(umber_srr_GDS)

# steps by level
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/place.odb ;
clock-%: $(BUILD)/%/clock.odb ;
groute-%: $(BUILD)/%/groute.odb ;
route-%: $(BUILD)/%/route.odb ;
eco-%: $(BUILD)/%/eco.odb ;
final-%: $(BUILD)/%/final.odb ;
gds-%: $(BUILD)/%/final.gds ;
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

# the project's own checks of a routed level, for targets that sign-off
# does not measure
# CHECKED names the layouts and CHECKED_VIEWS the pipe's views that they
# read: the frozen design's by default, the change's from its own targets.
# CHECK_LOGS takes the checks' logs and reports, beside the layouts unless
# it is set.
CHECKED ?= $(BUILD)
CHECKED_VIEWS ?= $(VIEWS)
CHECK_LOGS ?= $(CHECKED)
check_lefs = $(foreach macro,$($(1)_MACROS),$(PLATFORM)/lef/$(macro).lef) \
	$(foreach block,$($(1)_BLACKBOXES),$(CHECKED_VIEWS)/$(block).lef)
define layout_check
	@mkdir -p $(CHECK_LOGS)/$(2)
	CHECK_DEF=$(CHECKED)/$(2)/final.def CHECK_LEFS="$(call check_lefs,$(2))" \
		openroad -exit -no_init -log $(CHECK_LOGS)/$(2)/check_$(1).log scripts/check_$(1).tcl > /dev/null \
		|| { grep '^$(1)' $(CHECK_LOGS)/$(2)/check_$(1).log; exit 1; }
	@grep '^$(1)' $(CHECK_LOGS)/$(2)/check_$(1).log
endef

.PHONY: check-clock-density-% check-utilization-% check-vt-share-% own-checks-% own-checks-case
check-clock-density-%: $(CHECKED)/%/final.odb
	$(call layout_check,clock_density,$*)
check-utilization-%: $(CHECKED)/%/final.odb
	$(call layout_check,utilization,$*)
check-vt-share-%: $(CHECKED)/%/final.odb
	$(call layout_check,vt_share,$*)
own-checks-srr_pipe: check-clock-density-srr_pipe check-utilization-srr_pipe check-vt-share-srr_pipe

# the top's clock cells, counted on the flat layout with each pipe's cells
# placed through its instance
CLOCK_DENSITY_TOP = CHECK_DEF=$(CHECKED)/umber_srr/final.def CHECK_CLOCKS="tclk pclk" \
	CHECK_LEFS="$(call check_lefs,umber_srr)" CHECK_PIPE_DEF=$(CHECKED)/srr_pipe/final.def \
	CHECK_PIPE_LEFS="$(call check_lefs,srr_pipe)" openroad -exit -no_init -threads 2 scripts/check_clock_density.tcl
check-clock-density-umber_srr: $(CHECKED)/umber_srr/final.odb $(CHECKED)/srr_pipe/final.odb
	$(call own_check,clock density,clock_density,$(CLOCK_DENSITY_TOP))

# SLVT share of the flat die, the top's own cells and those of every pipe
VT_SHARE_FLAT = CHECK_DEF=$(CHECKED)/umber_srr/final.def CHECK_LEFS="$(call check_lefs,umber_srr)" \
	CHECK_PIPE_DEF=$(CHECKED)/srr_pipe/final.def CHECK_PIPE_LEFS="$(call check_lefs,srr_pipe)" \
	openroad -exit -no_init -threads 2 scripts/check_vt_share.tcl
.PHONY: check-vt-share-flat vt-share-flat-case
check-vt-share-flat: $(CHECKED)/umber_srr/final.odb $(CHECKED)/srr_pipe/final.odb
	$(call own_check,SLVT share,vt_share_flat,$(VT_SHARE_FLAT))

# the same checks on layouts that break them, which must fail
OWN_CHECK_CASES := clock_density:tests/cases/clock_density/crowded.def \
	utilization:tests/cases/utilization/sparse.def \
	vt_share:tests/cases/vt_share/slvt.def
own-checks-case: clock-density-case vt-share-flat-case
	@mkdir -p $(BUILD)/cases
	@for case in $(OWN_CHECK_CASES); do \
		check=$${case%%:*}; def=$${case#*:}; log=$(BUILD)/cases/check_$$check.log; \
		if CHECK_DEF=$$def openroad -exit -no_init -log $$log scripts/check_$$check.tcl > /dev/null; then \
			echo "check_$$check passed $$def"; exit 1; \
		fi; \
		grep "^$$check" $$log; \
		echo "check_$$check failed $$def, as it must"; \
	done

FORCE:

# landing checks, as CI runs them
.PHONY: ci model signoff
ci:
	scripts/ci.sh

# every level rebuilt to GDS and signed off, with the own checks
signoff:
	scripts/signoff.sh

# protocol models, outside CI
model:
	$(MAKE) -C protocol model

# netlist checks in simulation
# The top runs with the pipe's netlist of the same stage in each pipe.
NETLIST_STAGE := place
CELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM)/verilog/stdcell/empty.v
srr_pipe_NETLISTS = $(CHECKED)/srr_pipe/$(NETLIST_STAGE).v
umber_srr_NETLISTS = $(CHECKED)/umber_srr/$(NETLIST_STAGE).v $(srr_pipe_NETLISTS)
# the memory models and netlist benches of the frozen design, or of the
# change's patched copy
MODELS ?= models
NETLIST_BENCHES ?= tests/netlist
srr_pipe_MEMORY_MODELS = $(MODELS)/fakeregfile_128x64.v
umber_srr_MEMORY_MODELS = $(MODELS)/fakeregfile_128x64.v $(MODELS)/fakeram_256x128.v
NETLIST_CASES := $(CHECK_LOGS)/netlist/cases

# check, level, netlists, memory models, folder, expected result
# NETLIST_PLUSARGS go to every run of the benches, such as a period.
NETLIST_PLUSARGS ?=
netlist_check = NETLIST_SIMULATOR=$(NETLIST_SIMULATOR) CELL_MODELS="$(CELL_MODELS)" NETLIST_BENCHES=$(NETLIST_BENCHES) \
	NETLIST_PLUSARGS="$(NETLIST_PLUSARGS)" NETLISTS="$(3)" MEMORY_MODELS="$(4)" scripts/netlist_check.sh $(1) $(2) $(5) $(6)

.PHONY: netlist-checks netlist-cases netlist-scan-% netlist-reset-% netlist-bist-%
netlist-checks: netlist-scan-srr_pipe netlist-reset-srr_pipe netlist-scan-umber_srr netlist-reset-umber_srr \
	netlist-bist-umber_srr
netlist-cases: netlist-scan-srr_pipe-case netlist-reset-srr_pipe-case netlist-scan-umber_srr-case \
	netlist-reset-umber_srr-case netlist-bist-umber_srr-case

netlist-scan-srr_pipe netlist-reset-srr_pipe netlist-bist-srr_pipe netlist-scan-srr_pipe-case \
	netlist-reset-srr_pipe-case: $(CHECKED)/srr_pipe/$(NETLIST_STAGE).odb
netlist-scan-umber_srr netlist-reset-umber_srr netlist-bist-umber_srr netlist-scan-umber_srr-case \
	netlist-reset-umber_srr-case netlist-bist-umber_srr-case: \
	$(CHECKED)/umber_srr/$(NETLIST_STAGE).odb $(CHECKED)/srr_pipe/$(NETLIST_STAGE).odb

netlist-scan-%:
	@$(call netlist_check,scan,$*,$($*_NETLISTS),$($*_MEMORY_MODELS),$(CHECK_LOGS)/netlist/$*/scan)

netlist-reset-%:
	@$(call netlist_check,reset,$*,$($*_NETLISTS),$($*_MEMORY_MODELS),$(CHECK_LOGS)/netlist/$*/reset)

netlist-bist-%:
	@$(call netlist_check,bist,$*,$($*_NETLISTS),$($*_MEMORY_MODELS),$(CHECK_LOGS)/netlist/$*/bist)

# the same checks with a fault in a copy of the pipe netlist or of a memory model, which must fail
$(NETLIST_CASES)/srr_pipe.%.v: $(srr_pipe_NETLISTS) tests/cases/netlist_fault.tcl
	@mkdir -p $(@D)
	@tclsh tests/cases/netlist_fault.tcl $* $< $@

$(NETLIST_CASES)/fakeram_256x128.%.v: $(MODELS)/fakeram_256x128.v tests/cases/netlist_fault.tcl
	@mkdir -p $(@D)
	@tclsh tests/cases/netlist_fault.tcl $* $< $@

netlist_with_case = $(strip $(filter-out $(srr_pipe_NETLISTS),$($(1)_NETLISTS)) $(2))
netlist-scan-srr_pipe-case netlist-scan-umber_srr-case: $(NETLIST_CASES)/srr_pipe.scan_enable.v
netlist-reset-srr_pipe-case netlist-reset-umber_srr-case: $(NETLIST_CASES)/srr_pipe.reset.v
netlist-bist-umber_srr-case: $(NETLIST_CASES)/fakeram_256x128.stuck_bit.v

netlist-scan-%-case: $(NETLIST_CASES)/srr_pipe.scan_enable.v
	@$(call netlist_check,scan,$*,$(call netlist_with_case,$*,$<),$($*_MEMORY_MODELS),$(NETLIST_CASES)/$*/scan,fail)

netlist-reset-%-case: $(NETLIST_CASES)/srr_pipe.reset.v
	@$(call netlist_check,reset,$*,$(call netlist_with_case,$*,$<),$($*_MEMORY_MODELS),$(NETLIST_CASES)/$*/reset,fail)

netlist-bist-%-case: $(NETLIST_CASES)/fakeram_256x128.stuck_bit.v
	@$(call netlist_check,bist,$*,$($*_NETLISTS),$(filter-out $(MODELS)/fakeram_256x128.v,$($*_MEMORY_MODELS)) $<,$(NETLIST_CASES)/$*/bist,fail)

# the memory test's known miss: faults between neighbouring words of a pipe
# bank, which the pipe engines do not find
.PHONY: bist-miss
bist-miss:
	@NETLIST_SIMULATOR=$(NETLIST_SIMULATOR) CELL_MODELS="$(CELL_MODELS)" scripts/bist_miss.sh $(BUILD)/bist_miss

# own checks of the top's layout
# Flat timing and skew read the sign-off outputs of both levels: the top's
# run of slack and electrical, and the pipe's whole run.
# FLAT_CONSTRAINTS lists the folders, separated by colons, that the checks
# take each mode's constraints from, the first that holds them.
FLAT_TOP ?= $(BUILD)/signoff/top.slack
FLAT_PIPE ?= $(BUILD)/signoff/srr_pipe.full
FLAT_CONSTRAINTS ?= constraints
FLAT_RUN = FLAT_TOP=$(FLAT_TOP) FLAT_PIPE=$(FLAT_PIPE) FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) sta -no_init -exit -threads 4
TOP_CHECKS := $(CHECK_LOGS)/umber_srr/checks
.PHONY: check-channels check-channels-case flat-timing flat-timing-case flat-untimed-case hier-skew hier-skew-case \
	bumps clock-density-case clock-slew clock-slew-case

# run one check into a log, printing its lines; $(4) = fail makes a pass an error
define own_check
	@mkdir -p $(TOP_CHECKS)
	@echo "$(1): $(2)"
	@if $(3) > $(TOP_CHECKS)/$(2).log 2>&1; then \
		grep -E '^(check_channels|flat|clock_density|clock_slew|vt_share):' $(TOP_CHECKS)/$(2).log; \
		if [ "$(4)" = fail ]; then echo "$(1) passed a bad input"; exit 1; fi; \
	else \
		grep -E '^(check_channels|flat|clock_density|clock_slew|vt_share):' $(TOP_CHECKS)/$(2).log; \
		if [ "$(4)" != fail ]; then exit 1; fi; \
		echo "$(1) failed the bad input, as it must"; \
	fi
endef

check-channels: $(CHECKED)/umber_srr/final.odb
	$(call own_check,channel widths,channels,CHECK_DEF=$(CHECKED)/umber_srr/final.def CHECK_PIPE_LEF=$(CHECKED_VIEWS)/srr_pipe.lef openroad -exit -no_init -threads 4 scripts/check_channels.tcl)

check-channels-case:
	$(call own_check,channel widths,channels.case,CHECK_DEF=tests/cases/top_channels/wide_channel.def CHECK_PIPE_LEF=$(CHECKED_VIEWS)/srr_pipe.lef openroad -exit -no_init -threads 4 scripts/check_channels.tcl,fail)

flat-timing:
	$(call own_check,flat timing,flat_timing.SS,FLAT_CORNER=SS $(FLAT_RUN) scripts/flat_timing.tcl)
	$(call own_check,flat timing,flat_timing.FF,FLAT_CORNER=FF $(FLAT_RUN) scripts/flat_timing.tcl)

flat-timing-case:
	$(call own_check,flat timing,flat_timing.case,FLAT_CORNER=SS FLAT_REPORTS=$(TOP_CHECKS)/flat_case FLAT_EXTRA_SDC=tests/cases/flat_timing/tight_setup.sdc $(FLAT_RUN) scripts/flat_timing.tcl,fail)

# flat timing in shift, where the registers behind clock gates take no rising
# clock arrival, which must fail for that reason
flat-untimed-case:
	$(call own_check,flat timing,flat_timing.untimed_case,FLAT_MODE=shift FLAT_FREE_SCAN_ENABLE=0 FLAT_CORNER=FF FLAT_REPORTS=$(TOP_CHECKS)/flat_untimed_case $(FLAT_RUN) scripts/flat_timing.tcl,fail)
	@grep -q 'FAIL .* register clock pins take no arrival' $(TOP_CHECKS)/flat_timing.untimed_case.log \
		|| { echo "flat timing failed shift for another reason"; exit 1; }

hier-skew:
	$(call own_check,skew across the hierarchy,hier_skew.SS,FLAT_CORNER=SS $(FLAT_RUN) scripts/hier_skew.tcl)
	$(call own_check,skew across the hierarchy,hier_skew.FF,FLAT_CORNER=FF $(FLAT_RUN) scripts/hier_skew.tcl)

hier-skew-case:
	$(call own_check,skew across the hierarchy,hier_skew.case,FLAT_CORNER=SS FLAT_EXTRA_SDC=tests/cases/hier_skew/late_branch.sdc $(FLAT_RUN) scripts/hier_skew.tcl,fail)

# flat timing and skew of one mode at one corner, such as flat-timing.bist.SS
flat_mode = FLAT_MODE=$(word 1,$(subst ., ,$(1))) FLAT_CORNER=$(word 2,$(subst ., ,$(1)))
flat-timing.%:
	$(call own_check,flat timing,flat_timing.$*,$(call flat_mode,$*) FLAT_REPORTS=$(TOP_CHECKS)/flat/$(word 1,$(subst ., ,$*)) $(FLAT_RUN) scripts/flat_timing.tcl)

hier-skew.%:
	$(call own_check,skew across the hierarchy,hier_skew.$*,$(call flat_mode,$*) $(FLAT_RUN) scripts/hier_skew.tcl)

# the density check on layouts that only a count across the pipe edges and
# through the bridge clock mux catches, which must fail
clock-density-case:
	$(call own_check,clock density,clock_density.straddle,CHECK_DEF=tests/cases/clock_density/straddle.def CHECK_LEFS=tests/cases/clock_density/edge_pipe.lef CHECK_PIPE_DEF=tests/cases/clock_density/edge_pipe.def openroad -exit -no_init scripts/check_clock_density.tcl,fail)
	$(call own_check,clock density,clock_density.behind_mux,CHECK_DEF=tests/cases/clock_density/behind_mux.def CHECK_CLOCKS="tclk pclk" openroad -exit -no_init scripts/check_clock_density.tcl,fail)
	@for log in $(TOP_CHECKS)/clock_density.straddle.log $(TOP_CHECKS)/clock_density.behind_mux.log; do \
		grep -q 'FAIL .* squares hold more than' $$log || { echo "clock density failed $$log for another reason"; exit 1; }; \
	done

# the flat SLVT count on four copies of a pipe whose share the top's own cells
# bring under the limit once but not four times, which must fail
vt-share-flat-case:
	$(call own_check,SLVT share,vt_share_flat.case,CHECK_DEF=tests/cases/vt_share/four_pipes.def CHECK_LEFS=tests/cases/vt_share/slvt_pipe.lef CHECK_PIPE_DEF=tests/cases/vt_share/slvt_pipe.def openroad -exit -no_init scripts/check_vt_share.tcl,fail)
	@grep -q 'FAIL the flat die over the limit' $(TOP_CHECKS)/vt_share_flat.case.log \
		|| { echo "the flat SLVT count failed the bad input for another reason"; exit 1; }

# clock-path slews of the flat top and of the pipe alone, one session for
# each level, corner and mode
CLOCK_SLEW_RUN = FLAT_TOP=$(FLAT_TOP) FLAT_PIPE=$(FLAT_PIPE) FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) \
	sta -no_init -exit -threads 2 scripts/check_clock_slew.tcl
CLOCK_SLEW_RUNS := $(foreach level,umber_srr srr_pipe,$(foreach corner,SS FF,$(foreach mode,func shift bist,clock-slew.$(level).$(corner).$(mode))))
clock-slew: $(CLOCK_SLEW_RUNS)
clock-slew.%:
	$(call own_check,clock-path slew,clock_slew.$*,SLEW_LEVEL=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) SLEW_MODE=$(word 3,$(subst ., ,$*)) $(CLOCK_SLEW_RUN))

clock-slew-case:
	$(call own_check,clock-path slew,clock_slew.case,SLEW_LEVEL=umber_srr FLAT_CORNER=FF SLEW_MODE=func FLAT_EXTRA_SDC=tests/cases/clock_slew/tight_clock_path.sdc $(CLOCK_SLEW_RUN),fail)
	@grep -q 'FAIL .* over the clock-path max transition' $(TOP_CHECKS)/clock_slew.case.log \
		|| { echo "clock-path slew failed the bad input for another reason"; exit 1; }

# supply bumps of the top for sign-off, written from the grid's M9 straps
bumps: $(BUILD)/umber_srr/floorplan.odb
	BUMPS_DEF=$(BUILD)/umber_srr/floorplan.def BUMPS_PIPE_LEF=$(VIEWS)/srr_pipe.lef BUMPS_TOML=signoff/umber_srr.bumps.toml \
		openroad -exit -no_init -threads 4 -log $(BUILD)/umber_srr/bumps.log scripts/bumps.tcl > /dev/null \
		|| { grep '^bumps' $(BUILD)/umber_srr/bumps.log; exit 1; }
	@grep '^bumps' $(BUILD)/umber_srr/bumps.log

# layout picture of the top for the README and the run records
runs/srr_pipe.png: $(CHECKED)/srr_pipe/final.odb scripts/picture.tcl
	@mkdir -p $(CHECK_LOGS)/srr_pipe
	PICTURE_DEF=$(CHECKED)/srr_pipe/final.def PICTURE_WIDTH=600 PICTURE_PNG=$@ \
	PICTURE_LEFS="$(PLATFORM)/lef/fakeregfile_128x64.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 -log $(CHECK_LOGS)/srr_pipe/picture.log scripts/picture.tcl > /dev/null

runs/umber_srr.png: $(CHECKED)/umber_srr/final.odb scripts/picture.tcl
	@mkdir -p $(CHECK_LOGS)/umber_srr
	PICTURE_DEF=$(CHECKED)/umber_srr/final.def PICTURE_WIDTH=600 PICTURE_PNG=$@ \
	PICTURE_LEFS="$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef $(CHECKED_VIEWS)/srr_pipe.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 -log $(CHECK_LOGS)/umber_srr/picture.log scripts/picture.tcl > /dev/null

# IR drop maps of a level from a sign-off run with the ir check, at 1.25
# times the run's power, on a fixed scale a level so that maps of two runs
# compare
IR_LEVEL ?= umber_srr
IR_RUN ?= $(BUILD)/signoff/$(IR_LEVEL).full
IR_MAP ?= runs/$(IR_LEVEL)-ir.png
IR_LABEL ?=
# each level's limit in percent of the supply, releases 1.0 to 1.2's unless set
srr_pipe_IR_LIMIT ?= 0.5
umber_srr_IR_LIMIT ?= 1.9
srr_pipe_IR := --scale-mv 5 --limit-pct $(srr_pipe_IR_LIMIT) --lef $(PLATFORM)/lef/fakeregfile_128x64.lef
umber_srr_IR := --scale-mv 20 --limit-pct $(umber_srr_IR_LIMIT) --pipe-def $(CHECKED)/srr_pipe/final.def \
	--lef $(PLATFORM)/lef/fakeram_256x128.lef --lef $(CHECKED_VIEWS)/srr_pipe.lef
.PHONY: ir-map
ir-map:
	python3 scripts/ir_map.py $(IR_RUN) $($(IR_LEVEL)_IR) --def $(CHECKED)/$(IR_LEVEL)/final.def \
		--label "$(IR_LABEL)" --out $(IR_MAP)

include flow/handoff/handoff.mk
include eco/mbist/mbist.mk
include eco/recover/recover.mk
include eco/recover/causes/causes.mk
include grade/1g2/readings/readings.mk
include grade/1g2/grade.mk
