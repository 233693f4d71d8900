# Own checks of the rule set and the routed database

CLOCK_CORNERS := SS TT FF
CHECKS_DIR := $(BUILD)/checks

.PHONY: check-rules check-rules-fault check-layout check-trunks check-clock test-checks check-drc-die \
  check-drc-die-fault

# Every value of the rule set against the kit, and the same on copies loosened in one value each
check-rules: $(RULES_DIR)/rules.tcl
	RULES_JSON=$(RULES_DIR)/rules.json RULES_TCL=$(RULES_DIR)/rules.tcl \
	  openroad -python -no_splash -exit scripts/check_rules.py
check-rules-fault: $(RULES_DIR)/rules.tcl
	python3 tests/rules/run_cases.py --rules $(RULES_DIR) --out $(BUILD)/rules_fault

check-layout: $(BUILD)/final.odb
	ODB=$< RULES=$(RULES_DIR)/rules.json JSON=$(CHECKS_DIR)/check_layout.json \
	  openroad -python -no_splash -exit scripts/check_layout.py \
	  2>&1 | tee $(BUILD)/logs/check_layout.log

check-trunks: $(BUILD)/final.odb
	SCOPE=trunks ODB=$< RULES=$(RULES_DIR)/rules.json JSON=$(CHECKS_DIR)/check_trunks.json \
	  openroad -python -no_splash -exit scripts/check_layout.py \
	  2>&1 | tee $(BUILD)/logs/check_trunks.log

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

# The kit's DRC deck over the whole die, since sign-off's drc check reads a sample of windows on
# a die this size; and its fault test
DRC_THREADS ?= 4
check-drc-die: $(BUILD)/final.gds
	THREADS=$(DRC_THREADS) python3 scripts/drc_die.py $< $(CHECKS_DIR)/drc_die 2>&1 | tee $(BUILD)/logs/drc_die.log

check-drc-die-fault: $(BUILD)/final.gds
	THREADS=$(DRC_THREADS) tests/drc/fault_test.sh $< $(CHECKS_DIR)/drc_die_fault
