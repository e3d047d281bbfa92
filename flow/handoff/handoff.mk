# Hand-off views of both levels

# The shipped views are those of the recovery. HANDOFF_LAYOUTS,
# HANDOFF_VIEWS and HANDOFF_CONFIGS name its layouts, the memory views and
# the settings that the scripts read.
HANDOFF := $(BUILD)/recover/handoff
HANDOFF_SCRATCH := $(BUILD)/recover/scratch/handoff
HANDOFF_LAYOUTS := $(BUILD)/recover
HANDOFF_VIEWS := $(BUILD)/recover/views
HANDOFF_CONFIGS := eco/recover/flow
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist
HANDOFF_CHECKS := $(HANDOFF)/checks

# A speed grade names its settings folder, its constraints folder ahead of
# the release's, its memories' power and its make target. Left empty, they
# give the releases' views.
HANDOFF_GRADE :=
HANDOFF_SDC_FOLDERS := constraints
HANDOFF_MEMORY_POWER :=
HANDOFF_TARGET :=

# constraints of a level and mode, from the first folder that holds them
handoff_sdc = $(firstword $(wildcard $(foreach folder,$(HANDOFF_SDC_FOLDERS),$(folder)/$(1).$(2).sdc)) \
	$(lastword $(HANDOFF_SDC_FOLDERS))/$(1).$(2).sdc)
handoff_settings = $(HANDOFF_CONFIGS)/$(1)/config.tcl $(if $(HANDOFF_GRADE),$(HANDOFF_GRADE)/$(1)/config.tcl)

# The views and their checks run on four threads. The setting stays private,
# so that the layout stages that they depend on keep their own.
HANDOFF_THREADS := 4
$(HANDOFF)/% handoff-timing-%: private THREADS := $(HANDOFF_THREADS)
handoff-cases: private THREADS := $(HANDOFF_THREADS)
HANDOFF_RUN = HANDOFF_ROOT=$(HANDOFF) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	HANDOFF_CONFIGS=$(HANDOFF_CONFIGS) $(if $(HANDOFF_GRADE),FLOW_GRADE=$(HANDOFF_GRADE)) \
	$(if $(HANDOFF_MEMORY_POWER),HANDOFF_MEMORY_POWER="$(HANDOFF_MEMORY_POWER)") $(LAYOUT)

# mode and corner of a constraints file, from its stem
handoff_mode = $(basename $*)
handoff_corner = $(patsubst .%,%,$(suffix $*))

.PHONY: handoff handoff-views handoff-checks handoff-cases handoff-pins-% handoff-timing-% handoff-release-1.0 \
	handoff-release-1.1 handoff-checksums

handoff: handoff-views handoff-checks handoff-release-1.1 handoff-release-1.0 handoff-checksums grade-1g2-handoff

# both designs' views of releases 1.0 and 1.1 against those released
handoff-checksums: handoff-views handoff-release-1.0 handoff-release-1.1
	@echo "hand-off views against the releases' builds"
	sha256sum --check --strict --quiet runs/release-handoff.sha256

handoff-views: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/MANIFEST.txt)

# run one session of the router into a log, printing its own lines
define handoff_session
	@mkdir -p $(HANDOFF)/logs
	$(2) $(HANDOFF_RUN) -log $(HANDOFF)/logs/$(1).log $(3) > /dev/null \
		|| { grep '^handoff' $(HANDOFF)/logs/$(1).log; exit 1; }
	@grep '^handoff' $(HANDOFF)/logs/$(1).log
endef

# views of one level
# The top's views read the pipe's hand-off timing views, which carry power.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_LAYOUTS)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_LAYOUTS)/$(1)/final.odb flow/handoff/layout.tcl $(call handoff_settings,$(1))
	@echo "hand-off abstract, netlists and parasitics: $(1)"
	@mkdir -p $$(@D)
	$$(call handoff_session,$(1).layout,HANDOFF_DESIGN=$(1) HANDOFF_FOLDER=$(HANDOFF)/$(1),flow/handoff/layout.tcl)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/$(1).lef ;

$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF)/$(1)/$(1).spef flow/handoff/timing.tcl $(FLOW_COMMON) $(call handoff_settings,$(1)) \
		$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode))) \
		$(foreach macro,$($(1)_MACROS),$(HANDOFF_VIEWS)/$(macro).lib) \
		$(foreach block,$($(1)_BLACKBOXES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(block)/$(block).$(corner).lib))
	@echo "hand-off constraints$$(if $$(filter func.%,$$*), and timing view): $(1) $$*"
	$$(call handoff_session,$(1).$$*,HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$(handoff_mode) FLOW_CORNER=$$(handoff_corner) \
		HANDOFF_SDC=$$(call handoff_sdc,$(1),$$(handoff_mode)),flow/handoff/timing.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(corner).lib): $(HANDOFF)/$(1)/$(1).%.lib: $(HANDOFF)/$(1)/$(1).func.%.sdc ;

$(HANDOFF)/$(1)/MANIFEST.txt: flow/handoff/manifest.tcl $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(corner).lib) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(mode).$(corner).sdc))
	$(if $(HANDOFF_MEMORY_POWER),HANDOFF_MEMORY_POWER="$(HANDOFF_MEMORY_POWER)") tclsh flow/handoff/manifest.tcl \
		$(1) $(HANDOFF)/$(1) "$(HANDOFF_CORNERS)" "$(HANDOFF_MODES)" $(if $(HANDOFF_TARGET),$(HANDOFF_LAYOUTS) $(HANDOFF_TARGET))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# the views against those of release 1.1, the memory test change's, built in
