# Readings of the 1.2 GHz grade

# The readings take release 1.2's layouts and sign-off runs from the build,
# and never rebuild them.

GRADE_READINGS := $(BUILD)/1g2/readings

# OpenSTA's sessions run on one thread, four side by side, and then the
# router's on four threads, one at a time.
grade-readings: private THREADS := 4

.PHONY: grade-readings
grade-readings:
	ROUTER="$(LAYOUT)" FLOW_HOME=$(FLOW_HOME) grade/1g2/readings/readings.sh $(GRADE_READINGS)
