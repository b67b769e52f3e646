# ---------------------------------------------------------------------------
# flow.mk    Synthesis and layout targets of both levels
# ---------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff
KLAYOUT ?= klayout
PYTHON_EXE ?= /opt/eda/bin/python3

BUILD_DIR := build

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage runs again only when the checksum of its inputs changes, so that a
# rebuild restarts from the stage whose inputs differ. $(1) is the stamp
# file, $(2) the inputs, $(3) the command. Settings count only by the
# sections named in $(4).
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( { cat $(2); \
	           $(if $(4),awk -v sections='$(4)' -f flow/settings_section.awk $(5);) } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	    echo "$(notdir $(1)): inputs unchanged"; \
	else \
	    rm -f $(1); \
	    echo "$(notdir $(1)): running"; \
	    $(3) && echo "$$sum" > $(1); \
	fi
	@test -f $(1)
endef

# RTL files of a level from its design description
rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# ---------------------------------------------------------------------------
# One level
# ---------------------------------------------------------------------------

# $(1) level, $(2) short name, $(3) design description, $(4) hardened
# blocks, $(5) the RTL files while the design description is missing
define level_rules

$(1)_DIR   := $(BUILD_DIR)/$(1)
$(1)_RTL    = $$(or $$(call rtl_files,$(3)),$$(sort $$(wildcard $(5))))
$(1)_SDC   := constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/swb_common.sdc
$(1)_COMMON := flow/setup.tcl $$($(1)_SDC)
$(1)_BLOCK_LIBS = $(foreach block,$(4),$(block)=$(BUILD_DIR)/$(block)/views/$(block)_SS.lib)
$(1)_BLOCK_VIEWS = $(foreach block,$(4),$(foreach corner,SS TT FF,$(BUILD_DIR)/$(block)/views/$(block)_$(corner).lib))
$(1)_RUN   := SWB_LEVEL=$(1) $(LAYPNR) -exit

synth-$(2): $(foreach block,$(4),views-$(block:swb_%=%))
	@mkdir -p $$($(1)_DIR)
	@printf '%s\n' $$($(1)_RTL) > $$($(1)_DIR)/files.f
	$$(call stage,$$($(1)_DIR)/stamps/synth,$$($(1)_DIR)/files.f $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $(foreach block,$(4),$(BUILD_DIR)/$(block)/views/$(block)_SS.lib),\
	    $(GATESYN) tools/synth.tcl $(1) $$($(1)_DIR) constraints/$(1).func.sdc $$($(1)_DIR)/files.f $$($(1)_BLOCK_LIBS) > $$($(1)_DIR)/synth.log 2>&1)

floorplan-$(2): synth-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/floorplan,$$($(1)_DIR)/synth.v $$($(1)_COMMON) flow/floorplan.tcl flow/$(1).floorplan.tcl $(foreach block,$(4),$(BUILD_DIR)/$(block)/views/$(block).lef),\
	    $$($(1)_RUN) flow/floorplan.tcl > $$($(1)_DIR)/floorplan.log 2>&1,Libraries Floorplan,flow/$(1).settings.tcl)

scan-$(2): floorplan-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/scan_replace,$$($(1)_DIR)/1_floorplan.odb $$($(1)_COMMON) flow/scan_replace.tcl,\
	    $$($(1)_RUN) flow/scan_replace.tcl > $$($(1)_DIR)/scan_replace.log 2>&1,Libraries Scan,flow/$(1).settings.tcl)

pdn-$(2): scan-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/pdn,$$($(1)_DIR)/2_scan.odb $$($(1)_COMMON) flow/pdn.tcl,\
	    $$($(1)_RUN) flow/pdn.tcl > $$($(1)_DIR)/pdn.log 2>&1,Libraries Power grid,flow/$(1).settings.tcl)

