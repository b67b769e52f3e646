# ---------------------------------------------------------------------------
# global_route.tcl    Global routing, repair and antenna check
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 7_cts
set_thread_count $settings(threads)

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

file mkdir $build/reports
# Where a level names them, clock nets keep to the upper layers whose
# resistance the tree was built for
set layers [list -signal $settings(route_layers)]
if {[info exists settings(clock_route_layers)]} {
    lappend layers -clock $settings(clock_route_layers)
}
set_routing_layers {*}$layers
set_global_routing_layer_adjustment $settings(route_layers) $settings(route_adjustment)
# A congested result is written and reported rather than stopped, so that
# its overflow stands in the figures of the stage
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -allow_congestion -verbose

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_reports global_route_before

global_route -start_incremental
release_scan_ports
repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
repair_timing -setup -setup_margin $settings(setup_margin)

# Setup repair can leave new slew faults behind. They are mended before
# hold repair, which a later resizing would undo.
repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)

# Delay cells, barred elsewhere, serve hold repair alone: they give about
# twice a small buffer's delay for their area. A level that names it leaves
# hold to the clock tree stage and to the repair on extracted wires.
if {![info exists settings(route_hold_repair)] || $settings(route_hold_repair)} {
    unset_dont_use $settings(hold_cells)
    repair_timing -hold -hold_margin $settings(hold_margin) -max_buffer_percent $settings(hold_buffer_percent)
    set_dont_use $settings(hold_cells)
}
hold_scan_ports
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion.rpt -allow_congestion

check_placement -verbose

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

set antennas [check_antennas -report_file $build/reports/global_route_antenna.rpt]

write_db $build/8_global_route.odb
write_guides $build/8_global_route.guide

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Overflow is counted as the congested places in the router's report
set overflow 0
if {[file exists $build/reports/global_route_congestion.rpt]} {
    set channel [open $build/reports/global_route_congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

estimate_parasitics -global_routing
stage_reports global_route [list overflow $overflow antenna_nets $antennas]
