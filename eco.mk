# Timing ECO on the routed database

# Read the flow's rules when this file is run on its own (make -f eco.mk eco)
ifndef flow_run
.DEFAULT_GOAL := eco
include flow/flow.mk
endif

ECO_INPUT ?= route
export ECO_INPUT

# ECO_RESUME=1 skips the repair and routes again from $(FLOW_BUILD)/eco_repaired.odb and eco_state.tcl,
# which the stage writes before it removes any wire

flow_inputs_eco = flow/eco.tcl flow/open.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl \
  flow/settings/global_place.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl \
  flow/settings/hold.tcl flow/settings/eco.tcl flow/hold.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS) $(FLOW_BUILD)/$(ECO_INPUT).odb

.PHONY: eco

eco: $(FLOW_BUILD)/eco.odb

$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/$(ECO_INPUT).odb

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	$(call flow_run,eco,$(FLOW_OPENROAD) flow/eco.tcl)
	@head -4 $(FLOW_BUILD)/eco_timing.rpt
