# Murphi models

BUILD ?= ../build/model
CASES := ../tests/cases
RUN := ./run_model.sh

.PHONY: model model-broken protocol pipeline queue-space

model: protocol pipeline

protocol:
	$(RUN) ra_protocol.m ra_protocol $(BUILD)

pipeline:
	$(RUN) ra_pipeline.m ra_pipeline $(BUILD)

# Prove the model queue's reservation bound on the model port alone
queue-space:
	mkdir -p $(BUILD)
	sby -f ra_queue_space.sby --prefix $(BUILD)/ra_queue_space

# Each broken variant must fail with its own message
define broken
	sed -f $(CASES)/$(1).sed $(2).m > $(BUILD)/$(1).m
	$(RUN) $(BUILD)/$(1).m $(1) $(BUILD) "$(3)"
endef

model-broken:
	mkdir -p $(BUILD)
	$(call broken,ra_protocol_snoop_passes_fill,ra_protocol,other agent unique only alone)
	$(call broken,ra_protocol_no_queue_reservation,ra_protocol,model queue)
	$(call broken,ra_protocol_read_passes_copyback,ra_protocol,dirty line never lost)
	$(call broken,ra_protocol_home_takes_stale_copyback,ra_protocol,home memory current)
	$(call broken,ra_protocol_orphan_kept,ra_protocol,everything drains. violated)
	$(call broken,ra_pipeline_no_bypass,ra_pipeline,missed a newer state)
	$(call broken,ra_pipeline_no_intake_gap,ra_pipeline,two beats on the read bus)
	$(call broken,ra_pipeline_no_model_claims,ra_pipeline,two)
	$(call broken,ra_pipeline_request_unstaged,ra_pipeline,two accesses to one line-buffer bank)
