# Own checks of the 1.2 GHz grade

# The checks read the grade's layouts and sign-off runs and write into a
# folder of their own, so that they can run while a layout of the grade is
# rebuilt.
GRADE_1G2_CHECKS := $(BUILD)/1g2-checks
GRADE_1G2_PERIOD_NS := 0.833
GRADE_1G2_SIGNOFF := $(BUILD)/signoff

# netlist benches of the patched copy, with the tclk period taken from
# +period_ns
GRADE_1G2_BENCHES := $(GRADE_1G2_CHECKS)/benches
GRADE_1G2_BENCH_SOURCES := $(addprefix $(MBIST_SOURCES)/tests/netlist/,scan_shift.sv srr_pipe_tb.sv umber_srr_tb.sv)
$(GRADE_1G2_BENCHES)/.patched: $(GRADE_1G2_BENCH_SOURCES) $(GRADE_1G2)/bench/netlist_period.patch
	@echo "netlist benches with a period: $(@D)"
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(GRADE_1G2_BENCH_SOURCES) $(@D)
	patch -d $(@D) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(GRADE_1G2)/bench/netlist_period.patch \
		|| { echo "grade: the period patch does not apply to the patched copy's netlist benches"; exit 1; }
	touch $@

# own checks of the grade's layouts: make TARGETS $(GRADE_1G2_CHECKED)
# Release 1.2's benches and memory models, the grade's constraints for func
# and bist and release 1.0's for shift, and the grade's IR limits.
GRADE_1G2_CHECKED = CHECKED=$(GRADE_1G2_BUILD) CHECKED_VIEWS=$(GRADE_1G2_VIEWS) CHECK_LOGS=$(GRADE_1G2_CHECKS) \
	MODELS=$(MBIST_SOURCES)/models NETLIST_BENCHES=$(GRADE_1G2_BENCHES) NETLIST_STAGE=final \
	NETLIST_PLUSARGS=+period_ns=$(GRADE_1G2_PERIOD_NS) \
	FLAT_TOP=$(GRADE_1G2_SIGNOFF)/umber_srr_1g2.full FLAT_PIPE=$(GRADE_1G2_SIGNOFF)/srr_pipe_1g2.full \
	FLAT_CONSTRAINTS=$(GRADE_1G2)/constraints:constraints srr_pipe_IR_LIMIT=0.6 umber_srr_IR_LIMIT=1.8

.PHONY: print-grade-1g2-checked grade-1g2-checks grade-1g2-pipe-checks grade-1g2-top-checks grade-1g2-checks-case \
	grade-1g2-pipe-bist-rtl grade-1g2-constraints-case
print-grade-1g2-checked:
	@echo $(GRADE_1G2_CHECKED)

# every own check, the pipe's first, each step counted
grade-1g2-checks: $(GRADE_1G2_BENCHES)/.patched | views
	$(GRADE_1G2)/checks.sh pipe top

grade-1g2-pipe-checks: $(GRADE_1G2_BENCHES)/.patched | views
	$(GRADE_1G2)/checks.sh pipe

grade-1g2-top-checks: $(GRADE_1G2_BENCHES)/.patched | views
	$(GRADE_1G2)/checks.sh top

# the checks on bad inputs, which must fail
grade-1g2-checks-case: $(GRADE_1G2_BENCHES)/.patched | views
	$(GRADE_1G2)/checks.sh cases

# a pipe engine alone on the patched RTL at the grade's period
grade-1g2-pipe-bist-rtl: NETLIST_BENCHES = $(GRADE_1G2_BENCHES)
grade-1g2-pipe-bist-rtl: NETLIST_PLUSARGS = +period_ns=$(GRADE_1G2_PERIOD_NS)
grade-1g2-pipe-bist-rtl: $(GRADE_1G2_BENCHES)/.patched
	@$(call netlist_check,bist,srr_pipe,$(MBIST_PIPE_RTL),$(MBIST_SOURCES)/models/fakeregfile_128x64.v,$(GRADE_1G2_CHECKS)/rtl/srr_pipe/bist)

# release 1.2's layouts timed flat with the grade's constraints, which must
# fail setup at SS, so that the checks are seen to read the grade's 833 ps
GRADE_1G2_RELEASE_FLAT = FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(TOP_CHECKS)/flat_release_1.2 \
	FLAT_TOP=$(GRADE_1G2_SIGNOFF)/umber_srr_recover.full FLAT_PIPE=$(GRADE_1G2_SIGNOFF)/srr_pipe_recover.full \
	FLAT_CONSTRAINTS=$(GRADE_1G2)/constraints:constraints sta -no_init -exit -threads 4 scripts/flat_timing.tcl
grade-1g2-constraints-case: TOP_CHECKS = $(GRADE_1G2_CHECKS)/umber_srr/checks
grade-1g2-constraints-case:
	$(call own_check,flat timing,flat_timing.release_1.2,$(GRADE_1G2_RELEASE_FLAT),fail)
	@grep -q '^flat: constraints $(GRADE_1G2)/constraints/umber_srr.func.sdc$$' $(TOP_CHECKS)/flat_timing.release_1.2.log \
		&& grep -q '^flat: FAIL setup at SS' $(TOP_CHECKS)/flat_timing.release_1.2.log \
		|| { echo "flat timing failed release 1.2 for another reason"; exit 1; }

# layout pictures of the grade
runs/srr_pipe-1g2.png: $(GRADE_1G2_BUILD)/srr_pipe/final.odb scripts/picture.tcl
	@mkdir -p $(GRADE_1G2_CHECKS)/srr_pipe
	PICTURE_DEF=$(GRADE_1G2_BUILD)/srr_pipe/final.def PICTURE_WIDTH=600 PICTURE_PNG=$@ \
	PICTURE_LEFS="$(PLATFORM)/lef/fakeregfile_128x64.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 -log $(GRADE_1G2_CHECKS)/srr_pipe/picture.log \
		scripts/picture.tcl > /dev/null

runs/umber_srr-1g2.png: $(GRADE_1G2_BUILD)/umber_srr/final.odb scripts/picture.tcl
	@mkdir -p $(GRADE_1G2_CHECKS)/umber_srr
	PICTURE_DEF=$(GRADE_1G2_BUILD)/umber_srr/final.def PICTURE_WIDTH=600 PICTURE_PNG=$@ \
	PICTURE_LEFS="$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef $(GRADE_1G2_VIEWS)/srr_pipe.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 -log $(GRADE_1G2_CHECKS)/umber_srr/picture.log \
		scripts/picture.tcl > /dev/null
