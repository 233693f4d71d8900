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

# Own check: setup and hold with a grounded wire on every reserved track, in both modes at SS
# and FF, one session a mode and corner with only that corner's Liberty
COUPLING_CHECK := $(BUILD)/coupling_check
COUPLING_CHECK_CORNERS := SS FF
COUPLING_CHECK_MODES := func shift

.PHONY: check-coupling check-coupling-fault

check-coupling: $(COUPLING)/quiet.spef $(FUNC_SDC) $(SHIFT_SDC)
	status=0; \
	for mode in $(COUPLING_CHECK_MODES); do \
	  for corner in $(COUPLING_CHECK_CORNERS); do \
	    CORNER=$$corner MODE=$$mode SPEF=$(COUPLING)/quiet.spef SDC=constraints/$$mode.sdc \
	      IN_DB=$(BUILD)/final.odb OUT_DIR=$(COUPLING_CHECK) $(OPENROAD) scripts/coupling_timing.tcl \
	      2>&1 | tee $(BUILD)/logs/coupling_check_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	grep -h '^coupling check: .* \(setup\|hold\) ' $(foreach mode,$(COUPLING_CHECK_MODES),$(foreach corner,\
	  $(COUPLING_CHECK_CORNERS),$(BUILD)/logs/coupling_check_$(mode)_$(corner).log)) || status=1; \
	exit $$status

# The check must fail on setup at SS when the clock is 200 ps short
check-coupling-fault: $(COUPLING)/quiet.spef
	! CORNER=SS MODE=func SPEF=$(COUPLING)/quiet.spef SDC=tests/cases/coupling_short_clock.sdc \
	  IN_DB=$(BUILD)/final.odb OUT_DIR=$(COUPLING_CHECK)/fault $(OPENROAD) scripts/coupling_timing.tcl \
	  > $(BUILD)/logs/coupling_check_fault.log 2>&1
	grep '^coupling check: func SS FAIL' $(BUILD)/logs/coupling_check_fault.log
	python3 -c "import json, sys; wns = json.load(open('$(COUPLING_CHECK)/fault/timing_func_SS.json'))['setup']['wns_ps']; \
	  print(f'coupling check fault: setup {wns} ps with the short clock'); sys.exit(wns > -150)"

# The switching bound split between clock nets and signals, and with the clock nets' coupling
# scaled, one session a corner
.PHONY: coupling-split
COUPLING_SPLIT := $(foreach corner,$(COUPLING_CORNERS),$(COUPLING)/split_$(corner).txt)

coupling-split: $(COUPLING_SPLIT)
	cat $(COUPLING)/split.json $(COUPLING_SPLIT)

# QUIET_NETS names nets kept at a factor of 1 in a further case, with all others switching
QUIET_NETS ?=
$(COUPLING)/split.json: $(COUPLING)/coupling.json $(BUILD)/stamps/coupling_split
	IN_DB=$(BUILD)/final.odb OUT_DIR=$(COUPLING) QUIET_NETS="$(QUIET_NETS)" \
	  openroad -python -no_splash -exit flow/coupling_split.py 2>&1 | tee $(BUILD)/logs/coupling_split.log
	test -s $@

$(BUILD)/stamps/coupling_split: FORCE
	@$(STAMP) $@ flow/coupling_split.py "QUIET_NETS=$(QUIET_NETS)"

$(COUPLING_SPLIT): $(COUPLING)/split_%.txt: $(COUPLING)/split.json flow/coupling_split.tcl $(FUNC_SDC)
	CORNER=$* IN_DB=$(BUILD)/final.odb OUT_DIR=$(COUPLING) SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/coupling_split.tcl 2>&1 | tee $(BUILD)/logs/coupling_split_$*.log
	test -s $@
