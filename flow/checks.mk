# Own checks of the routed database

CLOCK_CORNERS := SS TT FF
CHECKS_DIR := $(BUILD)/checks

.PHONY: check-layout check-clock test-checks

check-layout: $(BUILD)/final.odb
	ODB=$< RULES=$(RULES_DIR)/rules.json JSON=$(CHECKS_DIR)/check_layout.json \
	  openroad -python -no_splash -exit scripts/check_layout.py \
	  2>&1 | tee $(BUILD)/logs/check_layout.log

# One session for each corner, with only that corner's Liberty read. The kit has one RC
# set, so the later corners read the first corner's extraction unless SPEF names one.
check-clock: $(BUILD)/final.odb
	status=0; \
	spef=$(SPEF); \
	for corner in $(CLOCK_CORNERS); do \
	  SPEF=$$spef CORNER=$$corner ODB=$< SDC=$(FUNC_SDC) OUT_DIR=$(CHECKS_DIR) $(OPENROAD) scripts/clock_tree.tcl \
	    2>&1 | tee $(BUILD)/logs/clock_tree_$$corner.log || status=1; \
	  spef=$${spef:-$(CHECKS_DIR)/clock_tree_$$corner.spef}; \
	done; \
	exit $$status

test-checks: $(BUILD)/final.odb
	RULES=$(RULES_DIR)/rules.json WORK=$(CHECKS_DIR)/tests tests/layout/run.sh $<
