# ---------------------------------------------------------------------------
# power.mk    Activity, power and IR-drop checks of both levels
# ---------------------------------------------------------------------------

# final (the routed layout) or placed, for both levels
# or for one alone
POWER_STAGE     ?= final
POWER_STAGE_SLICE ?= $(POWER_STAGE)
POWER_STAGE_TOP ?= $(POWER_STAGE)
POWER_JOBS      ?= 4
POWER_DIR       := $(BUILD_DIR)/power
POWER_NETLISTS  := $(POWER_DIR)/netlist
POWER_SIM_DIR   := $(POWER_DIR)/sim
POWER_RUNS      := $(POWER_DIR)/runs
POWER_IR_DIR    := $(POWER_DIR)/ir
POWER_WORKLOADS := workload quarter idle
POWER_SLICES    := 0 1 2 3
POWER_SRAMS     := 43
POWER_SEED      := 1
POWER_SCOPE     := swb_power_tb/bench/dut
IR_BUMP_PITCH   ?= 50.0
IR_BUMP_PAD     ?= 16.0
IR_BLOCK_LOAD   ?= pins
IR_IMAGES       := doc/images

# Every session is single threaded, so POWER_JOBS of them run side by side
POWER_RUN       = $(LAYPNR) -threads 1 -no_init -exit
POWER_SIM       = $(POPPY) sim -f $(POWER_SIM_DIR)/files.f --seed $(POWER_SEED) --threads 1 --build-threads 1 \
                  -nospecify --timescale 1ns/1ps +period_ns=$(SIM_PERIOD)

power_stage = $(if $(filter swb_slice,$(1)),$(POWER_STAGE_SLICE),$(POWER_STAGE_TOP))
power_def   = $(BUILD_DIR)/$(1)/$(call power_stage,$(1)).def
power_spef  = $(wildcard $(BUILD_DIR)/$(1)/$(call power_stage,$(1)).spef)
power_layouts = swb_slice $(POWER_STAGE_SLICE), swb_top $(POWER_STAGE_TOP)

# The kit's models replace the testbench's clock gate models
POWER_BENCH := $(filter-out tb/models/ICG%,$(SIM_BENCH))

POWER_SLICE_RUNS := $(foreach k,$(POWER_SLICES),$(foreach w,$(POWER_WORKLOADS),$(POWER_RUNS)/swb_slice_$(k)_$(w).power.rpt))
POWER_TOP_RUNS   := $(foreach w,$(POWER_WORKLOADS),$(POWER_RUNS)/swb_top_$(w).power.rpt)

# The dumps and the activity of each run are kept for the breakdown
.SECONDARY: $(foreach w,$(POWER_WORKLOADS),$(POWER_SIM_DIR)/$(w).saif $(POWER_SIM_DIR)/$(w).vcd \
                $(POWER_DIR)/activity/swb_top_$(w).saif $(foreach k,$(POWER_SLICES),$(POWER_DIR)/activity/swb_slice_$(k)_$(w).saif))

.PHONY: power power-activity power-srams power-breakdown power-broken ir power-layouts

.SECONDEXPANSION:

# The layouts chosen, rewritten only when they change, so that a change of
# stage rebuilds everything after the netlists
$(POWER_DIR)/layouts: power-layouts
	mkdir -p $(POWER_DIR)
	echo '$(power_layouts)' | cmp -s - $@ || echo '$(power_layouts)' > $@

# ---------------------------------------------------------------------------
# Netlist simulation of the workloads
# ---------------------------------------------------------------------------

$(POWER_NETLISTS)/%.v: $$(call power_def,$$*) $(POWER_DIR)/layouts checks/power_netlist.tcl checks/design.tcl
	mkdir -p $(POWER_NETLISTS)
	SWB_LEVEL=$* POWER_DEF=$(call power_def,$*) POWER_NETLIST=$@ \
	    $(POWER_RUN) checks/power_netlist.tcl > $(POWER_NETLISTS)/$*.log 2>&1 || \
	    { tail -20 $(POWER_NETLISTS)/$*.log; rm -f $@; exit 1; }

$(POWER_SIM_DIR)/files.f: $(POWER_NETLISTS)/swb_slice.v $(POWER_NETLISTS)/swb_top.v checks/activity.py $(DESIGN_JSON)
	mkdir -p $(POWER_SIM_DIR)
	$(PYTHON) checks/activity.py cells --out $(POWER_SIM_DIR)/cells.v
	printf '%s\n' $(POWER_SIM_DIR)/cells.v $(POWER_NETLISTS)/swb_slice.v $(POWER_NETLISTS)/swb_top.v \
	    $(POWER_BENCH) checks/swb_power_tb.sv > $@

