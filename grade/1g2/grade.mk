# 1.2 GHz grade

GRADE_1G2 := grade/1g2
GRADE_1G2_BUILD := $(BUILD)/1g2
GRADE_1G2_VIEWS := $(GRADE_1G2_BUILD)/views

# The grade builds release 1.2's design, the memory test change's patched
# copy, with the grade's constraints, Vt flavours and settings, in its own
# build folder.
grade_1g2_rtl = $(addprefix $(MBIST_SOURCES)/,$($(1)_RTL))
GRADE_1G2_SETTINGS := VT_FLAVOURS="R L SL" \
	srr_pipe_RTL="$(call grade_1g2_rtl,srr_pipe)" \
	umber_srr_RTL="$(call grade_1g2_rtl,umber_srr)" \
	srr_pipe_SDC=$(GRADE_1G2)/constraints/srr_pipe.func.sdc \
	umber_srr_SDC=$(GRADE_1G2)/constraints/umber_srr.func.sdc \
	srr_pipe_FLOW_INPUTS="$(GRADE_1G2)/srr_pipe/config.tcl $(GRADE_1G2)/pins/srr_pipe.pins flow/common/fixed_pins.tcl" \
	umber_srr_FLOW_INPUTS="$(GRADE_1G2)/umber_srr/config.tcl $(GRADE_1G2)/pins/umber_srr.pins flow/common/fixed_pins.tcl \
		$(GRADE_1G2)/constraints/umber_srr.bist.sdc constraints/umber_srr.shift.sdc flow/umber_srr/modes.tcl \
		flow/common/regions.tcl flow/common/clock_gate_clones.tcl flow/common/clock_slew_mend.tcl flow/common/clock_cells.tcl flow/common/hold_trade.tcl"
grade_1g2_make = FLOW_GRADE=$(GRADE_1G2) $(MAKE) --no-print-directory BUILD=$(GRADE_1G2_BUILD) \
	VIEWS=$(GRADE_1G2_VIEWS) CHECKED=$(GRADE_1G2_BUILD) CHECKED_VIEWS=$(GRADE_1G2_VIEWS) $(GRADE_1G2_SETTINGS)

.PHONY: grade-1g2-layouts grade-1g2-%

# the pipe first, then the top on the grade pipe's views
grade-1g2-layouts: $(MBIST_SOURCES)/.patched
	$(grade_1g2_make) gds-srr_pipe
	$(grade_1g2_make) gds-umber_srr

# any target of the Makefile in the grade's build, such as a stage
grade-1g2-%: $(MBIST_SOURCES)/.patched
	$(grade_1g2_make) $*

# design files of the grade, with the bench at the grade's period
GRADE_1G2_DESIGNS := $(GRADE_1G2_BUILD)/design.json $(GRADE_1G2_BUILD)/designs/srr_pipe.json
$(GRADE_1G2_DESIGNS) &: $(MBIST_SOURCES)/.patched $(GRADE_1G2)/flow/design_files.py
	python3 $(GRADE_1G2)/flow/design_files.py $(MBIST) $(GRADE_1G2_BUILD)

.PHONY: grade-1g2-designs
grade-1g2-designs: $(GRADE_1G2_DESIGNS)

# hand-off views of the grade
GRADE_1G2_HANDOFF ?= $(GRADE_1G2_BUILD)/handoff
GRADE_1G2_HANDOFF_SCRATCH ?= $(GRADE_1G2_HANDOFF)/scratch
GRADE_1G2_RELEASE := $(BUILD)/recover/handoff

# The hand-off reads the grade's layouts and memory views and never builds
# them. Without these rules the main build's stage rules would take
# build/1g2/LEVEL for a level of their own.
grade_1g2_missing = @echo "missing $@, which make grade-1g2-layouts builds"; exit 1
$(GRADE_1G2_BUILD)/%/final.odb:
	$(grade_1g2_missing)
$(GRADE_1G2_BUILD)/%/final.gds:
	$(grade_1g2_missing)
$(GRADE_1G2_VIEWS)/%.lib:
	$(grade_1g2_missing)

# the release's hand-off flow on the grade's settings and constraints
# The memories' power is that of the grade's sign-off: the design plan's
# figures at 1.2 times the access rate.
GRADE_1G2_HANDOFF_SETTINGS = HANDOFF=$(GRADE_1G2_HANDOFF) \
	HANDOFF_SCRATCH=$(GRADE_1G2_HANDOFF_SCRATCH) HANDOFF_LAYOUTS=$(GRADE_1G2_BUILD) \
	HANDOFF_VIEWS=$(GRADE_1G2_VIEWS) HANDOFF_CONFIGS=flow HANDOFF_GRADE=$(GRADE_1G2) \
	HANDOFF_SDC_FOLDERS="$(GRADE_1G2)/constraints constraints" \
	HANDOFF_MEMORY_POWER="fakeregfile_128x64 1.8e-3 fakeram_256x128 4.8e-3" \
	HANDOFF_TARGET=grade-1g2-handoff

