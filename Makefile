# ---------------------------------------------------------------------------
# Makefile    Build, test and sign-off entry points
# ---------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_JOBS ?= 4

# Extra options of the sign-off runs of make signoff: --record or
# --release, one at a time, since a release compares with the record
SIGNOFF_OPTIONS ?=

include tools/flow.mk
include tools/sim.mk
include tb/bench.mk
include model/model.mk
include tools/equivalence.mk
include tools/checks.mk
include tools/power.mk

.PHONY: help ci ci-function ci-layout flow-gate signoff views bump-sources bump-sources-check

help:
	@echo "make bench       testbench, every run"
	@echo "make bench-open  testbench runs that fail on the current RTL, against the pending list"
	@echo "make ci          what continuous integration runs"
	@echo "make signoff     every level from a clean checkout, then sign-off"
	@echo "make views       hand-off views of every level in build/LEVEL/views/"
	@echo "make model       ordering models (not in CI)"
	@echo "make checks      scan shift, flat timing and layout figures"
	@echo "make power       power of every workload against the budgets"
	@echo "make ir          static IR drop of both levels and their maps"
	@echo "make power-breakdown  power by unit, kind and register group"

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The function checks and the layout run side by side
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) reset-proof reset-proof-broken
	$(MAKE) bench bench-gates-broken
	$(MAKE) bench-open
	signoff run signoff/swb_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_swb_slice_function
	signoff run signoff/swb_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_swb_top_function

# The top runs to the last stage that it reaches: the finish, or global
# routing where only that is wanted
TOP_CI_STAGE ?= finish
top_ci_target = $(if $(filter finish,$(TOP_CI_STAGE)),gds-top picture-top,global-route-top)
top_ci_db     = $(if $(filter finish,$(TOP_CI_STAGE)),final,8_global_route)

ci-layout:
	$(MAKE) def-slice gds-slice views-slice picture-slice
	$(MAKE) def-top $(top_ci_target)
	$(MAKE) early-slice early-top
	$(MAKE) check-slice check-top
	$(if $(filter finish,$(TOP_CI_STAGE)),$(MAKE) bump-sources-check)
	$(MAKE) equivalence EQUIVALENCE_STAGE_TOP=$(top_ci_db)
	$(MAKE) flow-gate

flow-gate:
	python3 flow/flow_gate.py swb_slice swb_top:$(TOP_CI_STAGE)

# The top's bump feed points in its sign-off configuration follow its M9
# straps: bump-sources writes them from the routed DEF, and the check fails
# when the configuration no longer matches the layout
bump-sources: finish-top
	python3 flow/bump_sources.py $(swb_top_DIR)/final.def signoff/swb_top.toml

bump-sources-check: finish-top
	python3 flow/bump_sources.py $(swb_top_DIR)/final.def signoff/swb_top.toml --check

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# GDS, abstract, netlist, Liberty and SPEF per corner and SDC per mode of
# each routed level. The top is built with the slice's, from the same folder.
views: views-slice views-top

# ---------------------------------------------------------------------------
# Sign-off of every level
# ---------------------------------------------------------------------------

# Each level is built to GDS and its hand-off views first. The two sign-off
# runs go one after the other, since each needs most of the memory. The
# project's own checks run after them, and the target fails at the end if
# anything failed.
signoff:
	$(MAKE) views
	$(MAKE) picture-slice picture-top
	status=0; \
	signoff run signoff/swb_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/swb_slice || status=1; \
	signoff run signoff/swb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/swb_top || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
