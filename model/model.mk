# ---------------------------------------------------------------------------
# model.mk    Model-checking targets for the ordering rules
# ---------------------------------------------------------------------------

MODEL_RUN      := sh model/run_model.sh
MODEL_MESSAGES := model/swb_messages.m
MODEL_PIPELINE := model/swb_slice_pipeline.m

export MODEL_BUILD   := build/model
export MODEL_THREADS := 4
export MODEL_TIMEOUT := 300

.PHONY: model model-faults

# ===========================================================================
# Checks at the sizes of the specification
# ===========================================================================

# Runs one at a time, each on four threads.
model:
	$(MODEL_RUN) messages          $(MODEL_MESSAGES) stuck
	$(MODEL_RUN) messages-lines3   $(MODEL_MESSAGES) stuck LINE_COUNT=3 GATHER_COUNT=1
	$(MODEL_RUN) messages-live     $(MODEL_MESSAGES) stuck GATHER_COUNT=1 SLICE_COUNT=2 CHECK_LIVENESS=1
	$(MODEL_RUN) pipeline          $(MODEL_PIPELINE) off
	$(MODEL_RUN) pipeline-entries3 $(MODEL_PIPELINE) off ENTRY_COUNT=3
	$(MODEL_RUN) pipeline-live     $(MODEL_PIPELINE) off WRITE_COUNT=3 CHECK_LIVENESS=1

# ===========================================================================
# Fixes switched off, each run must fail
# ===========================================================================

model-faults:
	$(MODEL_RUN) -e "gather granted ahead of an older write" \
	  fault-stale-miss   $(MODEL_MESSAGES) stuck FIX_STALE_MISS=0
	$(MODEL_RUN) -e "younger write merged into an entry a gather waits for" \
	  fault-close-on-hit $(MODEL_MESSAGES) stuck FIX_CLOSE_ON_HIT=0
	$(MODEL_RUN) -e "stale byte sent to the channel" \
	  fault-r2-close     $(MODEL_PIPELINE) off FIX_R2_CLOSE=0
	$(MODEL_RUN) -e "stale byte sent to the channel" \
	  fault-r2-pending   $(MODEL_PIPELINE) off FIX_R2_PENDING=0
	$(MODEL_RUN) -e "gather missed an older write" \
	  fault-r3-bypass    $(MODEL_PIPELINE) off FIX_R3_BYPASS=0
	$(MODEL_RUN) -e "one open entry per DRAM line" \
	  fault-r3-entries   $(MODEL_PIPELINE) off FIX_R3_BYPASS=0 GATHER_ENABLE=0
	$(MODEL_RUN) -e "stale byte sent to the channel" \
	  fault-hold-close   $(MODEL_PIPELINE) off FIX_HOLD_CLOSE=0
