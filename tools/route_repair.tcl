# ---------------------------------------------------------------------------
# route_repair.tcl    laypnr repair of the routed slice
# ---------------------------------------------------------------------------

# repair_routed_timing repairs limits, setup and hold on extracted wires,
# routes the changes and undoes rounds that lose. flow/route.tcl sources
# this file when tools/flow.mk names it in SWB_ROUTE_REPAIR.
repair_routed_timing \
    -setup_margin $settings(setup_margin) \
    -hold_margin  $settings(routed_hold_margin) \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args   [list -or_seed $settings(route_seed)]
