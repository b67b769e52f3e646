# ---------------------------------------------------------------------------
# sim.mk    Poppy runs of the testbench and reset check
# ---------------------------------------------------------------------------

SIM_DIR      ?= build/bench/poppy
SIM_SEED     ?= 1
SIM_TEST     ?= +test=quarter
SIM_THREADS  ?= 4
POPPY        ?= poppy
DESIGN_JSON  ?= design.json
PYTHON       ?= python3

SIM_READ     := $(PYTHON) -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(eval(sys.argv[1]))'
SIM_RTL      := $(shell $(SIM_READ) '"\n".join(d["files"])')
SIM_MODELS   := $(shell $(SIM_READ) '"\n".join(f for f in d["bench"]["files"] if f.startswith("tb/models/"))')
SIM_BENCH    := $(shell $(SIM_READ) '"\n".join(d["bench"]["files"])')
SIM_PERIOD   := $(shell $(SIM_READ) 'd["clocks"][0]["period_ns"]')
SIM_OPTIONS  := --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

# Reset check on a copy whose input queue count has lost its reset
SIM_BROKEN_FILE := rtl/top/llc_ingress.v
SIM_BROKEN_LINE := occupancy  <= 7'd0;

.PHONY: sim-short sim-xcheck sim-xcheck-broken

$(SIM_DIR)/bench.f: $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_BENCH) > $@

$(SIM_DIR)/xcheck.f: $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) tb/swb_xcheck_tb.sv > $@

# One run of the testbench
sim-short: $(SIM_DIR)/bench.f
	$(POPPY) sim -f $< --top swb_tb --seed $(SIM_SEED) $(SIM_OPTIONS) \
	    $(SIM_TEST) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/short.log 2>&1; \
	    status=$$?; grep -E 'FIGURE|MISMATCH|BENCH' $(SIM_DIR)/short.log | tail -20; \
	    [ $$status -eq 0 ] && grep -v '^- ' $(SIM_DIR)/short.log | tail -1 | grep -qx 'BENCH PASS'

# Four-state start: no control output unknown after both resets
sim-xcheck: $(SIM_DIR)/xcheck.f
	$(POPPY) sim -f $< --top swb_xcheck_tb --seed $(SIM_SEED) $(SIM_OPTIONS) \
	    > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; tail -12 $(SIM_DIR)/xcheck.log; \
	    [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(SIM_DIR)/xcheck.log

# The same check must fail on a copy with one reset removed
sim-xcheck-broken: $(SIM_DIR)/xcheck.f
	rm -rf $(SIM_DIR)/broken
	mkdir -p $(SIM_DIR)/broken/rtl
	cp -r rtl/* $(SIM_DIR)/broken/rtl/
	grep -vF "$(SIM_BROKEN_LINE)" $(SIM_BROKEN_FILE) > $(SIM_DIR)/broken/$(SIM_BROKEN_FILE)
	! cmp -s $(SIM_BROKEN_FILE) $(SIM_DIR)/broken/$(SIM_BROKEN_FILE)
	sed 's|^rtl/|$(SIM_DIR)/broken/rtl/|' $< > $(SIM_DIR)/broken/xcheck.f
	! $(POPPY) sim -f $(SIM_DIR)/broken/xcheck.f --top swb_xcheck_tb --seed $(SIM_SEED) $(SIM_OPTIONS) \
	    > $(SIM_DIR)/broken/xcheck.log 2>&1
	tail -12 $(SIM_DIR)/broken/xcheck.log
	grep -qx 'XCHECK FAIL' $(SIM_DIR)/broken/xcheck.log
