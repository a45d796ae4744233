# Scan shift simulation

FLOW_BUILD ?= build/flow
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_BUILD ?= build/scan
SCAN_REFERENCE ?=

.PHONY: scan-shift test-scan-shift scan-place-netlist

# Flush a pattern through every chain of the netlist
scan-shift:
	tests/scan/scan_shift.sh $(SCAN_NETLIST) $(SCAN_BUILD)/$(notdir $(basename $(SCAN_NETLIST))) $(SCAN_REFERENCE)

# Expect the check to fail on damaged copies of the netlist
test-scan-shift:
	tests/scan/test_scan_shift.sh $(SCAN_NETLIST) $(SCAN_BUILD)/faults

# Write the placed database as a netlist, to check the chains before routing
scan-place-netlist:
	mkdir -p $(SCAN_BUILD)
	SCAN_DATABASE=$(FLOW_BUILD)/place.odb SCAN_NETLIST=$(SCAN_BUILD)/place.v \
	  openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl
