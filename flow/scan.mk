# Scan shift through every chain of the final netlist

.PHONY: check-scan check-scan-fault

# The final stage writes the netlist beside its database
$(BUILD)/final.v: $(BUILD)/final.odb

check-scan: $(BUILD)/final.v
	STITCH_REPORT=$(BUILD)/global_place.json THREADS=4 scripts/scan_shift.sh $< $(BUILD)/scan

# The same check on two broken copies of the netlist, each of which must fail
check-scan-fault: $(BUILD)/final.v
	STITCH_REPORT=$(BUILD)/global_place.json THREADS=4 tests/scan/fault_test.sh $< $(BUILD)/scan_fault
