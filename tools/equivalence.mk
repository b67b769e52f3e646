# ---------------------------------------------------------------------------
# equivalence.mk    Layout netlists proved against the RTL with eqcheck
# ---------------------------------------------------------------------------

EQCHECK             ?= eqcheck
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL    ?= 600
EQUIVALENCE_DIR     ?= $(BUILD_DIR)

# The last database of the flow at each level: final (routed and filled),
# 8_global_route or 6_place
EQUIVALENCE_STAGE_SLICE ?= final
EQUIVALENCE_STAGE_TOP   ?= final
equivalence_after = $(if $(filter final,$(1)),finish,$(if $(filter 8_global_route,$(1)),global-route,place))

EQUIVALENCE_RUN = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) \
    EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_WALL=$(EQUIVALENCE_WALL) \
    tools/equivalence.sh

.PHONY: equivalence equivalence-slice equivalence-top equivalence-slice-broken

# One proof at a time, to stay within memory beside other jobs
.NOTPARALLEL: equivalence
equivalence: equivalence-slice equivalence-top

equivalence-slice: $(call equivalence_after,$(EQUIVALENCE_STAGE_SLICE))-slice
	EQUIVALENCE_STAGE=$(EQUIVALENCE_STAGE_SLICE) $(EQUIVALENCE_RUN) swb_slice designs/swb_slice.json $(swb_slice_DIR) $(EQUIVALENCE_DIR)/swb_slice/equivalence

# The slices are compared at their pins, by their slow view
equivalence-top: $(call equivalence_after,$(EQUIVALENCE_STAGE_TOP))-top
	EQUIVALENCE_STAGE=$(EQUIVALENCE_STAGE_TOP) $(EQUIVALENCE_RUN) swb_top design.json $(swb_top_DIR) $(EQUIVALENCE_DIR)/swb_top/equivalence \
	    $(swb_slice_DIR)/views/swb_slice_SS.lib

# The same proof must fail on a netlist with one gate changed
equivalence-slice-broken: $(call equivalence_after,$(EQUIVALENCE_STAGE_SLICE))-slice
	EQUIVALENCE_STAGE=$(EQUIVALENCE_STAGE_SLICE) EQUIVALENCE_BREAK=1 $(EQUIVALENCE_RUN) swb_slice designs/swb_slice.json $(swb_slice_DIR) \
	    $(EQUIVALENCE_DIR)/swb_slice/equivalence_broken