# the tree
# The abstracts must be equal; the timing views' figures that moved are
# listed.
HANDOFF_1_1 := $(BUILD)/mbist/handoff
handoff-release-1.1: handoff-views
	$(MAKE) handoff-views HANDOFF=$(HANDOFF_1_1) HANDOFF_SCRATCH=$(BUILD)/mbist/scratch/handoff \
		HANDOFF_LAYOUTS=$(BUILD)/mbist HANDOFF_VIEWS=$(BUILD)/mbist/views HANDOFF_CONFIGS=eco/mbist/flow
	@mkdir -p $(HANDOFF_CHECKS)
	@for level in $(LEVELS); do \
		python3 flow/handoff/compare_release.py $$level $(HANDOFF_1_1)/$$level $(HANDOFF)/$$level \
			$(HANDOFF_CORNERS) > $(HANDOFF_CHECKS)/release-1.1.$$level.txt \
			|| { cat $(HANDOFF_CHECKS)/release-1.1.$$level.txt; exit 1; }; \
		cat $(HANDOFF_CHECKS)/release-1.1.$$level.txt; \
	done

# the views against those of release 1.0, the frozen design's, built in the
# tree
# The abstracts' outline and pins must be equal; the timing views' figures
# that moved are listed.
HANDOFF_1_0 := $(BUILD)/handoff
handoff-release-1.0: handoff-views
	$(MAKE) handoff-views HANDOFF=$(HANDOFF_1_0) HANDOFF_SCRATCH=$(BUILD)/scratch/handoff \
		HANDOFF_LAYOUTS=$(BUILD) HANDOFF_VIEWS=$(VIEWS) HANDOFF_CONFIGS=flow
	@mkdir -p $(HANDOFF_CHECKS)
	@for level in $(LEVELS); do \
		python3 flow/handoff/compare_release.py $$level $(HANDOFF_1_0)/$$level $(HANDOFF)/$$level \
			$(HANDOFF_CORNERS) > $(HANDOFF_CHECKS)/release-1.0.$$level.txt \
			|| { cat $(HANDOFF_CHECKS)/release-1.0.$$level.txt; exit 1; }; \
		cat $(HANDOFF_CHECKS)/release-1.0.$$level.txt; \
	done

# checks of the views
handoff-checks: $(foreach level,$(LEVELS),handoff-pins-$(level)) $(foreach corner,$(HANDOFF_CORNERS),handoff-timing-$(corner))

# abstract pins against netlist ports
handoff-pins-%: $(HANDOFF)/%/MANIFEST.txt
	@echo "abstract pins against netlist ports: $*"
	@tclsh flow/handoff/check_pins.tcl $* $(HANDOFF)/$*/$*.lef $(HANDOFF)/$*/$*.v $(HANDOFF)/$*/$*.pg.v

# slack at the pipe pins, flat against the pipe's view
# $(1) corner, $(2) path and name of the tables, $(3) the pipe's view
define handoff_compare
	@mkdir -p $(dir $(2))
	@for style in flat block; do \
		HANDOFF_COMPARE=$$style FLOW_CORNER=$(1) HANDOFF_PIPE_VIEW=$(3) HANDOFF_TABLE=$(2).$$style.txt \
			$(HANDOFF_RUN) -log $(2).$$style.log flow/handoff/compare.tcl > /dev/null \
			|| { grep '^handoff' $(2).$$style.log; exit 1; }; \
		grep '^handoff' $(2).$$style.log; \
	done
endef

handoff-timing-%: handoff-views
	@echo "pipe view against flat timing: $*"
	$(call handoff_compare,$*,$(HANDOFF_CHECKS)/pipe_pins.$*,$(HANDOFF)/srr_pipe/srr_pipe.$*.lib)
	@tclsh flow/handoff/check_timing.tcl $* $(HANDOFF_CHECKS)/pipe_pins.$*.flat.txt $(HANDOFF_CHECKS)/pipe_pins.$*.block.txt

# the same checks on faulty views, which must fail
HANDOFF_CASES := $(HANDOFF_SCRATCH)/cases
handoff-cases: handoff-views
	@mkdir -p $(HANDOFF_CASES)
	@tclsh tests/cases/handoff/fault.tcl pin_renamed $(HANDOFF)/srr_pipe/srr_pipe.lef $(HANDOFF_CASES)/srr_pipe.lef
	@if tclsh flow/handoff/check_pins.tcl srr_pipe $(HANDOFF_CASES)/srr_pipe.lef \
		$(HANDOFF)/srr_pipe/srr_pipe.v $(HANDOFF)/srr_pipe/srr_pipe.pg.v; then \
		echo "the pin check passed a renamed pin"; exit 1; \
	else \
		echo "the pin check failed the renamed pin, as it must"; \
	fi
	@if python3 flow/handoff/compare_release.py srr_pipe $(HANDOFF_CASES) $(HANDOFF)/srr_pipe; then \
		echo "the comparison with the earlier release passed a renamed pin"; exit 1; \
	else \
		echo "the comparison with the earlier release failed the renamed pin, as it must"; \
	fi
	@tclsh tests/cases/handoff/fault.tcl late_clock $(HANDOFF)/srr_pipe/srr_pipe.slow.lib $(HANDOFF_CASES)/srr_pipe.slow.lib
	$(call handoff_compare,slow,$(HANDOFF_CASES)/late_clock,$(HANDOFF_CASES)/srr_pipe.slow.lib)
	@if tclsh flow/handoff/check_timing.tcl slow $(HANDOFF_CASES)/late_clock.flat.txt $(HANDOFF_CASES)/late_clock.block.txt; then \
		echo "the view check passed a late view"; exit 1; \
	else \
		echo "the view check failed the late view, as it must"; \
	fi