global-place-$(2): pdn-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/global_place,$$($(1)_DIR)/3_pdn.odb $$($(1)_COMMON) flow/global_place.tcl,\
	    $$($(1)_RUN) flow/global_place.tcl > $$($(1)_DIR)/global_place.log 2>&1,Libraries Placement,flow/$(1).settings.tcl)

stitch-$(2): global-place-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/scan_stitch,$$($(1)_DIR)/4_global_place.odb $$($(1)_COMMON) flow/scan_stitch.tcl,\
	    $$($(1)_RUN) flow/scan_stitch.tcl > $$($(1)_DIR)/scan_stitch.log 2>&1,Libraries Scan,flow/$(1).settings.tcl)

place-$(2): stitch-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/place,$$($(1)_DIR)/5_scan_stitch.odb $$($(1)_COMMON) flow/place.tcl,\
	    $$($(1)_RUN) flow/place.tcl > $$($(1)_DIR)/place.log 2>&1,Libraries Placement,flow/$(1).settings.tcl)

cts-$(2): place-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/cts,$$($(1)_DIR)/6_place.odb $$($(1)_COMMON) flow/cts.tcl flow/clock_gates.tcl,\
	    $$($(1)_RUN) flow/cts.tcl > $$($(1)_DIR)/cts.log 2>&1,Machine Libraries Clock tree Timing repair,flow/$(1).settings.tcl)

global-route-$(2): cts-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/global_route,$$($(1)_DIR)/7_cts.odb $$($(1)_COMMON) flow/global_route.tcl,\
	    $$($(1)_RUN) flow/global_route.tcl > $$($(1)_DIR)/global_route.log 2>&1,Machine Libraries Floorplan Timing repair Routing,flow/$(1).settings.tcl)

# laypnr's repair on extracted wires is sourced as a hook, since OpenROAD
# lacks it, and so is its extraction, which needs an option of its own on a
# layout with router markers
route-$(2): global-route-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/route,$$($(1)_DIR)/8_global_route.odb $$($(1)_DIR)/8_global_route.guide $$($(1)_COMMON) flow/route.tcl tools/route_repair.tcl tools/extract.tcl,\
	    SWB_ROUTE_REPAIR=tools/route_repair.tcl SWB_EXTRACT=tools/extract.tcl $$($(1)_RUN) flow/route.tcl > $$($(1)_DIR)/route.log 2>&1,Machine Libraries Floorplan Timing repair Routing,flow/$(1).settings.tcl)

# Repair of the routed database, copied unchanged where nothing violates.
# Its extraction is laypnr's, as in the route stage.
eco-$(2): route-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/eco,$$($(1)_DIR)/9_route.odb $$($(1)_DIR)/9_route.spef $$($(1)_COMMON) flow/eco.tcl tools/extract.tcl,\
	    SWB_EXTRACT=tools/extract.tcl $$($(1)_RUN) flow/eco.tcl > $$($(1)_DIR)/eco.log 2>&1,Machine Libraries Floorplan Timing repair Routing ECO,flow/$(1).settings.tcl)

# laypnr's wiring check is sourced as a hook, since OpenROAD lacks it
finish-$(2): eco-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/finish,$$($(1)_DIR)/9_eco.odb $$($(1)_COMMON) flow/finish.tcl tools/finish_checks.tcl tools/extract.tcl,\
	    SWB_FINISH_CHECKS=tools/finish_checks.tcl SWB_EXTRACT=tools/extract.tcl $$($(1)_RUN) flow/finish.tcl > $$($(1)_DIR)/finish.log 2>&1,Machine Libraries Finish,flow/$(1).settings.tcl)

# Kit files are read from the platform at run time, never copied
gds-$(2): finish-$(2) $(foreach block,$(4),views-$(block:swb_%=%))
	$$(call stage,$$($(1)_DIR)/stamps/gds,$$($(1)_DIR)/final.def flow/merge_gds.py $(foreach block,$(4),$(BUILD_DIR)/$(block)/views/$(block).gds),\
	    SWB_LEVEL=$(1) $(PYTHON_EXE) flow/merge_gds.py > $$($(1)_DIR)/gds.log 2>&1)

