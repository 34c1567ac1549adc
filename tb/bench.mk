BUILD ?= build

BENCH_DIR    := $(BUILD)/bench
BENCH_JSON   := design.json
BENCH_QUERY  := python3 -c 'import json, sys; d = json.load(open("$(BENCH_JSON)")); print(eval(sys.argv[1]))'
BENCH_RTL     = $(shell $(BENCH_QUERY) '" ".join(d["files"])')
BENCH_FILES   = $(shell $(BENCH_QUERY) '" ".join(d["bench"]["files"])')
BENCH_TOP     = $(shell $(BENCH_QUERY) 'd["bench"]["top"]')
BENCH_PERIOD  = $(shell $(BENCH_QUERY) 'd["clocks"][0]["period_ns"]')
BENCH_MODELS := $(wildcard tests/models/*.sv)
BENCH_BIN     = $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Width and style warnings are left to lint; the bench build only stops on errors.
BENCH_VFLAGS := --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench bench-build

BENCH_VERILATE = verilator $(BENCH_VFLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build:
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATE)

# One run per plusargs entry from the project root, each judged on the last line the bench prints
# itself (Verilator's own closing lines start with "- ").
# Builds and runs hold a lock on the folder, so benches started side by side take turns.
bench:
	@mkdir -p $(BENCH_DIR); \
	exec 9>$(BENCH_DIR)/.lock; flock 9; \
	$(BENCH_VERILATE); \
	failed=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; rc=$$?; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS %-22s %6.2f s\n' "$$name" "$$took"; \
	  else \
	    printf 'FAIL %-22s %6.2f s  see %s\n' "$$name" "$$took" "$$log"; \
	    grep -m 3 'BENCH FAIL\|%Error\|Assertion' $$log; \
	    failed=1; \
	  fi; \
	done < <($(BENCH_QUERY) '"\n".join(d["bench"]["plusargs"])'); \
	exit $$failed
