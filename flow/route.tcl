# ---------------------------------------------------------------------------
# route.tcl    Detailed routing and timing on extracted wires
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 8_global_route
set_thread_count $settings(threads)

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

file mkdir $build/reports
set layers [list -signal $settings(route_layers)]
if {[info exists settings(clock_route_layers)]} {
    lappend layers -clock $settings(clock_route_layers)
}
set_routing_layers {*}$layers
read_guides $build/8_global_route.guide
detailed_route -output_drc $build/reports/route_drc.rpt -or_seed $settings(route_seed) -verbose 1

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

# Detours of the detailed routes leave a few pins over the slew limit that
# the global routes met. The router's own repair on extracted wires comes
# as a hook from the make include. OpenROAD has no such command, and
# without the hook the stage ends with the routes as they are.
if {[info exists ::env(SWB_ROUTE_REPAIR)]} {
    release_scan_ports
    source $::env(SWB_ROUTE_REPAIR)
    hold_scan_ports
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

drt::check_drc -output_file $build/reports/route_drc.rpt
set channel [open $build/reports/route_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build/reports/route_antenna.rpt]

# The database is written before extraction, which drops the router's
# patches from it
write_db $build/9_route.odb

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

# The router's own extraction, where the make include names it, decides
# what to do with a layout that still has markers
if {[info exists ::env(SWB_EXTRACT)]} {
    source $::env(SWB_EXTRACT)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $build/9_route.spef
read_spef $build/9_route.spef
stage_reports route [list drc_count $drc_count antenna_nets $antennas]
