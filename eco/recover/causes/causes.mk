# Causes of the recovery ECO

# The readings take the built layouts and sign-off runs of releases 1.0 and
# 1.1 from the build, and never rebuild them.

CAUSES := $(BUILD)/recover/causes
causes_tools = ROUTER="$(LAYOUT)" STA=sta FLOW_HOME=$(FLOW_HOME)

# The router's sessions run on four threads one at a time, as the change
# stage did in the build, and OpenSTA's on one thread, three side by side.
$(addprefix recover-causes-,top-hold pipe-setup pipe-buffers): private THREADS := 4

.PHONY: recover-causes recover-causes-top-hold recover-causes-pipe-setup recover-causes-pipe-buffers
# one reading at a time, even under make -j, to stay within four threads
recover-causes:
	$(MAKE) recover-causes-top-hold
	$(MAKE) recover-causes-pipe-setup
	$(MAKE) recover-causes-pipe-buffers

recover-causes-top-hold:
	$(causes_tools) REPAIR_LIBERTY="$(call patch_libraries,umber_srr)" \
		eco/recover/causes/top_hold.sh $(CAUSES)/top_hold

recover-causes-pipe-setup:
	$(causes_tools) eco/recover/causes/pipe_setup.sh $(CAUSES)/pipe_setup

recover-causes-pipe-buffers:
	REPAIR_LIBERTY="$(call patch_libraries,srr_pipe)" TOP_LIBERTY="$(call patch_libraries,umber_srr)" \
		eco/recover/causes/pipe_buffers.sh $(CAUSES)/pipe_buffers
