# ---------------------------------------------------------------------------
# place.tcl    Repair, detailed placement and reports
# ---------------------------------------------------------------------------

source flow/setup.tcl
load_stage 5_scan_stitch
set_thread_count $settings(threads)

# Guide regions hold their cells through global placement only. Repair
# and legalization then treat their cells like any other, so that a new
# buffer is not pushed out of the region that holds its net.
if {[info exists settings(guide_regions)]} {
    set block [ord::get_db_block]
    foreach name $settings(guide_regions) {
        set region [$block findRegion $name]
        if {$region eq "NULL"} continue
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        puts "place: guide region $name released"
    }
}

estimate_parasitics -placement
repair_design
if {$settings(repair_timing)} {
    repair_timing -setup -setup_margin 0 -max_utilization 90
}

# Repair puts each new buffer in its driver's region group, and the
# legalizer then pulls it back into that region, hundreds of um away from
# the net it buffers. Buffers and inverters leave the groups before
# legalization.
set released 0
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            $group removeInst $inst
            incr released
        }
    }
}
puts "place: $released buffers and inverters taken out of region groups"

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/6_place.odb
write_def $build/placed.def

# ---------------------------------------------------------------------------
# Reports at the slow corner
# ---------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_drv.rpt
check_setup -unconstrained_endpoints > $build/reports/place_unconstrained.rpt
set unconstrained 0
set channel [open $build/reports/place_unconstrained.rpt]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
        incr unconstrained
    }
}
close $channel

# Supplies: a break fails the stage's figure, not the session. The top has
# no supply pins, because its bumps feed the M9 straps directly, so its
# grid is checked for connection without terminals.
set grid_open 0
foreach net {VDD VSS} {
    set terminals [llength [[[ord::get_db_block] findNet $net] getBTerms]]
    set options [expr {$terminals > 0 ? {} : {-dont_require_terminals}}]
    if {[catch {check_power_grid -net $net {*}$options}]} {
        incr grid_open
    }
}

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set util [expr {[rsz::utilization] * 100}]
set summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\nutilization_pct %.2f\ninstances %d\nunconstrained_lines %d\ngrid_open_nets %d\n" \
    $wns $tns $hold $util [llength [[ord::get_db_block] getInsts]] $unconstrained $grid_open]
puts $summary
set channel [open $build/reports/place_summary.txt w]
puts -nonewline $channel $summary
close $channel
