# Power and margin recovery of release 1.2, on the memory test change's layouts

RECOVER := $(BUILD)/recover
RECOVER_VIEWS := $(RECOVER)/views

# Both levels' stages run on four threads.
$(RECOVER)/%: private THREADS := 4

.PHONY: recover-layouts recover-frozen recover-checks recover-buffers print-recover-checked

# memory views, as the change's
$(RECOVER_VIEWS)/fake%.lib: $(MBIST_VIEWS)/fake%.lib
	@mkdir -p $(@D)
	cp $< $@

recover_level_views = $(foreach macro,$($(1)_MACROS),$(RECOVER_VIEWS)/$(macro).lib) $(recover_$(1)_VIEWS)
recover_umber_srr_VIEWS := $(RECOVER_VIEWS)/fakeregfile_128x64.lib $(RECOVER_VIEWS)/srr_pipe.lef \
	$(RECOVER_VIEWS)/srr_pipe.slow.lib $(RECOVER_VIEWS)/srr_pipe.typical.lib $(RECOVER_VIEWS)/srr_pipe.fast.lib \
	$(RECOVER_VIEWS)/srr_pipe.clock_cells.txt
RECOVER_FLOW := $(FLOW_COMMON) flow/common/clock_cells.tcl eco/recover/flow/modes.tcl eco/recover/flow/recover_edit.tcl \
	tools/recover_hooks.tcl
recover_inputs = $(MBIST)/$(1)/final.def $(MBIST)/$(1)/final.v $(BUILD)/$(1)/final.v \
	$(foreach mode,func shift bist,constraints/$(1).$(mode).sdc) $(call recover_level_views,$(1)) $(RECOVER_FLOW) \
	flow/$(1)/config.tcl eco/mbist/flow/$(1)/config.tcl eco/recover/flow/$(1)/config.tcl

# buffer removals that hold allows at the fast corner
$(RECOVER)/srr_pipe/select.digest: $(MBIST)/srr_pipe/final.odb $(call recover_level_views,srr_pipe)
$(RECOVER)/umber_srr/select.digest: $(MBIST)/umber_srr/final.odb $(call recover_level_views,umber_srr)
$(RECOVER)/%/select.digest: FORCE
	$(call digest,$(call recover_inputs,$*) eco/recover/flow/select.tcl eco/recover/flow/$*/select.tcl)

$(RECOVER)/%/select.hold.tsv: $(RECOVER)/%/select.digest
	@echo "buffer removals at the fast corner: $*"
	FLOW_CORNER=fast $(LAYOUT) -log $(RECOVER)/$*/select.log eco/recover/flow/$*/select.tcl > /dev/null \
		|| { grep '^recover' $(RECOVER)/$*/select.log; exit 1; }
	@grep '^recover: .* can go' $(RECOVER)/$*/select.log

# the recovery at the slow corner, routed
$(RECOVER)/%/recover.digest: $(RECOVER)/%/select.hold.tsv FORCE
	$(call digest,$< $(call recover_inputs,$*) eco/recover/flow/recover.tcl eco/recover/flow/$*/recover.tcl)

$(RECOVER)/%/recover.odb: $(RECOVER)/%/recover.digest
	@echo "recovery on the change's layout: $*"
	FLOW_CORNER=slow $(LAYOUT) -log $(RECOVER)/$*/recover.log eco/recover/flow/$*/recover.tcl > /dev/null \
		|| { grep '^recover' $(RECOVER)/$*/recover.log; exit 1; }
	@cat $(RECOVER)/$*/reports/recover.summary.txt

# hold mend at the fast corner
$(RECOVER)/%/mend.digest: $(RECOVER)/%/recover.odb FORCE
	$(call digest,$(RECOVER)/$*/recover.def $(RECOVER)/$*/select.start.txt $(call recover_inputs,$*) \
		eco/recover/flow/mend.tcl eco/recover/flow/$*/mend.tcl)

$(RECOVER)/%/mend.odb: $(RECOVER)/%/mend.digest
	@echo "hold mend of the recovery: $*"
	FLOW_CORNER=fast $(LAYOUT) -log $(RECOVER)/$*/mend.log eco/recover/flow/$*/mend.tcl > /dev/null \
		|| { grep '^recover' $(RECOVER)/$*/mend.log; exit 1; }
	@cat $(RECOVER)/$*/reports/mend.summary.txt

# fill and final database
$(RECOVER)/%/final.digest: $(RECOVER)/%/mend.odb FORCE
	$(call digest,$(RECOVER)/$*/mend.def $(call recover_inputs,$*) eco/recover/flow/final.tcl \
		eco/recover/flow/$*/final.tcl)

$(RECOVER)/%/final.odb: $(RECOVER)/%/final.digest
	@echo "fill and final database of the recovery: $*"
	$(LAYOUT) -log $(RECOVER)/$*/final.log eco/recover/flow/$*/final.tcl > /dev/null

# every mode on extracted wires, one session a corner
$(RECOVER)/%/reports/check.fast.summary.txt: $(RECOVER)/%/final.odb eco/recover/flow/check.tcl eco/recover/flow/%/check.tcl
	@echo "timing of the recovery: $*"
	for corner in slow fast; do \
		FLOW_CORNER=$$corner $(LAYOUT) -log $(RECOVER)/$*/check.$$corner.log eco/recover/flow/$*/check.tcl > /dev/null || exit 1; \
	done
	@cat $(RECOVER)/$*/reports/check.slow.summary.txt $@

