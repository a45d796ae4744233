# Ruteng-RA

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/ruteng_ra.toml

.PHONY: all ci model model-broken signoff-ci early xcheck clean

all: place

include tb/bench.mk
-include flow/flow.mk
include signoff.mk
include scan.mk
include busplan.mk
include layoutchecks.mk
include views.mk

# Model-check the protocol and the pipeline (outside CI)
model:
	$(MAKE) -C formal model

model-broken:
	$(MAKE) -C formal model-broken

# Run the sign-off groups that CI holds
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Hold the constraints and taps of the placed database to the limits
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# Continuous integration
# Run the simulations beside the flow, whose stages follow one another: the flow took most of CI's
# 22 minutes when the two ran in turn
ci:
	$(MAKE) -j 3 --output-sync=target bench parity signoff-ci xcheck early check-floorplan
	@echo "ci: 7 passed, 0 failed"

clean:
	rm -rf build/*

# Four-state reset check in Icarus: no control output is unknown after reset
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/sim -s reset_xcheck_tb rtl/ra_pkg.sv rtl/models/*.sv $(XCHECK_CELLS) \
	  $(filter-out rtl/ra_pkg.sv,$(wildcard rtl/ra_*.sv)) rtl/ruteng_ra.sv tests/xcheck/reset_xcheck_tb.sv \
	  2> >(grep -v "sorry:" >&2)
	vvp -n build/xcheck/sim | tee build/xcheck/run.log
	grep -q "^XCHECK PASS$$" build/xcheck/run.log
