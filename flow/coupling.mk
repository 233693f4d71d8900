# Timing with the top's wires on the reserved M7 tracks, included by the Makefile

COUPLING := $(BUILD)/coupling
COUPLING_CORNERS := SS FF
COUPLING_SPEFS := $(foreach name,baseline reserved quiet switching_late switching_early,$(COUPLING)/$(name).spef)
COUPLING_TABLES := $(foreach corner,$(COUPLING_CORNERS),$(COUPLING)/timing_$(corner).txt)

.PHONY: coupling-study

coupling-study: $(COUPLING_TABLES)
	cat $(COUPLING_TABLES)

# Extraction with the tracks empty and with a wire on each
$(COUPLING)/coupling.json $(COUPLING_SPEFS) &: $(BUILD)/stamps/coupling
	mkdir -p $(COUPLING)
	IN_DB=$(BUILD)/final.odb OUT_DIR=$(COUPLING) \
	  $(OPENROAD) flow/coupling.tcl 2>&1 | tee $(BUILD)/logs/coupling.log
$(BUILD)/stamps/coupling: $(BUILD)/final.odb $(RULES_DIR)/rules.tcl FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(COMMON) flow/coupling.tcl

# Setup and hold in each case, one session a corner
$(COUPLING_TABLES): $(COUPLING)/timing_%.txt: $(COUPLING)/coupling.json $(FUNC_SDC)
	CORNER=$* IN_DB=$(BUILD)/final.odb OUT_DIR=$(COUPLING) SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/coupling.tcl 2>&1 | tee $(BUILD)/logs/coupling_$*.log
