# ---------------------------------------------------------------------------
# setup.tcl    Libraries, level settings and stage loading
# ---------------------------------------------------------------------------

set level    $::env(SWB_LEVEL)
set build    [expr {[info exists ::env(SWB_BUILD)] ? $::env(SWB_BUILD) : "build/$level"}]
set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   [expr {[info exists ::env(SWB_CORNER)] ? $::env(SWB_CORNER) : "SS"}]

source flow/$level.settings.tcl

# ---------------------------------------------------------------------------
# Libraries of each corner, the slow one unless named
# ---------------------------------------------------------------------------

# A stage that repairs setup and hold together names its corners before it
# sources this file. The SRAM views are typical only and serve every corner.
if {![info exists corners]} {
    set corners [list $corner]
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach name $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    foreach vt $settings(flavors) {
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    }
    read_liberty {*}$scope $lib_dir/fakeregfile_64x64.lib
    read_liberty {*}$scope $lib_dir/fakeram7_128x64.lib
    foreach block $settings(blocks) {
        read_liberty {*}$scope build/$block/views/${block}_${name}.lib
    }
}

# ---------------------------------------------------------------------------
# Stage loading
# ---------------------------------------------------------------------------

proc read_physical {} {
    global platform settings
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $platform/lef/fakeram7_128x64.lef
    foreach block $settings(blocks) {
        read_lef build/$block/views/$block.lef
    }
}

# A stage starts from the database of the stage before it. A stage behind
# the clock tree sets ::clock_tree_built first, so that the port budgets
# count from the tree's mean arrival.
proc load_stage {name} {
    global build level
    read_db $build/$name.odb
    read_sdc constraints/$level.func.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
    set_dont_use $::settings(dont_use)

    # Once the flops are scan flops, repair may size them and change their
    # threshold voltage within the scan flop family
    if {$name ne "1_floorplan"} {
        unset_dont_use [get_lib_cells */SDFH*]
    }
}

# Scan enable is free while timing is repaired, so that the shift paths of
# the chains get hold repair too. Test mode stays held: it bypasses the
# reset synchronizers, and left free it put the reset tree on paths of a
# whole cycle that repair then spent the top's buffers on. Sign-off holds
# both in each mode by case analysis.
proc release_scan_ports {} {
    unset_case_analysis [get_ports $::settings(scan_mode_ports)]
}

proc hold_scan_ports {} {
    set_case_analysis 0 [get_ports $::settings(scan_mode_ports)]
}

# ---------------------------------------------------------------------------
# Stage reports
# ---------------------------------------------------------------------------

# Paths, limits and the summary of a stage in functional mode. The figures
# are the worst over the corners of the session. Extra figures come as
# name and value pairs.
proc stage_reports {stage {extra {}}} {
    global build
    set reports $build/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
    report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
    report_clock_skew -hold -digits 1 >> $reports/${stage}_skew.rpt
    check_setup -unconstrained_endpoints > $reports/${stage}_unconstrained.rpt

    set unconstrained 0
    set channel [open $reports/${stage}_unconstrained.rpt]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} {
            incr unconstrained
        }
    }
    close $channel

    # Pins over a slew, capacitance or fanout limit, each counted once. The
    # gap before VIOLATED is a space or tab, because \s also matches the line
    # break after the report's rule line and counted that line as a pin.
    set channel [open $reports/${stage}_drv.rpt]
    set limit_pins [llength [lsort -unique [regexp -all -inline -line {^\S+(?=[ \t].*VIOLATED)} [read $channel]]]]
    close $channel

    # Slowest edge at a register or SRAM clock pin
    set clock_slew 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $clock_slew} {
            set clock_slew $slew
        }
    }

    set figures [list \
        wns_ps          [format %.1f [sta::worst_slack -max]] \
        tns_ps          [format %.1f [sta::total_negative_slack -max]] \
        hold_ps         [format %.1f [sta::worst_slack -min]] \
        clock_slew_ps   [format %.1f $clock_slew] \
        utilization_pct [format %.2f [expr {[rsz::utilization] * 100}]] \
        instances       [llength [[ord::get_db_block] getInsts]] \
        limit_pins      $limit_pins \
        unconstrained_lines $unconstrained]
    set summary ""
    foreach {name value} [concat $figures $extra] {
        append summary [format "%-20s %s\n" $name $value]
    }
    puts $summary
    set channel [open $reports/${stage}_summary.txt w]
    puts -nonewline $channel $summary
    close $channel
}
