# Hand-off views of the routed block, included by the Makefile

VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/minv_$(corner).lib)
VIEW_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/stamps/views_$(corner))
MODEL_SDC := $(BUILD)/timing_model/func.sdc

.PHONY: views check-abstract check-abstract-cases

views: $(VIEWS)/minv.lef $(VIEWS)/minv.v $(VIEWS)/minv_power.v $(VIEWS)/minv.spef $(VIEW_LIBS) \
  $(VIEWS)/func.sdc $(VIEWS)/shift.sdc

# Abstract and netlists
$(VIEWS)/minv.lef $(VIEWS)/minv.v $(VIEWS)/minv_power.v &: $(BUILD)/stamps/abstract
	mkdir -p $(VIEWS)
	IN_DB=$(BUILD)/final.odb OUT_DIR=$(VIEWS) \
	  $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BUILD)/logs/abstract.log
$(BUILD)/stamps/abstract: $(BUILD)/final.odb $(RULES_DIR)/rules.tcl FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(COMMON) flow/abstract.tcl

# Parasitics, one SPEF for every corner
$(VIEWS)/minv.spef: $(BUILD)/stamps/parasitics
	mkdir -p $(VIEWS)
	IN_DB=$(BUILD)/final.odb OUT_SPEF=$@ \
	  $(OPENROAD) flow/parasitics.tcl 2>&1 | tee $(BUILD)/logs/parasitics.log
$(BUILD)/stamps/parasitics: $(BUILD)/final.odb $(RULES_DIR)/rules.tcl FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(COMMON) flow/parasitics.tcl

# The timing models read func.sdc without its set_driving_cell line, since
# write_timing_model would count the driving cell's delay into every arc
$(MODEL_SDC): $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

# Timing models, one session a corner
$(VIEW_LIBS): $(VIEWS)/minv_%.lib: $(BUILD)/stamps/views_% $(VIEWS)/minv.spef $(MODEL_SDC)
	CORNER=$* IN_DB=$(BUILD)/final.odb OUT_DIR=$(VIEWS) SDC=$(MODEL_SDC) SPEF=$(VIEWS)/minv.spef \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log
$(VIEW_STAMPS): $(BUILD)/stamps/views_%: $(BUILD)/final.odb $(RULES_DIR)/rules.tcl FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(COMMON) flow/views.tcl

# Mode constraints as they stand
$(VIEWS)/func.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	cp $< $@
$(VIEWS)/shift.sdc: $(SHIFT_SDC)
	mkdir -p $(@D)
	cp $< $@

# Straight M7 wires on every reserved track across the abstract
check-abstract: $(VIEWS)/minv.lef $(RULES_DIR)/rules.tcl
	LEF=$< TECH_LEF=$(firstword $(KIT_LEFS)) RULES=$(RULES_DIR)/rules.json \
	  openroad -python -no_splash -exit scripts/check_abstract.py

# The same test on small abstracts, one clean and the others each with one fault
check-abstract-cases: $(RULES_DIR)/rules.tcl
	python3 tests/abstract/run_cases.py --rules $(RULES_DIR)/rules.json --out $(BUILD)/abstract_cases
