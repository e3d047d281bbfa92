# Memory test change of release 1.1, on the frozen design's layouts

MBIST := $(BUILD)/mbist
MBIST_SOURCES := $(MBIST)/src
MBIST_VIEWS := $(MBIST)/views
MBIST_PATCHES := eco/mbist/rtl.patch eco/mbist/test.patch

# The top's stages run on four threads, as the frozen design's do.
$(MBIST)/umber_srr/%: private THREADS := 4

.PHONY: mbist-sources mbist-layouts mbist-frozen

# patched copy
# The frozen sources that the patches change are copied into the build and
# patched there. A patch that does not apply exactly stops the build.
MBIST_FROZEN := rtl tb models tests/netlist
$(MBIST)/sources.digest: FORCE
	$(call digest,$(sort $(shell find $(MBIST_FROZEN) -type f)) $(MBIST_PATCHES) eco/mbist/design_files.py)

$(MBIST_SOURCES)/.patched: $(MBIST)/sources.digest
	@echo "patched copy: $(MBIST_SOURCES)"
	rm -rf $(MBIST_SOURCES)
	mkdir -p $(MBIST_SOURCES)
	cp -r --parents $(MBIST_FROZEN) $(MBIST_SOURCES)
	@for patch in $(MBIST_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(MBIST_SOURCES) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "mbist: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	python3 eco/mbist/design_files.py $(MBIST_SOURCES) $(MBIST)
	touch $@

mbist-sources: $(MBIST_SOURCES)/.patched

# memory views of the change, as the frozen design's
$(MBIST_VIEWS)/fake%.lib: $(VIEWS)/fake%.lib
	@mkdir -p $(@D)
	cp $< $@

mbist_level_views = $(foreach macro,$($(1)_MACROS),$(MBIST_VIEWS)/$(macro).lib) $(mbist_$(1)_VIEWS)
mbist_umber_srr_VIEWS := $(MBIST_VIEWS)/fakeregfile_128x64.lib $(MBIST_VIEWS)/srr_pipe.lef \
	$(MBIST_VIEWS)/srr_pipe.slow.lib $(MBIST_VIEWS)/srr_pipe.typical.lib $(MBIST_VIEWS)/srr_pipe.fast.lib \
	$(MBIST_VIEWS)/srr_pipe.clock_cells.txt

# synthesis of the patched RTL
$(MBIST)/%/synth.digest: $(MBIST_SOURCES)/.patched FORCE | views
	$(call digest,$(addprefix $(MBIST_SOURCES)/,$($*_RTL)) $($*_SDC) tools/synth.tcl \
		$(foreach macro,$($*_MACROS),$(VIEWS)/$(macro).lib))

$(MBIST)/%/synth.v: $(MBIST)/%/synth.digest
	$(call synthesize,$*,$(addprefix $(MBIST_SOURCES)/,$($*_RTL)),$(MBIST)/$*,$(VIEWS))

# the changed engine of each level, and the Liberty that the patch reads
srr_pipe_ENGINE := u_pipe_bist
umber_srr_ENGINE := u_residency_store.u_bist
patch_libraries = $(SYNTH_LIBS) $(filter %.lib,$(foreach macro,$($(1)_MACROS),$(MBIST_VIEWS)/$(macro).lib) \
	$(foreach block,$($(1)_BLACKBOXES),$(MBIST_VIEWS)/$(block).slow.lib))

# The change starts from each level's final database, the pipe first and the
# top on the changed pipe's views.
$(MBIST)/srr_pipe/bist.digest: $(BUILD)/srr_pipe/final.odb $(call mbist_level_views,srr_pipe)
$(MBIST)/umber_srr/bist.digest: $(BUILD)/umber_srr/final.odb $(call mbist_level_views,umber_srr)
$(MBIST)/%/bist.digest: $(MBIST)/%/synth.v FORCE
	$(call digest,$< $(BUILD)/$*/final.v $(BUILD)/$*/final.def $($*_SDC) $($*_FLOW_INPUTS) \
		$(call mbist_level_views,$*) $(FLOW_COMMON) flow/$*/config.tcl eco/mbist/flow/$*/config.tcl \
		eco/mbist/flow/$*/bist.tcl eco/mbist/flow/bist_eco.tcl flow/common/eco_edit.tcl flow/common/eco_patch.py \
		flow/common/clock_cells.tcl)

# database edits, from the frozen and the new netlist
$(MBIST)/%/bist_patch.tcl: $(MBIST)/%/bist.digest
	@echo "engine change: $*"
	python3 flow/common/eco_patch.py --old $(BUILD)/$*/final.v --new $(MBIST)/$*/synth.v \
		--engine $($*_ENGINE) --liberty $(call patch_libraries,$*) --tcl $@ --summary $(MBIST)/$*/bist_patch.json

$(MBIST)/%/bist.odb: $(MBIST)/%/bist_patch.tcl
	@echo "memory test change on the frozen layout: $*"
	ECO_START=$(BUILD)/$*/final.odb ECO_PATCH=$< $(LAYOUT) -log $(MBIST)/$*/bist.log eco/mbist/flow/$*/bist.tcl > /dev/null \
		|| { grep '^eco' $(MBIST)/$*/bist.log; exit 1; }
	@cat $(MBIST)/$*/reports/bist.summary.txt

# fill and final database
$(MBIST)/%/final.digest: $(MBIST)/%/bist.odb FORCE
	$(call digest,$< $($*_SDC) $($*_FLOW_INPUTS) $(call mbist_level_views,$*) $(FLOW_COMMON) \
		eco/mbist/flow/$*/config.tcl eco/mbist/flow/$*/final.tcl flow/common/clock_cells.tcl)

$(MBIST)/%/final.odb: $(MBIST)/%/final.digest
	@echo "fill and final database of the change: $*"
	$(LAYOUT) -log $(MBIST)/$*/final.log eco/mbist/flow/$*/final.tcl > /dev/null
	@cat $(MBIST)/$*/reports/final.summary.txt

# views of the changed pipe for the top, one session a corner
$(MBIST_VIEWS)/srr_pipe.lef: $(MBIST)/srr_pipe/final.odb eco/mbist/flow/srr_pipe/views.tcl
	@echo "views of the changed pipe"
	for corner in slow typical fast; do \
		FLOW_CORNER=$$corner VIEW_STAGE=final \
		$(LAYOUT) -log $(MBIST)/srr_pipe/views.$$corner.log eco/mbist/flow/srr_pipe/views.tcl > /dev/null || exit 1; \
	done

$(MBIST_VIEWS)/srr_pipe.slow.lib $(MBIST_VIEWS)/srr_pipe.typical.lib $(MBIST_VIEWS)/srr_pipe.fast.lib \
	$(MBIST_VIEWS)/srr_pipe.clock_cells.txt: $(MBIST_VIEWS)/srr_pipe.lef ;

# layout streams, the top's with the changed pipe
$(MBIST)/%/final.gds: $(MBIST)/%/final.odb flow/common/stream_gds.py
	$(call stream_gds,$*,$(MBIST)/$*,$(MBIST_VIEWS),$(mbist_$*_GDS))

mbist_umber_srr_GDS := $(MBIST)/srr_pipe/final.gds
$(MBIST)/umber_srr/final.gds: $(mbist_umber_srr_GDS)

mbist-gds-%: $(MBIST)/%/final.gds ;
mbist-layouts: $(foreach level,$(LEVELS),$(MBIST)/$(level)/final.gds)

# the pipe's engine alone on the patched RTL, with the pipe's netlist
# testbench; make netlist-bist-srr_pipe $(MBIST_CHECKED) runs it on the
# changed pipe's netlist
.PHONY: mbist-pipe-bist-rtl
MBIST_PIPE_RTL = $(addprefix $(MBIST_SOURCES)/,$(srr_pipe_RTL))
mbist-pipe-bist-rtl: NETLIST_BENCHES = $(MBIST_SOURCES)/tests/netlist
mbist-pipe-bist-rtl: $(MBIST_SOURCES)/.patched
	@$(call netlist_check,bist,srr_pipe,$(MBIST_PIPE_RTL),$(MBIST_SOURCES)/models/fakeregfile_128x64.v,$(MBIST)/rtl/srr_pipe/bist)

# the frozen section of each level's sign-off of the change, with the cells
# that the change removed
mbist-frozen: $(foreach level,$(LEVELS),$(MBIST)/$(level)/bist.odb)
	for level in $(LEVELS); do \
		python3 eco/mbist/frozen_exceptions.py $$level $(MBIST)/$$level/bist_patch.json \
			signoff/$${level}_mbist.frozen.toml || exit 1; \
	done

# own checks of the changed layouts, with the patched benches and models:
# make TARGETS $(MBIST_CHECKED)
MBIST_CHECKED = CHECKED=$(MBIST) CHECKED_VIEWS=$(MBIST_VIEWS) MODELS=$(MBIST_SOURCES)/models \
	NETLIST_BENCHES=$(MBIST_SOURCES)/tests/netlist

.PHONY: print-mbist-checked
print-mbist-checked:
	@echo $(MBIST_CHECKED)

# the frozen design's and the change's layouts against those of releases 1.0
# and 1.1
.PHONY: release-checksums
release-checksums: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(MBIST)/$(level)/final.gds)
	@echo "layouts against the releases' builds"
	sha256sum --check --strict runs/release-layouts.sha256