# Hand-off views in views/: abstract, timing views and GDS first, which the
# level above is built with, then the netlist, parasitics and the
# constraints of each mode. Each corner's Liberty comes from a session of
# its own, because a session with several corners loaded gives every view
# the slow clock-to-output. The kit has one set of extraction rules, so
# every corner's SPEF is the finish stage's extraction.
views-$(2): finish-$(2) gds-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/views,$$($(1)_DIR)/final.odb $$($(1)_DIR)/final.spef $$($(1)_DIR)/final.gds flow/setup.tcl flow/views.tcl constraints/swb_common.sdc constraints/$(1).func.sdc $$($(1)_BLOCK_VIEWS),\
	    for corner in SS TT FF; do SWB_LEVEL=$(1) SWB_CORNER=$$$$corner $(LAYPNR) -exit flow/views.tcl > $$($(1)_DIR)/views_$$$$corner.log 2>&1 || exit 1; done && \
	    cp $$($(1)_DIR)/final.gds $$($(1)_DIR)/views/$(1).gds,Power grid,flow/$(1).settings.tcl)
	$$(call stage,$$($(1)_DIR)/stamps/handoff,$$($(1)_DIR)/final.odb $$($(1)_DIR)/final.spef $$($(1)_DIR)/final.v flow/setup.tcl flow/handoff_sdc.tcl $$($(1)_SDC) $$($(1)_BLOCK_VIEWS),\
	    for mode in func shift; do SWB_LEVEL=$(1) SWB_MODE=$$$$mode $(LAYPNR) -exit flow/handoff_sdc.tcl > $$($(1)_DIR)/handoff_$$$$mode.log 2>&1 || exit 1; done && \
	    for corner in SS TT FF; do cp $$($(1)_DIR)/final.spef $$($(1)_DIR)/views/$(1)_$$$$corner.spef || exit 1; done && \
	    cp $$($(1)_DIR)/final.v $$($(1)_DIR)/views/$(1).v)

# Picture of the routed level
picture-$(2): finish-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/picture_final,$$($(1)_DIR)/final.def flow/picture.py,\
	    SWB_LEVEL=$(1) SWB_STAGE=final $(KLAYOUT) -zz -r flow/picture.py > $$($(1)_DIR)/picture_final.log 2>&1)

# Placed DEF for the early sign-off run, and the picture
def-$(2): place-$(2)
	$$(call stage,$$($(1)_DIR)/stamps/picture,$$($(1)_DIR)/placed.def flow/picture.py,\
	    SWB_LEVEL=$(1) $(KLAYOUT) -zz -r flow/picture.py > $$($(1)_DIR)/picture.log 2>&1)

# The floorplan and scan check reads the level's last layout: the routed
# one once the level is taken to the finish in CI, else the placed one
check-$(2): $$(if $$(filter final,$$(FLOORPLAN_CHECK_$(2))),finish-$(2),def-$(2))
	SWB_LEVEL=$(1) SWB_DEF=$$($(1)_DIR)/$$(FLOORPLAN_CHECK_$(2)).def $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

early-$(2): def-$(2)
	$(SIGNOFF) run signoff/$(1).toml --early $$($(1)_DIR)/placed.def

.PHONY: synth-$(2) floorplan-$(2) scan-$(2) pdn-$(2) global-place-$(2) stitch-$(2) place-$(2) def-$(2) check-$(2) early-$(2)
.PHONY: cts-$(2) global-route-$(2) route-$(2) eco-$(2) finish-$(2) gds-$(2) views-$(2) picture-$(2)

endef

FLOORPLAN_CHECK_slice ?= final
FLOORPLAN_CHECK_top   ?= placed

$(eval $(call level_rules,swb_slice,slice,designs/swb_slice.json,,rtl/slice/*.v rtl/lib/*.v))
$(eval $(call level_rules,swb_top,top,design.json,swb_slice,rtl/*/*.v))
