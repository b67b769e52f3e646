# ---------------------------------------------------------------------------
# equivalence.mk    Layout netlists proved against the RTL with eqcheck
# ---------------------------------------------------------------------------

EQCHECK             ?= eqcheck
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL    ?= 600
EQUIVALENCE_DIR     ?= $(BUILD_DIR)

# The last database of the flow, routed and filled
EQUIVALENCE_STAGE   ?= final

EQUIVALENCE_RUN = EQUIVALENCE_STAGE=$(EQUIVALENCE_STAGE) EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) \
    EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_WALL=$(EQUIVALENCE_WALL) \
    tools/equivalence.sh

.PHONY: equivalence equivalence-slice equivalence-top equivalence-slice-broken

# One proof at a time, to stay within memory beside other jobs
.NOTPARALLEL: equivalence
equivalence: equivalence-slice equivalence-top

equivalence-slice: finish-slice
	$(EQUIVALENCE_RUN) swb_slice designs/swb_slice.json $(swb_slice_DIR) $(EQUIVALENCE_DIR)/swb_slice/equivalence

# The slices are compared at their pins, by their slow view
equivalence-top: finish-top
	$(EQUIVALENCE_RUN) swb_top design.json $(swb_top_DIR) $(EQUIVALENCE_DIR)/swb_top/equivalence \
	    $(swb_slice_DIR)/views/swb_slice_SS.lib

# The same proof must fail on a netlist with one gate changed
equivalence-slice-broken: finish-slice
	EQUIVALENCE_BREAK=1 $(EQUIVALENCE_RUN) swb_slice designs/swb_slice.json $(swb_slice_DIR) \
	    $(EQUIVALENCE_DIR)/swb_slice/equivalence_broken
