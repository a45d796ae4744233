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
