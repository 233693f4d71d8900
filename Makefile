# MINV build: synthesis to GDS on ASAP7, and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/flow
THREADS ?= 8
DESIGN ?= design.json
DESIGN_TOP ?= $(shell python3 flow/design_files.py $(DESIGN) top)
DESIGN_FILES ?= $(shell python3 flow/design_files.py $(DESIGN) files)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export THREADS
export RULES_DIR := $(BUILD)/rules
export STAGE_DIR := $(BUILD)

$(shell mkdir -p $(BUILD)/logs)
STAMP := python3 flow/stamp.py
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
COMMON := flow/common.tcl flow/settings/kit.tcl $(RULES_DIR)/rules.tcl

.PHONY: ci rules synth floorplan global_place legal place cts global_route route route_trunks slot_repair eco final ci-flow check-floorplan early signoff \
  clean-flow FORCE
FORCE:

# Rule set from the kit
rules: $(RULES_DIR)/rules.tcl
$(RULES_DIR)/rules.tcl: $(BUILD)/stamps/rules
	python3 flow/rules/derive_rules.py --out $(RULES_DIR)
$(BUILD)/stamps/rules: FORCE
	@$(STAMP) $@ flow/rules/derive_rules.py $(KIT_LEFS) $(PLATFORM)/openRoad/make_tracks.tcl

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/stamps/synth
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" \
	  yosys -q -c flow/synth.tcl -l $(BUILD)/logs/synth.log > /dev/null
	python3 flow/cell_count.py $(BUILD)/synth_stat.txt $(BUILD)/synth.json