# repair buffers of the top's change by endpoint class
.PHONY: mbist-repair-buffers
mbist-repair-buffers: $(BUILD)/umber_srr/final.odb $(MBIST)/umber_srr/final.odb
	python3 eco/mbist/repair_buffers.py --frozen $(BUILD)/umber_srr/final.v \
		--changed $(MBIST)/umber_srr/final.v --patch $(MBIST)/umber_srr/bist_patch.tcl \
		--log $(MBIST)/umber_srr/bist.log --liberty $(call patch_libraries,umber_srr)

# mutant proofs: each surviving mutant of the change that no run can catch
# changes no output of its module from reset. Each proof is a target of its
# own, so that make -j runs them side by side.
MBIST_PROOFS = $(patsubst eco/mbist/proofs/%/proof.conf,%,$(sort $(wildcard eco/mbist/proofs/*/proof.conf)))
.PHONY: mbist-mutant-proofs mbist-mutant-proofs-case $(addprefix mbist-mutant-proof-,$(MBIST_PROOFS)) \
	mbist-mutant-proof-case-sat mbist-mutant-proof-case-dprove-queue mbist-mutant-proof-case-dprove-bank
mbist-mutant-proofs: $(addprefix mbist-mutant-proof-,$(MBIST_PROOFS))
	@echo "mutant proofs: all $(words $(MBIST_PROOFS)) passed"

$(addprefix mbist-mutant-proof-,$(MBIST_PROOFS)): mbist-mutant-proof-%: $(MBIST_SOURCES)/.patched
	@eco/mbist/proofs/prove.sh $*

# Each engine's proof on a mutant that changes an output, which must fail: the
# router's proof on found stuck at 1 (caught by the bench), and for dprove,
# which must find a counterexample, the miss queue's proof on an entry loaded
# while it is valid and the bank's proof on a read word taken a cycle early.
mbist-mutant-proofs-case: mbist-mutant-proof-case-sat mbist-mutant-proof-case-dprove-queue \
	mbist-mutant-proof-case-dprove-bank

mbist-mutant-proof-case-sat: $(MBIST_SOURCES)/.patched
	@if eco/mbist/proofs/prove.sh fill_router_ahead eco/mbist/proofs/cases/found_stuck.patch; then \
		echo "the mutant proof passed a mutant that changes an output"; exit 1; \
	else \
		echo "the mutant proof failed the mutant that changes an output, as it must"; \
	fi

# $(1) proof, $(2) case patch
define dprove_case
	@mkdir -p $(MBIST)/proofs; eco/mbist/proofs/prove.sh $(1) eco/mbist/proofs/cases/$(2).patch \
		| tee $(MBIST)/proofs/case-$(2).out; \
	if grep -q "^FAIL $(1): Networks are NOT EQUIVALENT" $(MBIST)/proofs/case-$(2).out; then \
		echo "the dprove proof found the counterexample of the mutant that changes an output, as it must"; \
	else \
		echo "the dprove proof did not find the counterexample of the mutant that changes an output"; exit 1; \
	fi
endef

mbist-mutant-proof-case-dprove-queue: $(MBIST_SOURCES)/.patched
	$(call dprove_case,miss_queue_load,valid_entry_overwrite)

mbist-mutant-proof-case-dprove-bank: $(MBIST_SOURCES)/.patched
	$(call dprove_case,bank_read_word,read_word_early)
