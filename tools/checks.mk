# ---------------------------------------------------------------------------
# checks.mk    Scan shift, flat timing and layout figures
# ---------------------------------------------------------------------------

# The layout that the checks read: the routed one, or placed (the
# placement estimate) with CHECK_STAGE=placed
CHECK_STAGE     ?= final
CHECK_STAGE_SLICE ?= $(CHECK_STAGE)
CHECK_STAGE_TOP ?= $(CHECK_STAGE)
CHECK_THREADS   ?= 4
CHECK_TIMEOUT   ?= 1800
CHECK_PENDING   ?= signoff/pending

check_stage   = $(if $(filter swb_slice,$(1)),$(CHECK_STAGE_SLICE),$(CHECK_STAGE_TOP))
check_def     = $(BUILD_DIR)/$(1)/$(call check_stage,$(1)).def
check_netlist = $(BUILD_DIR)/$(1)/$(call check_stage,$(1)).v
check_spef    = $(BUILD_DIR)/$(1)/$(call check_stage,$(1)).spef

CHECK_RUN = timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -no_init -exit

.PHONY: checks reset-proof reset-proof-broken scan-shift scan-shift-slice scan-shift-top scan-shift-broken \
        flat-timing flat-timing-broken figures figures-broken ir-flat hresetn-paths

# Every check runs, and the target fails after the last if any failed
checks:
	status=0; \
	for target in reset-proof scan-shift-slice scan-shift-top flat-timing figures power ir ir-flat; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Reset stages
# ---------------------------------------------------------------------------

# The two-cycle bound on rst_n to the handshake outputs, and the command
# path's registers under both resets, rest on this proof
reset-proof:
	checks/reset_proof.sh $(BUILD_DIR)/reset_proof

# The same proof must fail on each copy with one fault: the slice's reset
# stage taken out (its task), and the AHB reset's register bypassed, the
# core end of the handshake reset directly, or the staging words cleared
# while a request is open (the command task)
reset-proof-broken:
	RESET_PROOF_BREAK=slice RESET_PROOF_TASKS=slice RESET_PROOF_EXPECT=fail \
	    checks/reset_proof.sh $(BUILD_DIR)/reset_proof_broken
	for fault in ahb_register command_core staging; do \
	    RESET_PROOF_BREAK=$$fault RESET_PROOF_TASKS=command RESET_PROOF_EXPECT=fail \
	        checks/reset_proof.sh $(BUILD_DIR)/reset_proof_broken || exit 1; \
	done

# ---------------------------------------------------------------------------
# hresetn into the AHB registers
# ---------------------------------------------------------------------------

# Setup and hold paths of the routed top from hresetn, in each mode at the
# slow and fast corners, for review. Nothing is judged here.
HRESETN_DIR = $(BUILD_DIR)/swb_top/hresetn