# a level's abstract against release 1.2's, byte for byte or by outline and
# pins, with the moves in its timing views
GRADE_1G2_ABSTRACTS = $(GRADE_1G2_HANDOFF)
GRADE_1G2_ABSTRACT_CORNERS = $(HANDOFF_CORNERS)
grade-1g2-abstract-%:
	@test -f $(GRADE_1G2_RELEASE)/$*/$*.lef || { echo "missing $(GRADE_1G2_RELEASE)/$*/$*.lef"; exit 1; }
	@test -f $(GRADE_1G2_ABSTRACTS)/$*/$*.lef || { echo "missing $(GRADE_1G2_ABSTRACTS)/$*/$*.lef"; exit 1; }
	@if cmp -s $(GRADE_1G2_RELEASE)/$*/$*.lef $(GRADE_1G2_ABSTRACTS)/$*/$*.lef; then \
		echo "abstract of $*: equal to release 1.2's byte for byte"; \
	else \
		echo "abstract of $*: not equal to release 1.2's byte for byte, outline and pins compared; lines of one alone:"; \
		diff $(GRADE_1G2_RELEASE)/$*/$*.lef $(GRADE_1G2_ABSTRACTS)/$*/$*.lef | grep '^[<>]' | head -20; \
	fi
	@mkdir -p $(GRADE_1G2_ABSTRACTS)/checks
	@python3 flow/handoff/compare_release.py $* $(GRADE_1G2_RELEASE)/$* $(GRADE_1G2_ABSTRACTS)/$* $(GRADE_1G2_ABSTRACT_CORNERS) \
		> $(GRADE_1G2_ABSTRACTS)/checks/release-1.2.$*.txt || { cat $(GRADE_1G2_ABSTRACTS)/checks/release-1.2.$*.txt; exit 1; }
	@cat $(GRADE_1G2_ABSTRACTS)/checks/release-1.2.$*.txt

.PHONY: grade-1g2-handoff grade-1g2-handoff-cases

# views, their checks, and both levels against release 1.2
# Release 1.2's pipe views are checked again from its own tables, so that
# both grades' differences stand side by side.
grade-1g2-handoff:
	$(MAKE) --no-print-directory $(GRADE_1G2_HANDOFF_SETTINGS) handoff-views handoff-checks
	$(MAKE) --no-print-directory $(foreach level,$(LEVELS),grade-1g2-abstract-$(level))
	@echo "release 1.2's pipe view against flat timing, from its own tables"
	@for corner in $(HANDOFF_CORNERS); do \
		tclsh flow/handoff/check_timing.tcl $$corner $(GRADE_1G2_RELEASE)/checks/pipe_pins.$$corner.flat.txt \
			$(GRADE_1G2_RELEASE)/checks/pipe_pins.$$corner.block.txt || exit 1; \
	done
	@echo "grade-1g2-handoff: pass, views in $(GRADE_1G2_HANDOFF)"

# the release's cases on the grade's views, and a pin moved against release
# 1.2's, all of which must fail
GRADE_1G2_CASES := $(GRADE_1G2_HANDOFF_SCRATCH)/cases
grade-1g2-handoff-cases:
	$(MAKE) --no-print-directory $(GRADE_1G2_HANDOFF_SETTINGS) handoff-cases
	@tclsh tests/cases/handoff/fault.tcl pin_moved $(GRADE_1G2_HANDOFF)/srr_pipe/srr_pipe.lef \
		$(GRADE_1G2_CASES)/pin_moved/srr_pipe/srr_pipe.lef
	@if $(MAKE) --no-print-directory grade-1g2-abstract-srr_pipe GRADE_1G2_ABSTRACTS=$(GRADE_1G2_CASES)/pin_moved \
		GRADE_1G2_ABSTRACT_CORNERS=; then \
		echo "the abstract check against release 1.2 passed a moved pin"; exit 1; \
	else \
		echo "the abstract check against release 1.2 failed the moved pin, as it must"; \
	fi

# the grade's pipes where release 1.2 places them, and a top with one pipe
# moved 0.432 um, which the check must fail
.PHONY: grade-1g2-places grade-1g2-places-case
grade-1g2-places:
	python3 $(GRADE_1G2)/flow/check_places.py $(GRADE_1G2_BUILD)/umber_srr/final.def $(BUILD)/recover/umber_srr/final.def

grade-1g2-places-case:
	@if python3 $(GRADE_1G2)/flow/check_places.py tests/cases/grade_places/moved_pipe.def \
		$(BUILD)/recover/umber_srr/final.def; then \
		echo "check_places passed a moved pipe"; exit 1; \
	else \
		echo "check_places failed the moved pipe, as it must"; \
	fi

# own checks and locked testbench of the grade
include $(GRADE_1G2)/checks.mk
include $(GRADE_1G2)/bench/bench.mk
