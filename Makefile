# Ruteng-RA

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/ruteng_ra.toml

.PHONY: all ci model model-broken signoff-ci early xcheck clean

all: place

include tb/bench.mk
-include flow/flow.mk

# Model-check the protocol and the pipeline (outside CI)
model:
	$(MAKE) -C formal model

model-broken:
	$(MAKE) -C formal model-broken

# Run the sign-off groups that CI holds
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci

# Continuous integration
ci: bench signoff-ci

clean:
	rm -rf build/*
