# Physical flow: synthesis to the final database and GDS

FLOW_BUILD ?= build/flow
FLOW_RTL ?= design.json $(wildcard rtl/*.sv)
FLOW_OVERRIDES ?=
export FLOW_BUILD
ifneq ($(strip $(FLOW_OVERRIDES)),)
export FLOW_OVERRIDES
endif

FLOW_OPENROAD = openroad -no_init -no_splash -exit
FLOW_YOSYS = yosys -c
FLOW_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_COMMON = flow/settings/common.tcl $(FLOW_OVERRIDES)

flow_inputs_synth = flow/synth.tcl flow/settings/synth.tcl $(FLOW_COMMON) $(FLOW_RTL)
flow_inputs_floorplan = flow/floorplan.tcl flow/open.tcl flow/scan.tcl flow/settings/floorplan.tcl $(FLOW_COMMON) \
  $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/reset_syncs.txt
flow_inputs_pdn = flow/pdn.tcl flow/open.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl $(FLOW_COMMON) \
  $(FLOW_BUILD)/floorplan.odb
flow_inputs_global_place = flow/global_place.tcl flow/open.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/settings/bus_plan.tcl \
  flow/settings/global_place.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS) $(FLOW_BUILD)/pdn.odb
flow_inputs_place = flow/place.tcl flow/open.tcl flow/scan.tcl flow/image.py flow/settings/floorplan.tcl \
  flow/settings/pdn.tcl flow/settings/global_place.tcl flow/settings/place.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS) \
  $(FLOW_BUILD)/global_place.odb $(FLOW_BUILD)/reset_syncs.txt
flow_inputs_cts = flow/cts.tcl flow/open.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl \
  flow/settings/global_place.tcl flow/settings/place.tcl flow/settings/cts.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS) \
  $(FLOW_BUILD)/place.odb
flow_inputs_grt = flow/global_route.tcl flow/open.tcl flow/hold.tcl flow/clock_balance.tcl flow/write_data.tcl flow/settings/hold.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl \
  flow/settings/global_place.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl $(FLOW_COMMON) \
  $(FLOW_CONSTRAINTS) $(FLOW_BUILD)/cts.odb
flow_inputs_route = flow/route.tcl flow/open.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl \
  flow/settings/global_place.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl $(FLOW_COMMON) \
  $(FLOW_BUILD)/grt.odb
flow_inputs_eco = flow/eco.tcl flow/eco_clock.tcl flow/open.tcl flow/hold.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl \
  flow/settings/global_place.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl \
  flow/settings/hold.tcl flow/settings/eco.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS) $(FLOW_BUILD)/route.odb
flow_inputs_bus = flow/bus.tcl flow/bus_nets.tcl flow/write_data.tcl flow/eco.tcl flow/eco_clock.tcl flow/open.tcl flow/hold.tcl \
  flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/settings/global_place.tcl flow/settings/place.tcl \
  flow/settings/cts.tcl flow/settings/route.tcl flow/settings/hold.tcl flow/settings/eco.tcl flow/settings/bus_plan.tcl \
  $(FLOW_COMMON) $(FLOW_CONSTRAINTS) $(FLOW_BUILD)/eco.odb
flow_inputs_final = flow/final.tcl flow/open.tcl flow/gds.sh flow/settings/floorplan.tcl flow/settings/pdn.tcl \
  flow/settings/global_place.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl $(FLOW_COMMON) \
  $(FLOW_CONSTRAINTS) $(FLOW_BUILD)/eco.odb

# Run one stage with its log in the build folder, and print its time
define flow_run
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1).log; echo "== $(1) FAILED, see $(FLOW_BUILD)/$(1).log"; exit 1; }; \
	echo "== $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: synth floorplan global_place place cts grt route eco bus final check-floorplan test-check-floorplan flow-force

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/pdn.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
bus: $(FLOW_BUILD)/bus.odb
final: $(FLOW_BUILD)/final.gds

# Renew a stage's digest only when its inputs' content changed. The stage hangs on the digest, not on the
# files, so that it runs again for a changed script, setting, constraint, RTL file or earlier checkpoint,
# and not for a file that was only touched.
flow-force:

$(FLOW_BUILD)/%.inputs: flow-force
	@mkdir -p $(@D)
	@sha256sum $(flow_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== $* inputs changed"; fi

$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/pdn.inputs: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/global_place.inputs: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/grt.inputs: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/grt.odb
$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/bus.inputs: $(FLOW_BUILD)/eco.odb
$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/eco.odb

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	$(call flow_run,synth,$(FLOW_YOSYS) flow/synth.tcl)
	@cat $(FLOW_BUILD)/synth_cells.rpt

$(FLOW_BUILD)/reset_syncs.txt: $(FLOW_BUILD)/synth.v

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call flow_run,floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)
	@grep -E "^(core_um|utilization_pct)" $(FLOW_BUILD)/floorplan.rpt

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.inputs
	$(call flow_run,pdn,$(FLOW_OPENROAD) flow/pdn.tcl)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.inputs
	$(call flow_run,global_place,$(FLOW_OPENROAD) flow/global_place.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(call flow_run,place,$(FLOW_OPENROAD) flow/place.tcl)
	@head -4 $(FLOW_BUILD)/place_timing.rpt

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call flow_run,cts,$(FLOW_OPENROAD) flow/cts.tcl)
	@head -4 $(FLOW_BUILD)/cts_timing.rpt

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.inputs
	$(call flow_run,grt,GRT_PART=repair $(FLOW_OPENROAD) flow/global_route.tcl)
	$(call flow_run,grt_hold,GRT_PART=hold $(FLOW_OPENROAD) flow/global_route.tcl)
	@head -4 $(FLOW_BUILD)/grt_timing.rpt

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	$(call flow_run,route,$(FLOW_OPENROAD) flow/route.tcl)

# ECO_RESUME=1 skips the repair of a metal ECO and routes again from eco_repaired.odb and eco_state.tcl,
# which the stage writes before it removes any wire. A route that ends with violations is saved as
# eco_unclean.odb, and the second session (ECO_RESUME=unclean) routes the nets of those violations again;
# it ends at once where the first route was clean.
#
# The ECO runs in two rounds. The second starts from the first one's routed result (eco_round1.odb, with
# its report kept as eco_round1_timing.rpt), so that it reads the nets that the first round changed from
# their extracted wires, where the first round had estimated them from placement; it saves its input as
# it is where nothing is left to repair. On run 10's routed database the first round's repairs read setup
# +5.6 ps and hold +5.0 ps on those estimates, and -28.7 and -7.4 ps once routed; a second round by hand
# (trial c12) took setup to -15.2 ps and the slew pins at SS from 20 to 0, with hold at -10.5 ps after it
# had also changed six clock nets, which a round now does only where the clock misses a limit (record
# eco-clock).
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	$(call flow_run,eco,$(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_run,eco_ripup,ECO_RESUME=unclean $(FLOW_OPENROAD) flow/eco.tcl)
	@test -f $(FLOW_BUILD)/eco.odb || { echo "== eco wrote no eco.odb"; exit 1; }
	@head -4 $(FLOW_BUILD)/eco_timing.rpt
	@mv $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_round1.odb
	@cp $(FLOW_BUILD)/eco_timing.rpt $(FLOW_BUILD)/eco_round1_timing.rpt
	$(call flow_run,eco_round2,ECO_INPUT=eco_round1 $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_run,eco_round2_ripup,ECO_RESUME=unclean $(FLOW_OPENROAD) flow/eco.tcl)
	@test -f $(FLOW_BUILD)/eco.odb || { echo "== eco round 2 wrote no eco.odb"; exit 1; }
	@head -4 $(FLOW_BUILD)/eco_timing.rpt

# The bus stage (flow/bus.tcl) writes the ECO's repaired checkpoint and state in build/flow/bus, and the ECO's
# two routing sessions route it there (bus_routed.odb). On run 12's ECO result the link and emulator nets
# taken off M7 read setup at SS -69.6 ps and 81 slew pins at SS, on the long emulator-input nets to
# model_port.part_q and on link transmit, so one metal ECO round follows in the same folder; its result
# is the stage's database. The final stage does not read it: on run 13 (record bus-stage) it left one
# slew pin 1.2 ps over the limit, which the sign-off's electrical group fails, 137 emulator-input nets
# on M7 and +0.1 ps of stage slack on link receive, so the final stage still reads eco.odb.
$(FLOW_BUILD)/bus.odb: $(FLOW_BUILD)/bus.inputs
	$(call flow_run,bus,$(FLOW_OPENROAD) flow/bus.tcl)
	$(call flow_run,bus_route,FLOW_BUILD=$(FLOW_BUILD)/bus ECO_RESUME=1 $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_run,bus_ripup,FLOW_BUILD=$(FLOW_BUILD)/bus ECO_RESUME=unclean $(FLOW_OPENROAD) flow/eco.tcl)
	@test -f $(FLOW_BUILD)/bus/eco.odb || { echo "== the bus stage's routing wrote no eco.odb"; exit 1; }
	@head -4 $(FLOW_BUILD)/bus/eco_timing.rpt
	@mv $(FLOW_BUILD)/bus/eco.odb $(FLOW_BUILD)/bus/bus_routed.odb
	@cp $(FLOW_BUILD)/bus/eco_timing.rpt $(FLOW_BUILD)/bus/bus_routed_timing.rpt
	$(call flow_run,bus_eco,FLOW_BUILD=$(FLOW_BUILD)/bus ECO_INPUT=bus_routed $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_run,bus_eco_ripup,FLOW_BUILD=$(FLOW_BUILD)/bus ECO_RESUME=unclean $(FLOW_OPENROAD) flow/eco.tcl)
	@test -f $(FLOW_BUILD)/bus/eco.odb || { echo "== the bus stage's ECO round wrote no eco.odb"; exit 1; }
	@cp $(FLOW_BUILD)/bus/eco.odb $(FLOW_BUILD)/bus.odb
	@head -4 $(FLOW_BUILD)/bus/eco_timing.rpt

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.inputs
	$(call flow_run,final,$(FLOW_OPENROAD) flow/final.tcl)
	@head -4 $(FLOW_BUILD)/final_timing.rpt
	$(call flow_run,gds,flow/gds.sh $(FLOW_BUILD))

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py --stage placed $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/floorplan.odb

# Show that the check fails on each damaged copy of the placed design
test-check-floorplan: $(FLOW_BUILD)/place.odb
	tests/check_floorplan_faults.sh $(FLOW_BUILD) build/layoutchecks placed
