# ---------------------------------------------------------------------------
# bench.mk    Verilator build and runs of the testbench
# ---------------------------------------------------------------------------

BENCH_DIR    ?= build/bench/verilator
BENCH_JOBS   ?= 4
DESIGN_JSON  ?= design.json
PYTHON       ?= python3
VERILATOR    ?= verilator

DESIGN_READ  := $(PYTHON) -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(eval(sys.argv[1]))'

# White-box checks bound into the RTL. Sign-off's bench may not reach
# inside the design, so these are left out of design.json and run in the
# runs below alone.
BENCH_CHECKS := tb/swb_idle_watch.sv tb/swb_root_gate_check.sv

BENCH_FILES  := $(shell $(DESIGN_READ) '" ".join(d["files"] + d["bench"]["files"])') $(BENCH_CHECKS)
BENCH_TOP    := $(shell $(DESIGN_READ) 'd["bench"]["top"]')
BENCH_PERIOD := $(shell $(DESIGN_READ) 'd["clocks"][0]["period_ns"]')
BENCH_BINARY := $(BENCH_DIR)/$(BENCH_TOP)

# Warnings are reported but stop nothing, as in sign-off
BENCH_FLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                --timescale 1ns/1ps -j $(BENCH_JOBS)

# Runs that fail on the current RTL, kept out of design.json so that the
# sign-off runs pass without a mutant. Each has a row bench.NAME in
# signoff/pending while it fails, and joins the runs of design.json once
# it passes.
BENCH_OPEN   :=
PENDING      ?= signoff/pending

.PHONY: bench bench-build bench-clean bench-open bench-gates-broken

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) $(DESIGN_JSON)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	    -o ../$(BENCH_TOP) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || \
	    { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every run of design.json, one after the other, with its time and figures
bench: $(BENCH_BINARY)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' | \
	{ passed=0; failed=0; total_start=$$(date +%s.%N); \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    start=$$(date +%s.%N); \
	    ./$(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 < /dev/null; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	      result=pass; passed=$$((passed + 1)); \
	    else \
	      result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-36s %-5s %6.2f s  %s\n' "$$name" "$$result" "$$seconds" \
	      "$$(grep '^FIGURE' $(BENCH_DIR)/$$name.log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	  done; \
	  printf 'total %.2f s\n' "$$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }")"; \
	  echo "$$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]; }

# A failing open run is OPEN while its row is pending, and a passing one
# fails until its row is removed
bench-open: $(BENCH_BINARY)
	@failed=0; \
	for args in $(BENCH_OPEN); do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  key=bench.$$(echo "$$name" | sed 's/^test=//'); \
	  ./$(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 < /dev/null; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then passed=1; else passed=0; fi; \
	  if grep -q "^$$key[[:space:]]" $(PENDING); then pending=1; else pending=0; fi; \
	  if [ $$passed = 0 ] && [ $$pending = 1 ]; then \
	    echo "OPEN  $$name: $$last, listed as pending"; \
	  elif [ $$passed = 0 ]; then \
	    echo "FAIL  $$name: $$last"; failed=$$((failed + 1)); \
	  elif [ $$pending = 1 ]; then \
	    echo "FAIL  $$name: passes, but $$key is listed as pending"; failed=$$((failed + 1)); \
	  else \
	    echo "PASS  $$name"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The root gate check must fail on a copy whose input queue gate is held
# open by its scan enable
BENCH_BROKEN_DIR  ?= build/bench/broken
BENCH_BROKEN_FILE := rtl/top/swb_top.v

bench-gates-broken:
	rm -rf $(BENCH_BROKEN_DIR)
	mkdir -p $(BENCH_BROKEN_DIR)
	cp -r rtl $(BENCH_BROKEN_DIR)/
	sed '/unit_clock_gate u_queue_gate (/,/);/ s/(scan_en)/(~scan_en)/' $(BENCH_BROKEN_FILE) \
	    > $(BENCH_BROKEN_DIR)/$(BENCH_BROKEN_FILE)
	! cmp -s $(BENCH_BROKEN_FILE) $(BENCH_BROKEN_DIR)/$(BENCH_BROKEN_FILE)
	$(VERILATOR) $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_BROKEN_DIR)/obj \
	    -o ../$(BENCH_TOP) $(patsubst rtl/%,$(BENCH_BROKEN_DIR)/rtl/%,$(BENCH_FILES)) \
	    > $(BENCH_BROKEN_DIR)/build.log 2>&1 || { tail -40 $(BENCH_BROKEN_DIR)/build.log; exit 1; }
	! ./$(BENCH_BROKEN_DIR)/$(BENCH_TOP) +test=idle +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BROKEN_DIR)/test=idle.log 2>&1 < /dev/null
	grep -m 1 'with the top idle' $(BENCH_BROKEN_DIR)/test=idle.log

bench-clean:
	rm -rf $(BENCH_DIR)