recover-checks: $(foreach level,$(LEVELS),$(RECOVER)/$(level)/reports/check.fast.summary.txt)

# views of the recovered pipe for the top, one session a corner
$(RECOVER_VIEWS)/srr_pipe.lef: $(RECOVER)/srr_pipe/final.odb eco/recover/flow/srr_pipe/views.tcl
	@echo "views of the recovered pipe"
	for corner in slow typical fast; do \
		FLOW_CORNER=$$corner VIEW_STAGE=final \
		$(LAYOUT) -log $(RECOVER)/srr_pipe/views.$$corner.log eco/recover/flow/srr_pipe/views.tcl > /dev/null || exit 1; \
	done

$(RECOVER_VIEWS)/srr_pipe.slow.lib $(RECOVER_VIEWS)/srr_pipe.typical.lib $(RECOVER_VIEWS)/srr_pipe.fast.lib \
	$(RECOVER_VIEWS)/srr_pipe.clock_cells.txt: $(RECOVER_VIEWS)/srr_pipe.lef ;

# layout streams, the top's with the recovered pipe
$(RECOVER)/%/final.gds: $(RECOVER)/%/final.odb flow/common/stream_gds.py
	$(call stream_gds,$*,$(RECOVER)/$*,$(RECOVER_VIEWS),$(recover_$*_GDS))

recover_umber_srr_GDS := $(RECOVER)/srr_pipe/final.gds
$(RECOVER)/umber_srr/final.gds: $(recover_umber_srr_GDS)

recover-gds-%: $(RECOVER)/%/final.gds ;
recover-layouts: $(foreach level,$(LEVELS),$(RECOVER)/$(level)/final.gds)

# the frozen section of each level's sign-off of the recovery
recover-frozen: $(foreach level,$(LEVELS),$(RECOVER)/$(level)/mend.odb)
	for level in $(LEVELS); do \
		python3 eco/recover/frozen_exceptions.py $$level signoff/$${level}_recover.frozen.toml \
			$(RECOVER)/$$level/recover.changes.tsv $(RECOVER)/$$level/mend.changes.tsv || exit 1; \
	done

# the buffers removed and kept, by kind, origin and endpoint class
$(RECOVER)/%/classes.tsv: $(RECOVER)/%/select.hold.tsv eco/recover/flow/classes.tcl eco/recover/flow/%/classes.tcl
	@echo "endpoint classes of the repair buffers: $*"
	$(LAYOUT) -log $(RECOVER)/$*/classes.log eco/recover/flow/$*/classes.tcl > /dev/null \
		|| { grep '^recover' $(RECOVER)/$*/classes.log; exit 1; }

recover-buffers: $(foreach level,$(LEVELS),$(RECOVER)/$(level)/recover.odb $(RECOVER)/$(level)/classes.tsv)
	for level in $(LEVELS); do \
		python3 eco/recover/buffer_record.py $$level $(RECOVER)/$$level || exit 1; \
	done

# own checks of the recovered layouts: make TARGETS $(RECOVER_CHECKED)
RECOVER_CHECKED = CHECKED=$(RECOVER) CHECKED_VIEWS=$(RECOVER_VIEWS) MODELS=$(MBIST_SOURCES)/models \
	NETLIST_BENCHES=$(MBIST_SOURCES)/tests/netlist

print-recover-checked:
	@echo $(RECOVER_CHECKED)

# layout pictures of the recovered levels
runs/srr_pipe-recover.png: $(RECOVER)/srr_pipe/final.odb scripts/picture.tcl
	PICTURE_DEF=$(RECOVER)/srr_pipe/final.def PICTURE_WIDTH=600 PICTURE_PNG=$@ \
	PICTURE_LEFS="$(PLATFORM)/lef/fakeregfile_128x64.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 -log $(RECOVER)/srr_pipe/picture.log scripts/picture.tcl > /dev/null

runs/umber_srr-recover.png: $(RECOVER)/umber_srr/final.odb scripts/picture.tcl
	PICTURE_DEF=$(RECOVER)/umber_srr/final.def PICTURE_WIDTH=600 PICTURE_PNG=$@ \
	PICTURE_LEFS="$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef $(RECOVER_VIEWS)/srr_pipe.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 -log $(RECOVER)/umber_srr/picture.log scripts/picture.tcl > /dev/null

# the record's scripts on inputs that break them, which must fail
.PHONY: recover-cases
recover-cases:
	@if python3 eco/recover/buffer_record.py case tests/cases/recover/kept_in_layout; then \
		echo "the buffer record passed a buffer that both corners let go but the layout kept"; exit 1; \
	else \
		echo "the buffer record failed the buffer kept in the layout, as it must"; \
	fi
	@mkdir -p $(RECOVER)/cases
	@if python3 eco/recover/frozen_exceptions.py case $(RECOVER)/cases/frozen.toml \
		tests/cases/recover/kept_in_layout/recover.changes.tsv; then \
		echo "the frozen section was written for changes that remove no cell"; exit 1; \
	else \
		echo "the frozen section failed the changes that remove no cell, as it must"; \
	fi

# the recovered layouts against release 1.2's build
.PHONY: release-1.2-checksums
release-1.2-checksums: $(foreach level,$(LEVELS),$(RECOVER)/$(level)/final.gds)
	@echo "layouts against release 1.2's build"
	sha256sum --check --strict runs/release-1.2-layouts.sha256