$(BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ $(DESIGN_FILES) flow/synth.tcl flow/cell_count.py flow/settings/kit.tcl \
	  flow/settings/synth.tcl DESIGN_TOP=$(DESIGN_TOP)

# Floorplan, scan flops, macros, pins, taps and power grid
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	SYNTH_NETLIST=$(BUILD)/synth.v DESIGN_TOP=$(DESIGN_TOP) OUT_DB=$@ \
	  $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log
$(BUILD)/stamps/floorplan: $(BUILD)/synth.v $(RULES_DIR)/rules.tcl FORCE
	@$(STAMP) $@ $(BUILD)/synth.v $(COMMON) flow/floorplan.tcl flow/scan_swap.tcl \
	  flow/channel_taps.tcl flow/settings/floorplan.tcl DESIGN_TOP=$(DESIGN_TOP)

# Global placement and scan chains
global_place: $(BUILD)/global_place.odb
$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place
	IN_DB=$(BUILD)/floorplan.odb OUT_DB=$@ SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/global_place.log
$(BUILD)/stamps/global_place: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.odb $(COMMON) $(FUNC_SDC) flow/global_place.tcl \
	  flow/scan_stitch.tcl flow/check_design.tcl flow/settings/place.tcl

# Repair, detailed placement, timing and a picture
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/stamps/place
	IN_DB=$(BUILD)/global_place.odb OUT_DB=$@ SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log
	ODB=$@ PNG=$(BUILD)/place.png openroad -python -no_splash -exit flow/image.py
$(BUILD)/stamps/place: $(BUILD)/global_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/global_place.odb $(COMMON) $(FUNC_SDC) flow/place.tcl \
	  flow/check_design.tcl flow/image.py flow/settings/place.tcl

# Clock tree and repair
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	IN_DB=$(BUILD)/place.odb OUT_DB=$@ SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log
$(BUILD)/stamps/cts: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.odb $(COMMON) $(FUNC_SDC) flow/cts.tcl flow/clock_arrivals.tcl flow/clock_nets.tcl \
	  flow/settings/place.tcl flow/settings/cts.tcl

# Global routing, repair and the channel report
global_route: $(BUILD)/global_route.odb
$(BUILD)/global_route.odb: $(BUILD)/stamps/global_route
	IN_DB=$(BUILD)/cts.odb OUT_DB=$@ SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/global_route.log
	ODB=$@ OUT=$(BUILD)/channels.json openroad -python -no_splash -exit flow/channel_report.py \
	  | tee $(BUILD)/channels.txt
$(BUILD)/stamps/global_route: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.odb $(COMMON) $(FUNC_SDC) flow/global_route.tcl flow/channel_report.py \
	  flow/settings/place.tcl flow/settings/route.tcl flow/settings/floorplan.tcl

# Fill and detailed routing
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/stamps/route
	IN_DB=$(BUILD)/global_route.odb OUT_DB=$@ \
	  $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log
$(BUILD)/stamps/route: $(BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/global_route.odb $(COMMON) flow/route.tcl flow/settings/place.tcl \
	  flow/settings/route.tcl

# Clock trunks that the detailed router took below M6 away from their pins, routed again on
# M6/M7 with every other wire held, one group after another (flow/trunk_repair.sh). Not in the
# chain to sign-off: the router does not hold the new wires to corner-to-corner spacing against
# the held wires: run 17 left seven corner-to-corner breaks on M2 and M3 (run record 17).
route_trunks: $(BUILD)/route_trunks.odb
$(BUILD)/route_trunks.odb: $(BUILD)/stamps/route_trunks
	BUILD=$(BUILD) THREADS=$(THREADS) flow/trunk_repair.sh $(BUILD)/route.odb $@ $(BUILD)/trunks \
	  2>&1 | tee $(BUILD)/logs/route_trunks.log
$(BUILD)/stamps/route_trunks: $(BUILD)/route.odb $(RULES_DIR)/rules.tcl FORCE
	@$(STAMP) $@ $(BUILD)/route.odb $(COMMON) flow/trunk_repair.sh flow/trunk_repair.py flow/routed_wires.py \
	  flow/settings/trunks.tcl

# Block wires that close a slot around a reserved M7 track, routed again off M7 there, in
# rounds until the top-level route test on an abstract of the database moves no track
# (flow/slot_repair.sh, flow/slot_repair.py). With no track moved the database passes through
# unchanged. The same stage runs again on the ECO's database, whose routing can close a slot.
SLOT_REPAIR_FILES := flow/slot_repair.sh flow/slot_repair.py flow/routed_wires.py flow/abstract.tcl \
  flow/top_route.tcl scripts/check_top_route.py flow/settings/place.tcl flow/settings/route.tcl
SLOT_REPAIR := $(BUILD)/slot_repair
slot_repair: $(BUILD)/slot_repair.odb
$(BUILD)/slot_repair.odb: $(BUILD)/stamps/slot_repair
	THREADS=$(THREADS) flow/slot_repair.sh $(BUILD)/route.odb $@ $(SLOT_REPAIR) $(BUILD)/logs/slot_repair \
	  2>&1 | tee $(BUILD)/logs/slot_repair.log
$(BUILD)/stamps/slot_repair: $(BUILD)/route.odb $(RULES_DIR)/rules.tcl FORCE
	@$(STAMP) $@ $(BUILD)/route.odb $(COMMON) $(SLOT_REPAIR_FILES)

# Repair of the routed database on its own extraction, and the result's timing on a fresh one
eco: $(BUILD)/eco_slot_repair.odb $(BUILD)/eco_timing.json
$(BUILD)/route.spef: $(BUILD)/slot_repair.odb flow/parasitics.tcl
	IN_DB=$< OUT_SPEF=$@ \
	  $(OPENROAD) flow/parasitics.tcl 2>&1 | tee $(BUILD)/logs/route_parasitics.log
# ECO_HOLD_MARGIN_PS raises the hold trigger and margin, which forces a repair
ECO_HOLD_MARGIN_PS ?=
# The routed database's extraction with a grounded wire on every reserved M7 track
# (flow/coupling.tcl, as for make check-coupling)
ROUTE_COUPLING := $(BUILD)/route_coupling
$(ROUTE_COUPLING)/quiet.spef: $(BUILD)/stamps/route_coupling
	mkdir -p $(ROUTE_COUPLING)
	IN_DB=$(BUILD)/slot_repair.odb OUT_DIR=$(ROUTE_COUPLING) \
	  $(OPENROAD) flow/coupling.tcl 2>&1 | tee $(BUILD)/logs/route_coupling.log
$(BUILD)/stamps/route_coupling: $(BUILD)/slot_repair.odb $(RULES_DIR)/rules.tcl FORCE
	@$(STAMP) $@ $(BUILD)/slot_repair.odb $(COMMON) flow/coupling.tcl
# First step: threshold-voltage swaps only, timed on the routed extraction, which they leave
# valid, and on the one with the top's wires
$(BUILD)/eco_vt.odb: $(BUILD)/stamps/eco_vt $(BUILD)/route.spef $(ROUTE_COUPLING)/quiet.spef
	IN_DB=$(BUILD)/slot_repair.odb SPEF=$(BUILD)/route.spef QUIET_SPEF=$(ROUTE_COUPLING)/quiet.spef \
	  OUT_DB=$@ SDC=$(FUNC_SDC) ECO_STEP=vt \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco_vt.log
$(BUILD)/stamps/eco_vt: $(BUILD)/slot_repair.odb FORCE
	@$(STAMP) $@ $(BUILD)/slot_repair.odb $(COMMON) $(FUNC_SDC) flow/eco.tcl flow/clock_nets.tcl \
	  flow/eco_figures.tcl flow/settings/place.tcl flow/settings/route.tcl flow/settings/eco.tcl
# Clock pins over sign-off's slew limit at TT, and the nets that the second step splits
$(BUILD)/clock_slew.json: $(BUILD)/stamps/clock_slew $(BUILD)/route.spef
	IN_DB=$(BUILD)/eco_vt.odb SPEF=$(BUILD)/route.spef OUT_JSON=$@ SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/clock_slew.tcl 2>&1 | tee $(BUILD)/logs/clock_slew.log
$(BUILD)/stamps/clock_slew: $(BUILD)/eco_vt.odb FORCE
	@$(STAMP) $@ $(BUILD)/eco_vt.odb $(COMMON) $(FUNC_SDC) flow/clock_slew.tcl flow/clock_nets.tcl \
	  flow/settings/eco.tcl
# Endpoints below the ECO's floor for hold at FF in the switching case of the reserved-track
# study, timed on the routed database's extraction with a wire on every reserved track
$(BUILD)/switching_hold.txt: $(BUILD)/stamps/switching_hold $(ROUTE_COUPLING)/quiet.spef
	IN_DB=$(BUILD)/eco_vt.odb COUPLING_DIR=$(ROUTE_COUPLING) OUT_LIST=$@ SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/switching_hold.tcl 2>&1 | tee $(BUILD)/logs/switching_hold.log
$(BUILD)/stamps/switching_hold: $(BUILD)/eco_vt.odb FORCE
	@$(STAMP) $@ $(BUILD)/eco_vt.odb $(COMMON) $(FUNC_SDC) flow/switching_hold.tcl flow/settings/eco.tcl
# Second step: new cells and wires for what is left
$(BUILD)/eco.odb: $(BUILD)/stamps/eco $(BUILD)/route.spef
	IN_DB=$(BUILD)/eco_vt.odb SPEF=$(BUILD)/route.spef OUT_DB=$@ SDC=$(FUNC_SDC) ECO_STEP=buffers \
	  CLOCK_SLEW_JSON=$(BUILD)/clock_slew.json SWITCHING_HOLD_LIST=$(BUILD)/switching_hold.txt \
	  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log
$(BUILD)/stamps/eco: $(BUILD)/eco_vt.odb $(BUILD)/clock_slew.json $(BUILD)/switching_hold.txt FORCE
	@$(STAMP) $@ $(BUILD)/eco_vt.odb $(BUILD)/clock_slew.json $(BUILD)/switching_hold.txt $(COMMON) $(FUNC_SDC) flow/eco.tcl \
	  flow/clock_nets.tcl flow/eco_figures.tcl flow/settings/place.tcl flow/settings/route.tcl \
	  flow/settings/eco.tcl ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS)
# The ECO's routing round the new cells, repaired where it closes a slot around a reserved track
ECO_SLOT_REPAIR := $(BUILD)/eco_slot_repair
$(BUILD)/eco_slot_repair.odb: $(BUILD)/stamps/eco_slot_repair
	THREADS=$(THREADS) flow/slot_repair.sh $(BUILD)/eco.odb $@ $(ECO_SLOT_REPAIR) $(BUILD)/logs/eco_slot_repair \
	  2>&1 | tee $(BUILD)/logs/eco_slot_repair.log
$(BUILD)/stamps/eco_slot_repair: $(BUILD)/eco.odb $(RULES_DIR)/rules.tcl FORCE
	@$(STAMP) $@ $(BUILD)/eco.odb $(COMMON) $(SLOT_REPAIR_FILES)
$(BUILD)/eco.spef: $(BUILD)/eco_slot_repair.odb flow/parasitics.tcl
	IN_DB=$< OUT_SPEF=$@ \
	  $(OPENROAD) flow/parasitics.tcl 2>&1 | tee $(BUILD)/logs/eco_parasitics.log
$(BUILD)/eco_timing.json: $(BUILD)/eco.spef $(FUNC_SDC) flow/eco_report.tcl flow/eco_figures.tcl \
  flow/settings/place.tcl flow/settings/eco.tcl
	IN_DB=$(BUILD)/eco_slot_repair.odb SPEF=$< OUT_JSON=$@ SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/eco_report.tcl 2>&1 | tee $(BUILD)/logs/eco_report.log

# Final database, netlist, GDS and a picture
final: $(BUILD)/final.gds $(BUILD)/final.png
$(BUILD)/final.odb: $(BUILD)/stamps/final
	IN_DB=$(BUILD)/eco_slot_repair.odb OUT_DB=$@ SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log
$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(BUILD)/final.def \
	  -rd lefs="$(KIT_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd top=$(DESIGN_TOP) -rd out=$@
$(BUILD)/final.png: $(BUILD)/final.gds flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds=$< -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	  -rd width=1400 -rd out=$@
$(BUILD)/stamps/final: $(BUILD)/eco_slot_repair.odb $(BUILD)/eco_timing.json FORCE
	@$(STAMP) $@ $(BUILD)/eco_slot_repair.odb $(COMMON) $(FUNC_SDC) flow/final.tcl flow/check_design.tcl

# Own checks
check-floorplan: $(BUILD)/place.odb
	ODB=$< RULES=$(RULES_DIR)/rules.json openroad -python -no_splash -exit scripts/check_floorplan.py

# CI: through global placement, then a legal placement without repair for the floorplan check
# and the early sign-off
legal: $(BUILD)/legal.odb
$(BUILD)/legal.odb: $(BUILD)/stamps/legal
	IN_DB=$(BUILD)/global_place.odb OUT_DB=$@ SDC=$(FUNC_SDC) \
	  $(OPENROAD) flow/legalize.tcl 2>&1 | tee $(BUILD)/logs/legal.log
$(BUILD)/stamps/legal: $(BUILD)/global_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/global_place.odb $(COMMON) $(FUNC_SDC) flow/legalize.tcl flow/check_design.tcl \
	  flow/settings/place.tcl

ci-flow: $(BUILD)/legal.odb
	ODB=$< RULES=$(RULES_DIR)/rules.json openroad -python -no_splash -exit scripts/check_floorplan.py

early: $(BUILD)/legal.odb
	signoff run signoff/minv.toml --early $<

# Everything from the sources to GDS and views, the own checks and the signoff command
signoff: $(BUILD)/final.gds $(BUILD)/final.png views
	BUILD=$(BUILD) scripts/signoff.sh

clean-flow:
	rm -rf $(BUILD)

# Landing checks, as CI runs them
ci:
	scripts/ci.sh


# Reserved-track coupling, hand-off views, own layout checks, the scan shift simulation and the
# top-level routing test
include flow/coupling.mk flow/views.mk flow/checks.mk flow/scan.mk flow/top_route.mk

# Every own check's fault test on the built database, each run whatever the others gave; the
# summary lists each with its result and the target fails if any did
FAULT_TESTS := test-checks check-scan-fault check-abstract-cases check-views-fault check-coupling-fault \
  check-top-route-fault check-drc-die-fault
test-faults:
	@mkdir -p $(BUILD)/logs; failed=0; : > $(BUILD)/logs/test_faults.txt; \
	for t in $(FAULT_TESTS); do \
	  if $(MAKE) --no-print-directory $$t BUILD=$(BUILD) THREADS=$(THREADS) > $(BUILD)/logs/$$t.log 2>&1; \
	  then echo "$$t PASS" | tee -a $(BUILD)/logs/test_faults.txt; \
	  else failed=$$((failed + 1)); echo "$$t FAIL (log $(BUILD)/logs/$$t.log)" | tee -a $(BUILD)/logs/test_faults.txt; fi; \
	done; echo "$$failed failed" | tee -a $(BUILD)/logs/test_faults.txt; [ $$failed -eq 0 ]
.PHONY: test-faults