# A whole run must pass and gives the window. A second run stops at the
# window end and writes the activity of every net from its start (ps).
$(POWER_SIM_DIR)/%.saif: $(POWER_SIM_DIR)/files.f checks/swb_power_tb.sv
	$(POWER_SIM) --top swb_tb --cache $(POWER_SIM_DIR)/cache_$* +test=$* \
	    > $(POWER_SIM_DIR)/$*.run.log 2>&1 < /dev/null
	grep -v '^- ' $(POWER_SIM_DIR)/$*.run.log | tail -1 | grep -qx 'BENCH PASS'
	start=$$(awk '$$2 == "window_start_ns" { printf "%d", $$3 * 1000 + 0.5 }' $(POWER_SIM_DIR)/$*.run.log); \
	end=$$(awk '$$2 == "window_end_ns" { print $$3 }' $(POWER_SIM_DIR)/$*.run.log); \
	test -n "$$start" -a -n "$$end"; \
	$(POWER_SIM) --top swb_power_tb --cache $(POWER_SIM_DIR)/cache_$* +test=$* +power_end_ns=$$end \
	    --activity $@ --activity-scope $(subst /,.,$(POWER_SCOPE)) --activity-from $$start +vcd_arrays \
	    > $(POWER_SIM_DIR)/$*.dump.log 2>&1 < /dev/null || { rm -f $@; exit 1; }
	grep -q '^POWER WINDOW END' $(POWER_SIM_DIR)/$*.dump.log || { rm -f $@; exit 1; }

power-activity: $(foreach w,$(POWER_WORKLOADS),$(POWER_SIM_DIR)/$(w).saif)

# The RTL over the same window, for the cycles in which each register
# group changes
$(POWER_SIM_DIR)/rtl.f: $(DESIGN_JSON)
	mkdir -p $(POWER_SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_BENCH) checks/swb_power_tb.sv > $@

$(POWER_SIM_DIR)/%.vcd: $(POWER_SIM_DIR)/%.saif $(POWER_SIM_DIR)/rtl.f
	end=$$(awk '$$2 == "window_end_ns" { print $$3 }' $(POWER_SIM_DIR)/$*.run.log); \
	$(POPPY) sim -f $(POWER_SIM_DIR)/rtl.f --top swb_power_tb --seed $(POWER_SEED) --threads 1 --build-threads 1 \
	    --cache $(POWER_SIM_DIR)/cache_rtl_$* +test=$* +period_ns=$(SIM_PERIOD) +power_end_ns=$$end \
	    -vcd $@ +vcd_arrays > $(POWER_SIM_DIR)/$*.rtl.log 2>&1 < /dev/null || { rm -f $@; exit 1; }
	grep -q '^POWER WINDOW END' $(POWER_SIM_DIR)/$*.rtl.log || { rm -f $@; exit 1; }

# Each slice takes the activity of its own instance
$(POWER_DIR)/activity/swb_slice_%.saif: $(POWER_SIM_DIR)/$$(word 2,$$(subst _, ,$$*)).saif $(POWER_NETLISTS)/swb_slice.v
	mkdir -p $(dir $@)
	$(PYTHON) checks/activity.py pins --saif $< --scope '$(POWER_SCOPE)/slices[$(word 1,$(subst _, ,$*))].u_slice' \
	    --netlist $(POWER_NETLISTS)/swb_slice.v --module swb_slice --out $@ > $@.log || { cat $@.log; exit 1; }

$(POWER_DIR)/activity/swb_top_%.saif: $(POWER_SIM_DIR)/%.saif $(POWER_NETLISTS)/swb_top.v
	mkdir -p $(dir $@)
	$(PYTHON) checks/activity.py pins --saif $< --scope $(POWER_SCOPE) \
	    --netlist $(POWER_NETLISTS)/swb_top.v --module swb_top --out $@ > $@.log || { cat $@.log; exit 1; }

# No SRAM is selected over the idle window
power-srams: $(POWER_SIM_DIR)/idle.saif
	$(PYTHON) checks/activity.py srams --saif $< --scope $(POWER_SCOPE) --expect $(POWER_SRAMS) \
	    > $(POWER_DIR)/srams.log || true
	cat $(POWER_DIR)/srams.log

