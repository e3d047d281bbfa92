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
		$(GRADE_1G2)/constraints/umber_srr.bist.sdc constraints/umber_srr.shift.sdc flow/umber_srr/modes.tcl"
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
