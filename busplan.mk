# Bus plan check

FLOW_BUILD ?= build/flow
BUS_ODB ?= build/flow/final.odb
BUS_STAGE ?= routed
BUS_SPEF ?=
BUS_BUILD ?= build/busplan
BUS_CHECK = BUS_ODB=$(1) BUS_STAGE=$(2) BUS_SPEF=$(3) BUS_BUILD=$(BUS_BUILD) \
  openroad -no_init -no_splash -exit scripts/check_bus_plan.tcl
BUS_TEST = $(BUS_BUILD)/test

.PHONY: bus-plan test-bus-plan

# Hold a database to the bus plan
bus-plan:
	@mkdir -p $(BUS_BUILD)
	$(call BUS_CHECK,$(BUS_ODB),$(BUS_STAGE),$(BUS_SPEF)) 2>&1 | tee $(BUS_BUILD)/$(basename $(notdir $(BUS_ODB))).rpt; \
	  test $${PIPESTATUS[0]} -eq 0

# Show that the check fails on a moved station, a tighter spacing, a missing routing, station or net.
# The cases run on the placed database against a plan fitted to it, so that each damage is the only fault.
test-bus-plan: $(FLOW_BUILD)/place.odb
	@mkdir -p $(BUS_TEST)
	@printf '%s\n' '# Plan fitted to the placed design: whole-core regions, link receive west of the centre line' \
	  'dict for {name box} $$bus_regions { dict set bus_regions $$name [list 0.0 0.0 {*}$$bus_core_size] }' \
	  'dict set bus_regions link_west_north [list 0.0 0.0 155.87 [lindex $$bus_core_size 1]]' \
	  'dict for {bus plan} $$bus_plan { dict set bus_plan $$bus spacing 200; dict set bus_plan $$bus local 200 }' \
	  > $(BUS_TEST)/fitted.tcl
	@printf '%s\n' 'dict set bus_plan line_write spacing 100' > $(BUS_TEST)/tight.tcl
	@printf '%s\n' 'dict set bus_plan emu_out stations {{emu_bridge.missing_q[*]_reg emulator_east_south}}' \
	  > $(BUS_TEST)/no_station.tcl
	@printf '%s\n' 'dict set bus_plan line_read sources {{data_array.station_data[*]_reg MISSING}}' > $(BUS_TEST)/no_net.tcl
	@printf '%s\n' '# Move one receive register to the east end of the centre channel' \
	  'source flow/settings/common.tcl' 'read_lef $$tech_lef' \
	  'foreach lef [concat [stdcell_lefs] [macro_lefs]] { read_lef $$lef }' 'read_db $(FLOW_BUILD)/place.odb' \
	  'set block [ord::get_db_block]' 'set dbu [$$block getDbUnitsPerMicron]' \
	  'set inst [$$block findInst {link_rx.rx_data\[0\]_reg}]' \
	  'set core [$$block getCoreArea]' \
	  '$$inst setLocation [expr {[$$core xMin] + 250 * $$dbu}] [expr {[$$core yMin] + round(140.4 * $$dbu)}]' \
	  'write_db $(BUS_TEST)/moved_station.odb' > $(BUS_TEST)/move_station.tcl
	@echo "-- damaging a copy: link_rx.rx_data[0]_reg moved to x 250 um"
	@openroad -no_init -no_splash -exit $(BUS_TEST)/move_station.tcl > $(BUS_TEST)/move_station.log 2>&1
	@passed=0; failed=0; \
	expect() { \
	  label=$$1 pattern=$$2 database=$$3 stage=$$4 overrides=$$5; \
	  echo "-- $$label: expecting $$pattern"; \
	  FLOW_OVERRIDES="$$overrides" BUS_ODB=$$database BUS_STAGE=$$stage BUS_BUILD=$(BUS_TEST) \
	    openroad -no_init -no_splash -exit scripts/check_bus_plan.tcl > $(BUS_TEST)/$$label.log 2>&1; \
	  status=$$?; \
	  expected_status=1; [ "$$pattern" = "BUS PLAN PASS" ] && expected_status=0; \
	  if [ $$(( status != 0 )) -eq $$expected_status ] && grep -Eq "$$pattern" $(BUS_TEST)/$$label.log; then \
	    grep -E "$$pattern|^BUS PLAN" $(BUS_TEST)/$$label.log | sed 's/^/   /'; passed=$$((passed + 1)); \
	  else \
	    tail -20 $(BUS_TEST)/$$label.log; echo "   the check did not answer as expected (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	expect clean "BUS PLAN PASS" $(FLOW_BUILD)/place.odb placed $(BUS_TEST)/fitted.tcl; \
	expect moved_station "^link_rx +\| 1 of [0-9]+ out" $(BUS_TEST)/moved_station.odb placed $(BUS_TEST)/fitted.tcl; \
	expect tight_spacing "^line_write .*um FAIL" $(FLOW_BUILD)/place.odb placed "$(BUS_TEST)/fitted.tcl $(BUS_TEST)/tight.tcl"; \
	expect no_routing "^FAIL  layers: .* holds no routing" $(FLOW_BUILD)/place.odb routed $(BUS_TEST)/fitted.tcl; \
	expect no_station "^FAIL  emu_out: no station matches" $(FLOW_BUILD)/place.odb placed "$(BUS_TEST)/fitted.tcl $(BUS_TEST)/no_station.tcl"; \
	expect no_net "^FAIL  line_read: no net found" $(FLOW_BUILD)/place.odb placed "$(BUS_TEST)/fitted.tcl $(BUS_TEST)/no_net.tcl"; \
	echo "test-bus-plan: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