# ---------------------------------------------------------------------------
# Standard-cell power
# ---------------------------------------------------------------------------

$(POWER_RUNS)/swb_slice_%.power.rpt: $(POWER_DIR)/activity/swb_slice_%.saif checks/power.tcl checks/design.tcl
	mkdir -p $(POWER_RUNS)
	SWB_LEVEL=swb_slice POWER_DEF=$(call power_def,swb_slice) POWER_SPEF=$(call power_spef,swb_slice) \
	    POWER_SAIF=$< POWER_OUT=$(POWER_RUNS)/swb_slice_$* \
	    $(POWER_RUN) checks/power.tcl > $(POWER_RUNS)/swb_slice_$*.log 2>&1 || \
	    { tail -20 $(POWER_RUNS)/swb_slice_$*.log; rm -f $@; exit 1; }

$(POWER_RUNS)/swb_top_%.power.rpt: $(POWER_DIR)/activity/swb_top_%.saif checks/power.tcl checks/design.tcl
	mkdir -p $(POWER_RUNS)
	SWB_LEVEL=swb_top POWER_DEF=$(call power_def,swb_top) POWER_SPEF=$(call power_spef,swb_top) \
	    POWER_SAIF=$< POWER_OUT=$(POWER_RUNS)/swb_top_$* \
	    $(POWER_RUN) checks/power.tcl > $(POWER_RUNS)/swb_top_$*.log 2>&1 || \
	    { tail -20 $(POWER_RUNS)/swb_top_$*.log; rm -f $@; exit 1; }

# A missing run is reported by the table, which fails on it
power: power-srams
	-$(MAKE) -k -j $(POWER_JOBS) $(POWER_SLICE_RUNS) $(POWER_TOP_RUNS)
	$(PYTHON) checks/power_report.py report power --runs $(POWER_RUNS) --srams $(POWER_DIR)/srams.log \
	    --stage "$(power_layouts)" --out $(POWER_DIR)/power.txt

# Power by unit and by kind, and the open share of every clock gate
power-breakdown: $(POWER_SLICE_RUNS) $(POWER_TOP_RUNS) $(POWER_SIM_DIR)/workload.vcd $(POWER_SIM_DIR)/quarter.vcd
	$(PYTHON) checks/power_report.py breakdown --runs $(POWER_RUNS) --sim $(POWER_SIM_DIR) \
	    --scope $(POWER_SCOPE) --netlists $(POWER_NETLISTS) --out $(POWER_DIR)/breakdown.txt

# ---------------------------------------------------------------------------
# IR drop at 1.25 times full load
# ---------------------------------------------------------------------------

$(POWER_IR_DIR)/swb_slice.loads: $(POWER_RUNS)/swb_slice_0_workload.power.rpt checks/power_report.py
	mkdir -p $(POWER_IR_DIR)
	$(PYTHON) checks/power_report.py loads --instances $(POWER_RUNS)/swb_slice_0_workload.instances.json \
	    --netlist $(POWER_NETLISTS)/swb_slice.v --module swb_slice --runs $(POWER_RUNS) --out $@

$(POWER_IR_DIR)/swb_top.loads: $(POWER_RUNS)/swb_top_workload.power.rpt \
    $(foreach k,$(POWER_SLICES),$(POWER_RUNS)/swb_slice_$(k)_workload.power.rpt) checks/power_report.py
	mkdir -p $(POWER_IR_DIR)
	$(PYTHON) checks/power_report.py loads --instances $(POWER_RUNS)/swb_top_workload.instances.json \
	    --netlist $(POWER_NETLISTS)/swb_top.v --module swb_top --runs $(POWER_RUNS) --out $@

