# Testbench build and runs

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_KIT := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_JSON = python3 -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL := $(shell $(BENCH_JSON) '" ".join(design["files"])')
BENCH_TB := $(shell $(BENCH_JSON) '" ".join(design["bench"]["files"])')
BENCH_TOP := $(shell $(BENCH_JSON) 'design["bench"]["top"]')
BENCH_PERIOD := $(shell $(BENCH_JSON) 'design["clocks"][0]["period_ns"]')
BENCH_OWN_MODELS := $(wildcard rtl/models/*.sv)
BENCH_KIT_MACROS := $(filter-out $(notdir $(basename $(BENCH_OWN_MODELS))),fakeram_256x128 fakeram7_256x34)
BENCH_MACROS := $(BENCH_OWN_MODELS) $(patsubst %,$(BENCH_DIR)/models/%.v,$(BENCH_KIT_MACROS))
BENCH_CELLS := $(BENCH_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PROGRAM := $(BENCH_DIR)/obj/$(BENCH_TOP)

.PHONY: bench bench-build cases

# Regenerate the stimulus and expected results from the reference model
cases:
	python3 model/make_cases.py

# Correct the kit's fakeram models, which OR a write into the old word; a model in rtl/models comes first
$(BENCH_DIR)/models/%.v: $(BENCH_KIT)/%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): design.json $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB)

# Run every plusargs entry of design.json from the project root
bench: $(BENCH_PROGRAM)
	@$(BENCH_JSON) '"\n".join(design["bench"]["plusargs"])' | { \
	  failed=0; \
	  while read -r arguments; do \
	    name=$$(echo $$arguments | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_DIR)/run.$$name.log; \
	    start=$$(date +%s%N); \
	    $(BENCH_PROGRAM) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    code=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH (FAIL|ERROR)|%Error' $$log; then \
	      printf 'PASS %-22s %7d ms\n' $$name $$milliseconds; \
	    else \
	      printf 'FAIL %-22s %7d ms  %s\n' $$name $$milliseconds "$$(grep -m1 -E 'BENCH ERROR|%Error' $$log | cut -c1-160)"; \
	      failed=1; \
	    fi; \
	  done; \
	  exit $$failed; }

# Tag parity bench
#
# This bench flips bits in the tag macro models' storage by hierarchical reference, which the
# sign-off bench may not do, so it is built apart from design.json under its own top.
PARITY_DIR ?= build/parity
PARITY_TOP := ra_parity_tb
PARITY_TB := $(BENCH_TB) tb/ra_parity_tb.sv
PARITY_MACROS := $(BENCH_OWN_MODELS) $(patsubst %,$(PARITY_DIR)/models/%.v,$(BENCH_KIT_MACROS))
PARITY_PROGRAM := $(PARITY_DIR)/obj/$(PARITY_TOP)
PARITY_CASE := tests/cases/parity.plusargs

.PHONY: parity parity-case test-parity

# Regenerate the parity run and its corruption list
parity-case:
	python3 tests/parity/make_parity_case.py

$(PARITY_DIR)/models/%.v: $(BENCH_KIT)/%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

$(PARITY_PROGRAM): design.json $(BENCH_RTL) $(PARITY_TB) $(PARITY_MACROS)
	mkdir -p $(PARITY_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(PARITY_TOP) -Mdir $(PARITY_DIR)/obj -o $(PARITY_TOP) \
	  $(PARITY_MACROS) $(BENCH_CELLS) $(BENCH_RTL) $(PARITY_TB)

# Run the parity case; PARITY_EXTRA adds plusargs, such as +parity_skip
PARITY_RUN = $(PARITY_PROGRAM) $$(cat $(PARITY_CASE)) $(1) +period_ns=$(BENCH_PERIOD) 2>&1 | tee $(2) \
  | grep --line-buffered -E '^(parity:|bench:|BENCH|FIGURE|%Error|  )'; test $${PIPESTATUS[0]} -eq 0

parity: $(PARITY_PROGRAM) $(PARITY_CASE)
	@$(call PARITY_RUN,$(PARITY_EXTRA),$(PARITY_DIR)/run.parity.log); \
	code=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(PARITY_DIR)/run.parity.log | tail -1); \
	if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH (FAIL|ERROR)|%Error' $(PARITY_DIR)/run.parity.log; then \
	  echo "PASS parity"; \
	else \
	  echo "FAIL parity: see $(PARITY_DIR)/run.parity.log"; exit 1; \
	fi

# Expect the run to fail when the words are left intact
test-parity: $(PARITY_PROGRAM) $(PARITY_CASE)
	@echo "-- parity_skip: expecting BENCH FAIL on the error bit and the missing MParity"
	@$(call PARITY_RUN,+parity_skip,$(PARITY_DIR)/run.parity_skip.log); \
	code=$$?; \
	log=$(PARITY_DIR)/run.parity_skip.log; \
	if grep -q '^BENCH FAIL$$' $$log \
	   && grep -qE 'BENCH ERROR.*snoop 0 \(opcode 1, line 0x[0-9a-f]+\): got +SnpResp state SC error 0' $$log \
	   && grep -qE '^  missing emulator message: opcode 5 ' $$log; then \
	  echo "test-parity: 1 passed, 0 failed"; \
	else \
	  echo "test-parity: the run did not fail as expected (exit $$code, $$(tail -1 $$log)), see $$log"; \
	  echo "test-parity: 0 passed, 1 failed"; exit 1; \
	fi