hresetn-paths:
	mkdir -p $(HRESETN_DIR)
	for mode in func shift; do \
	    for corner in SS FF; do \
	        SWB_LEVEL=swb_top SWB_CORNER=$$corner SWB_MODE=$$mode HRESETN_REPORT=$(HRESETN_DIR)/$${mode}_$$corner.rpt \
	            $(CHECK_RUN) checks/hresetn_paths.tcl > $(HRESETN_DIR)/$${mode}_$$corner.log 2>&1 || \
	            { tail -20 $(HRESETN_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done

# ---------------------------------------------------------------------------
# Netlist and parasitics of a placed level
# ---------------------------------------------------------------------------

# The placement estimate stands in for extraction until a level is routed
$(BUILD_DIR)/%/placed.v $(BUILD_DIR)/%/placed.spef: $(BUILD_DIR)/%/placed.def checks/placed_views.tcl
	SWB_LEVEL=$* CHECK_DEF=$< CHECK_NETLIST=$(BUILD_DIR)/$*/placed.v CHECK_SPEF=$(BUILD_DIR)/$*/placed.spef \
	    $(CHECK_RUN) checks/placed_views.tcl > $(BUILD_DIR)/$*/placed_views.log 2>&1 || \
	    { tail -20 $(BUILD_DIR)/$*/placed_views.log; rm -f $(BUILD_DIR)/$*/placed.v $(BUILD_DIR)/$*/placed.spef; exit 1; }

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

SCAN_SEED       ?= 1
SCAN_SWAP_CHAIN ?= 5

# With SCAN_OPEN_GATES=1 the netlist copies have every clock gate's scan
# enable that a tie cell holds low joined to scan_en, and the results go to
# scan/open. This shows whether the chains shift once the gates open.
SCAN_OPEN_GATES ?= 0
scan_variant = $(if $(filter 1,$(SCAN_OPEN_GATES)),open,bench)
scan_bench   = $(if $(filter 1,$(SCAN_OPEN_GATES)),--open-tied-gates)
scan_verdict = $(if $(filter 1,$(SCAN_OPEN_GATES)),--pending /dev/null)

# Chain table of a level from its layout. $(1) level.
define scan_chains
	mkdir -p $(BUILD_DIR)/$(1)/scan
	SWB_LEVEL=$(1) CHECK_DEF=$(call check_def,$(1)) SCAN_DIR=$(BUILD_DIR)/$(1)/scan \
	    $(CHECK_RUN) checks/scan_chains.tcl > $(BUILD_DIR)/$(1)/scan/chains.log 2>&1 || \
	    { tail -20 $(BUILD_DIR)/$(1)/scan/chains.log; exit 1; }
endef

# Bench inputs, simulation and verdict. $(1) level, $(2) folder, $(3)
# options of the bench inputs, $(4) options of the verdict, $(5) a '!'
# where the verdict must fail.
define scan_shift
	rm -rf $(2)
	$(PYTHON) checks/scan_bench.py prepare --level $(1) --chains $(BUILD_DIR)/$(1)/scan/chains.txt \
	    --flops $(BUILD_DIR)/$(1)/scan/flops.txt --netlist $(call check_netlist,$(1)) --out $(2) $(3)
	status=0; \
	timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(2)/files.f --top swb_scan_tb --seed $(SCAN_SEED) \
	    --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps --cache $(2)/cache \
	    > $(2)/sim.log 2>&1 || status=$$?; \
	$(5) $(PYTHON) checks/scan_bench.py judge --level $(1) --out $(2) --log $(2)/sim.log --status $$status \
	    --pending $(CHECK_PENDING) $(4)
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(call check_def,swb_slice) $(call check_netlist,swb_slice)
	$(call scan_chains,swb_slice)
	$(call scan_shift,swb_slice,$(BUILD_DIR)/swb_slice/scan/$(scan_variant),$(scan_bench),$(scan_verdict))

# The slices' chains are simulated inside the top, from the slice netlist
scan-shift-top: $(call check_def,swb_top) $(call check_netlist,swb_top) $(call check_def,swb_slice) $(call check_netlist,swb_slice)
	$(call scan_chains,swb_slice)
	$(call scan_chains,swb_top)
	$(call scan_shift,swb_top,$(BUILD_DIR)/swb_top/scan/$(scan_variant),--block-chains $(BUILD_DIR)/swb_slice/scan/chains.txt \
	    --block-netlist $(call check_netlist,swb_slice) $(scan_bench),$(scan_verdict))

# Must fail: the slice with its gates opened and the scan inputs of two
# neighbouring flops in one chain swapped, which shortens that chain by one
# and flips its polarity. Only that chain may fail.
SCAN_BROKEN_DIR := $(BUILD_DIR)/swb_slice/scan/broken
scan-shift-broken: $(call check_def,swb_slice) $(call check_netlist,swb_slice)
	$(call scan_chains,swb_slice)
	$(call scan_shift,swb_slice,$(SCAN_BROKEN_DIR),--open-tied-gates --swap $(SCAN_SWAP_CHAIN),--pending /dev/null,!)
	grep -Eq '^ +$(SCAN_SWAP_CHAIN) .* FAIL$$' $(SCAN_BROKEN_DIR)/scan_shift.txt
	test "$$(grep -cE '^ +[0-9]+ .* FAIL$$' $(SCAN_BROKEN_DIR)/scan_shift.txt)" = 1

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# On the routed levels the clocks are propagated and the parasitics
# extracted; on placed ones the clocks are ideal. The word CORNER in
# a parasitics file name stands for SS or FF, for extraction by corner.
FLAT_DIR        ?= $(BUILD_DIR)/flat
FLAT_CLOCK_TREE ?= $(if $(filter final,$(CHECK_STAGE_TOP)),1,0)
FLAT_PARASITICS ?= $(if $(filter final,$(CHECK_STAGE_TOP)),extraction of the routed levels,placement estimate)
FLAT_TOP_SPEF   ?= $(call check_spef,swb_top)
FLAT_SLICE_SPEF ?= $(call check_spef,swb_slice)
FLAT_INPUTS      = $(call check_netlist,swb_top) $(call check_netlist,swb_slice) \
                   $(subst CORNER,SS,$(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)) \
                   $(subst CORNER,FF,$(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF))

# One session for each mode and corner. $(1) folder, $(2) slice parasitics.
define flat_sessions
	mkdir -p $(1)
	rm -f $(1)/flat_*.txt
	for session in func:SS func:FF shift:SS shift:FF; do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(1) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	    FLAT_PARASITICS="$(FLAT_PARASITICS)" \
	    FLAT_TOP_NETLIST=$(call check_netlist,swb_top) FLAT_SLICE_NETLIST=$(call check_netlist,swb_slice) \
	    FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) FLAT_SLICE_SPEF=$(subst CORNER,$$corner,$(2)) \
	        $(CHECK_RUN) checks/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 || \
	        { tail -5 $(1)/$${mode}_$$corner.log; echo "flat timing: session $$mode $$corner failed"; }; \
	done
endef

flat-timing: $(FLAT_INPUTS)
	$(call flat_sessions,$(FLAT_DIR),$(FLAT_SLICE_SPEF))
	$(PYTHON) checks/flat_summary.py --dir $(FLAT_DIR) --pending $(CHECK_PENDING)

# Must fail: the slice's parasitics with every capacitance a thousand times
# too large, which breaks setup in shift mode too
FLAT_BROKEN_DIR := $(BUILD_DIR)/flat_broken
flat-timing-broken: $(FLAT_INPUTS)
	mkdir -p $(FLAT_BROKEN_DIR)
	awk '/^\*CAP/ { scaled = 1; print; next } /^\*(RES|CONN|END|D_NET)/ { scaled = 0 } \
	     scaled && NF >= 3 { $$NF = $$NF * 1000 } { print }' $(subst CORNER,SS,$(FLAT_SLICE_SPEF)) > $(FLAT_BROKEN_DIR)/slice.spef
	$(call flat_sessions,$(FLAT_BROKEN_DIR),$(FLAT_BROKEN_DIR)/slice.spef)
	! $(PYTHON) checks/flat_summary.py --dir $(FLAT_BROKEN_DIR) --pending $(CHECK_PENDING)
	grep -q '^FAIL  flat.shift.setup ' $(FLAT_BROKEN_DIR)/summary.txt

# ---------------------------------------------------------------------------
# Layout figures
# ---------------------------------------------------------------------------

FIGURES_DIR ?= $(BUILD_DIR)/figures

# The floorplan check measures each level and writes its figures. Its own
# verdicts at placement tolerance are not judged here. $(1) level, $(2)
# layout, $(3) figures file.
define measure
	mkdir -p $(dir $(3))
	rm -f $(3)
	SWB_LEVEL=$(1) SWB_DEF=$(2) SWB_FIGURES=$(3) \
	    timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads $(CHECK_THREADS) -no_init -exit flow/check_floorplan.tcl \
	    > $(basename $(3)).log 2>&1 || echo "floorplan check of $(1) failed a verdict, see $(basename $(3)).log"
	test -s $(3) || { tail -20 $(basename $(3)).log; exit 1; }
endef

figures: $(call check_def,swb_slice) $(call check_def,swb_top)
	$(call measure,swb_slice,$(call check_def,swb_slice),$(FIGURES_DIR)/swb_slice.txt)
	$(call measure,swb_top,$(call check_def,swb_top),$(FIGURES_DIR)/swb_top.txt)
	$(PYTHON) checks/figures.py --slice $(FIGURES_DIR)/swb_slice.txt --top $(FIGURES_DIR)/swb_top.txt \
	    --pending $(CHECK_PENDING) --out $(FIGURES_DIR)/figures.txt

# Must fail: the top's layout with the east slice moved 10 um further east,
# which widens its channel beyond 12 um
FIGURES_BROKEN_DIR := $(FIGURES_DIR)/broken
figures-broken: $(call check_def,swb_slice) $(call check_def,swb_top)
	mkdir -p $(FIGURES_BROKEN_DIR)
	awk '$$1 == "-" && $$2 == "slices\\[3\\].u_slice" && $$5 == "FIXED" { $$7 = $$7 + 10000 } { print }' \
	    $(call check_def,swb_top) > $(FIGURES_BROKEN_DIR)/swb_top.def
	! cmp -s $(call check_def,swb_top) $(FIGURES_BROKEN_DIR)/swb_top.def
	$(call measure,swb_slice,$(call check_def,swb_slice),$(FIGURES_BROKEN_DIR)/swb_slice.txt)
	$(call measure,swb_top,$(FIGURES_BROKEN_DIR)/swb_top.def,$(FIGURES_BROKEN_DIR)/swb_top.txt)
	! $(PYTHON) checks/figures.py --slice $(FIGURES_BROKEN_DIR)/swb_slice.txt --top $(FIGURES_BROKEN_DIR)/swb_top.txt \
	    --pending $(CHECK_PENDING) --out $(FIGURES_BROKEN_DIR)/figures.txt
	grep -q '^FAIL  figures.swb_top.channels ' $(FIGURES_BROKEN_DIR)/figures.txt

# ---------------------------------------------------------------------------
# Flat IR drop
# ---------------------------------------------------------------------------

# Bump to cell across the top and the four slices: each slice's cells take
# the top's drop at the slice's node on top of their own, both at 1.25
# times full load, against the statement of work's 3% per rail. Reads the
# voltage files of make ir.
IR_FLAT_LIMIT ?= 3.0
IR_FLAT_DIR   := $(BUILD_DIR)/power/ir

ir-flat: $(IR_FLAT_DIR)/swb_top.VDD.csv $(IR_FLAT_DIR)/swb_slice.VDD.csv
	status=0; \
	for net in VDD VSS; do \
	    supply=$$( [ $$net = VDD ] && echo 0.70 || echo 0.0 ); \
	    $(PYTHON) checks/ir_map.py --voltages $(IR_FLAT_DIR)/swb_top.$$net.csv --supply $$supply --nominal 0.70 \
	        --limit-pct $(IR_FLAT_LIMIT) --block-voltages $(IR_FLAT_DIR)/swb_slice.$$net.csv \
	        --block-def $(call power_def,swb_top) --fail-over \
	        --width-um $$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(call power_def,swb_top)) \
	        --height-um $$(awk '/^DIEAREA/ { print $$8 / 1000 }' $(call power_def,swb_top)) \
	        --bin-um 2.0 --scale 2 --title "flat $$net, $(call power_stage,swb_top) top" \
	        --out $(IR_IMAGES)/ir_flat_$$net.png || status=1; \
	done; \
	exit $$status