# One level at a time, each rail then drawn with red at the level's limit
$(POWER_IR_DIR)/%.VDD.csv: $(POWER_IR_DIR)/%.loads checks/ir.tcl checks/design.tcl checks/ir_map.py flow/bump_sources.py
	SWB_LEVEL=$* POWER_DEF=$(call power_def,$*) IR_LOADS=$< IR_OUT=$(POWER_IR_DIR)/$* \
	    $(if $(filter swb_top,$*),IR_BUMP_PITCH=$(IR_BUMP_PITCH) IR_BUMP_PAD=$(IR_BUMP_PAD) IR_BLOCK_LOAD=$(IR_BLOCK_LOAD)) \
	    $(POWER_RUN) checks/ir.tcl > $(POWER_IR_DIR)/$*.log 2>&1 || \
	    { tail -20 $(POWER_IR_DIR)/$*.log; rm -f $@; exit 1; }
	test -f $(POWER_IR_DIR)/$*.VSS.csv
	for net in VDD VSS; do \
	    supply=$$( [ $$net = VDD ] && echo 0.70 || echo 0.0 ); \
	    $(PYTHON) checks/ir_map.py --voltages $(POWER_IR_DIR)/$*.$$net.csv --supply $$supply --nominal 0.70 \
	        --limit-pct $$($(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/$*.limits.toml", "rb"))["limits"]["ir_drop_pct"])') \
	        --width-um $$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(call power_def,$*)) \
	        --height-um $$(awk '/^DIEAREA/ { print $$8 / 1000 }' $(call power_def,$*)) \
	        --bin-um $(if $(filter swb_top,$*),2.0,1.0) --scale $(if $(filter swb_top,$*),2,4) \
	        --title "$* $$net, $(call power_stage,$*) layout" --out $(IR_IMAGES)/ir_$*_$$net.png || exit 1; \
	done

ir:
	-$(MAKE) $(POWER_IR_DIR)/swb_slice.VDD.csv
	-$(MAKE) $(POWER_IR_DIR)/swb_top.VDD.csv
	$(PYTHON) checks/power_report.py report ir --ir $(POWER_IR_DIR) --stage "$(power_layouts)" \
	    --block-load $(IR_BLOCK_LOAD) --out $(POWER_DIR)/ir.txt

# ---------------------------------------------------------------------------
# The checks on bad inputs
# ---------------------------------------------------------------------------

# Each must fail: the SRAM check on the full-load window, the budgets with
# the full-load figures standing in for idle, a power run on a missing
# layout, an IR run without its loads and the IR table missing a rail
power-broken: $(POWER_SIM_DIR)/workload.saif $(POWER_SLICE_RUNS) $(POWER_TOP_RUNS) $(POWER_IR_DIR)/swb_slice.VDD.csv
	rm -rf $(POWER_DIR)/broken
	mkdir -p $(POWER_DIR)/broken/runs $(POWER_DIR)/broken/ir
	! $(PYTHON) checks/activity.py srams --saif $< --scope $(POWER_SCOPE) --expect $(POWER_SRAMS) \
	    > $(POWER_DIR)/broken/srams.log
	grep -q 'SRAM FAIL' $(POWER_DIR)/broken/srams.log
	cp $(POWER_RUNS)/*.power.rpt $(POWER_DIR)/broken/runs/
	for run in $(POWER_DIR)/broken/runs/*_workload.power.rpt; do cp $$run $${run%_workload.power.rpt}_idle.power.rpt; done
	! $(PYTHON) checks/power_report.py report power --runs $(POWER_DIR)/broken/runs --srams $(POWER_DIR)/srams.log \
	    --pending /dev/null --out $(POWER_DIR)/broken/power.txt > /dev/null
	grep -q '^FAIL  power.idle' $(POWER_DIR)/broken/power.txt
	! SWB_LEVEL=swb_slice POWER_DEF=$(POWER_DIR)/broken/missing.def POWER_SAIF=/dev/null \
	    POWER_OUT=$(POWER_DIR)/broken/missing $(POWER_RUN) checks/power.tcl > $(POWER_DIR)/broken/missing.log 2>&1
	grep -q 'POWER FAIL missing input' $(POWER_DIR)/broken/missing.log
	! SWB_LEVEL=swb_slice POWER_DEF=$(call power_def,swb_slice) IR_LOADS=$(POWER_DIR)/broken/missing.loads \
	    IR_OUT=$(POWER_DIR)/broken/ir/swb_slice $(POWER_RUN) checks/ir.tcl > $(POWER_DIR)/broken/ir_missing.log 2>&1
	grep -q 'POWER FAIL missing input' $(POWER_DIR)/broken/ir_missing.log
	cp $(POWER_IR_DIR)/*.csv $(POWER_DIR)/broken/ir/
	rm $(POWER_DIR)/broken/ir/swb_slice.VSS.csv
	! $(PYTHON) checks/power_report.py report ir --ir $(POWER_DIR)/broken/ir --pending /dev/null \
	    --out $(POWER_DIR)/broken/ir.txt > /dev/null
	grep -q '^FAIL  ir.swb_slice: no voltage file' $(POWER_DIR)/broken/ir.txt
	@echo "power checks fail on each bad input"
