# Layout and clock checks of the routed design

LAYOUT_BUILD ?= build/layoutchecks
FINAL_ODB ?= $(FLOW_BUILD)/final.odb
CLOCK_ODB ?= $(FLOW_BUILD)/final.odb
CLOCK_CORNERS = ss tt ff

.PHONY: clock-report check-floorplan-final test-layoutchecks

# Report skew and insertion delay of every clock, one OpenROAD session per corner
clock-report: $(CLOCK_ODB)
	@mkdir -p $(LAYOUT_BUILD)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  echo "== clock report at $$corner"; \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_REPORT=$(LAYOUT_BUILD)/clock_$$corner.rpt \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(LAYOUT_BUILD)/clock_$$corner.log 2>&1 \
	    || failed=1; \
	  if [ -s $(LAYOUT_BUILD)/clock_$$corner.rpt ]; then cat $(LAYOUT_BUILD)/clock_$$corner.rpt; \
	  else tail -20 $(LAYOUT_BUILD)/clock_$$corner.log; echo "FAIL  $$corner: no report"; failed=1; fi; \
	done; \
	cat $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_BUILD)/clock_$(corner).rpt) > $(LAYOUT_BUILD)/clock_report.rpt \
	  2>/dev/null; \
	if [ $$failed -eq 0 ] && ! grep -q '^FAIL' $(LAYOUT_BUILD)/clock_report.rpt; then echo "CLOCK REPORT PASSED"; \
	else echo "CLOCK REPORT FAILED: $$(grep -c '^FAIL' $(LAYOUT_BUILD)/clock_report.rpt) failing lines"; exit 1; fi

# Hold the routed design to the floorplan, scan, Vt, utilization, keep-out and layer targets
check-floorplan-final: $(FINAL_ODB)
	openroad -python -no_splash -exit scripts/check_floorplan.py --stage routed $(FINAL_ODB) $(FLOW_BUILD)/floorplan.odb

# Show that every check fails on a damaged copy
test-layoutchecks: $(FLOW_BUILD)/place.odb
	tests/check_floorplan_faults.sh $(FLOW_BUILD) $(LAYOUT_BUILD)
