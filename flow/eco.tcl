# ---------------------------------------------------------------------------
# eco.tcl    Repair of the routed database
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 9_route
set_thread_count $settings(threads)
file mkdir $build/reports

# The kit has one set of extraction rules, so one SPEF serves both
# corners. The port budgets count from the registers' mean clock arrival
# as the SDC finds it when it is read, so the SDC is read again on the
# extracted wires, as sign-off reads it. The SPEF is then read once more,
# because the SDC's port loads are timed wrongly until it is.
proc read_extracted {spef} {
    global corners level
    foreach name $corners {
        read_spef -corner $name $spef
    }
    read_sdc constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    foreach name $corners {
        read_spef -corner $name $spef
    }
}

read_extracted $build/9_route.spef

# Sign-off reads the slew of every net, the nets behind test mode and scan
# enable too, while the timer gives a net behind a held constant no slew.
# The limits are therefore checked and repaired with both ports free.
proc release_test_mode {} {
    unset_case_analysis [get_ports $::settings(test_mode_ports)]
}

proc hold_test_mode {} {
    set_case_analysis 0 [get_ports $::settings(test_mode_ports)]
}

# ---------------------------------------------------------------------------
# Violations
# ---------------------------------------------------------------------------

# Timing with the mode ports held, limits with them free
proc eco_figures {} {
    set figures [dict create \
        setup_wns_ps [format %.1f [sta::worst_slack -max]] \
        setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
        hold_wns_ps  [format %.1f [sta::worst_slack -min]]]
    release_scan_ports
    release_test_mode
    dict set figures slew_pins   [sta::max_slew_violation_count]
    dict set figures cap_pins    [sta::max_capacitance_violation_count]
    dict set figures fanout_pins [sta::max_fanout_violation_count]
    hold_test_mode
    hold_scan_ports
    return $figures
}


set layers [list -signal $settings(route_layers)]
if {[info exists settings(clock_route_layers)]} {
    lappend layers -clock $settings(clock_route_layers)
}
set_routing_layers {*}$layers

# Pins over a slew or capacitance limit, by way of the report, read with
# scan enable already free
proc limit_violators {report} {
    release_test_mode
    report_check_types -max_slew -max_capacitance -violators > $report
    hold_test_mode
    set channel [open $report]
    set pins [lsort -unique [regexp -all -inline -line {^\S+(?=[ \t].*VIOLATED)} [read $channel]]]
    close $channel
    return $pins
}

# The next larger cell of the same function and threshold voltage
proc larger_cell {cell} {
    if {![regexp {x(\d+)[^_]*(_.*)$} $cell -> strength suffix]} {
        return ""
    }
    set larger {}
    foreach equivalent [sta::find_equiv_cells [lindex [get_lib_cells */$cell] 0]] {
        set candidate [get_name $equivalent]
        if {[regexp {x(\d+)[^_]*(_.*)$} $candidate -> size tail] && $tail eq $suffix && $size > $strength} {
            lappend larger [list $size $candidate]
        }
    }
    return [lindex [lsort -integer -index 0 $larger] 0 1]
}

# Endpoints that miss hold, read on the extracted wires. The incremental
# global route of a round puts its own estimates in their place, and on
# those T52's last miss of 1.0 ps met hold, so that its repair never ran.
proc hold_violators {report} {
    report_check_types -min_delay -violators -format end > $report
    set channel [open $report]
    set pins [lsort -unique [regexp -all -inline -line {^\S+/\S+(?=[ \t].*VIOLATED)} [read $channel]]]
    close $channel
    return $pins
}

# Port registers whose clock pin lies further than the target from the mean
# arrival of their clock's registers, at any corner, as {clock pin, offset
# in ps}. Port budgets count from that mean, so a register off it takes
# the difference out of the budget of its port.
proc port_registers {inputs} {
    set registers {}
    foreach port $inputs {
        if {[get_name $port] in [lmap clock [all_clocks] {get_name $clock}]} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[get_property $pin direction] eq "input"} {
                dict set registers [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
                dict set registers [get_full_name $cell] 1
            }
        }
    }
    return $registers
}

proc port_register_offsets {target} {
    set registers [port_registers [all_inputs]]
    set offsets {}
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set mean [::clock_arrival::mean $pins]
            dict for {pin time} $pins {
                set name [get_full_name $pin]
                set cell [file dirname $name]
                if {![dict exists $registers $cell]} continue
                set inst [[ord::get_db_block] findInst $cell]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
                set offset [expr {$time - $mean}]
                if {abs($offset) > $target && (![dict exists $offsets $name] || abs($offset) > abs([dict get $offsets $name]))} {
                    dict set offsets $name $offset
                }
            }
        }
    }
    return $offsets
}

proc router_markers {report} {
    drt::check_drc -output_file $report
    set channel [open $report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# Cell, place and pin connections of every instance, compared after the
# repair to find the cells that moved or changed and the nets to reroute
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
    }
    return $states
}

# The driving instance of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Useful skew on the worst setup paths. Where a path starts at a register
# behind a clock gate that clocks registers alone, and those registers'
# inputs and the gate's enable have room, the gate's clock pin is moved to
# the input of the buffer that drives it, one level of the tree at a time.
# The registers then launch one buffer delay earlier. It serves transport
# paths that repair cannot shorten, such as the descriptor's sequence
# number, whose register has two loads 400 um apart. Port registers are
# left alone, since their budgets count from the mean arrival.
proc launch_earlier {path_count levels room} {
    set block [ord::get_db_block]
    set port_cells [port_registers [data_inputs]]
    set tried {}
    foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max 0] {
        set start [get_property $path startpoint]
        if {[catch {get_cells -of_objects $start} start_cell] || $start_cell eq ""} continue
        set register [$block findInst [get_full_name $start_cell]]
        if {$register eq "NULL" || ![[$register getMaster] isSequential]} continue
        set clock_iterm [$register findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set gate [net_driver [$clock_iterm getNet]]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} continue
        if {[dict exists $tried [$gate getName]]} continue
        dict set tried [$gate getName] 1

        # Registers alone behind the gate, none of them at a port
        set registers {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] || [dict exists $port_cells [$inst getName]]} {
                set registers {}
                break
            }
            lappend registers $inst
        }
        if {$registers eq ""} continue
        set inputs [list [get_pins [$gate getName]/ENA]]
        foreach inst $registers {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
                    lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }

        set gate_clock [$gate findITerm CLK]
        for {set level 0} {$level < $levels} {incr level} {
            set net    [$gate_clock getNet]
            set buffer [net_driver $net]
            if {$buffer eq "NULL" || ![get_property [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0] is_buffer]} break
            set upstream NULL
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set upstream [$iterm getNet]
                }
            }
            if {$upstream eq "NULL"} break

            set before [get_property $start slack_max]
            $gate_clock disconnect
            $gate_clock connect $upstream
            set after [get_property $start slack_max]
            set least [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_max}]]
            if {$after <= $before || $least < $room} {
                $gate_clock disconnect
                $gate_clock connect $net
                break
            }
            puts [format "eco: %s clocked ahead of %s, %d registers, slack at %s %.1f -> %.1f ps, least input slack %.1f ps" \
                [$gate getName] [$buffer getName] [llength $registers] [get_full_name $start] $before $after $least]
        }
    }
}

# Hold margin at the input ports. Each input path under the margin gets
# delay cells at its endpoint, while its setup slack takes them.
proc data_inputs {} {
    global settings
    set held [concat [lmap clock [all_clocks] {get_name $clock}] $settings(scan_mode_ports) $settings(test_mode_ports)]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $held} {
            lappend inputs $port
        }
    }
    return $inputs
}

# Hold paths under the margin, one for each endpoint, from the given
# inputs or from anywhere
proc hold_short_paths {margin inputs} {
    set from [expr {$inputs eq "" ? {} : [list -from $inputs]}]
    return [find_timing_paths -path_delay min {*}$from -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
}

proc port_hold_short {margin} {
    return [llength [hold_short_paths $margin [data_inputs]]]
}

proc endpoint_hold_repair {inputs margin setup_room cell most name} {
    set given 0
    set left {}
    for {set pass 0} {$pass < $most} {incr pass} {
        set paths [hold_short_paths $margin $inputs]
        set count 0
        foreach path $paths {
            set pin [get_property $path endpoint]
            if {[get_property $pin slack_max] < $setup_room} {
                dict set left [get_full_name $pin] [get_property $path slack]
                continue
            }
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
            incr count
        }
        incr given $count
        if {$count == 0} break
    }
    puts "eco: $given delay cells as $name"
    dict for {endpoint slack} $left {
        puts [format "eco: hold at %s left at %.1f ps, too little setup slack" $endpoint $slack]
    }
    return $given
}

set before [eco_figures]
stage_reports eco_before
hold_scan_ports
set off_clocks  [port_register_offsets $settings(port_skew_target)]
dict set before port_registers_off [dict size $off_clocks]
set port_hold_margin [expr {[info exists settings(eco_port_hold_margin)] ? $settings(eco_port_hold_margin) : 0}]
dict set before port_hold_short [port_hold_short $port_hold_margin]
set violated [expr {[dict get $before setup_wns_ps] < 0 || [dict get $before hold_wns_ps] < 0
                    || [dict get $before slew_pins] + [dict get $before cap_pins] + [dict get $before fanout_pins] > 0
                    || [dict size $off_clocks] > 0 || [dict get $before port_hold_short] > 0}]

# An early port register's clock is delayed by a buffer at its clock pin.
# The drivers of late ones are made at least twice as strong, and where a
# driver is already the largest buffer, the late register is moved to the
# net at that buffer's input.
proc repair_port_clocks {offsets} {
    global settings
    set block [ord::get_db_block]
    set late {}
    dict for {name offset} $offsets {
        set pin [get_pins $name]
        if {$offset < 0} {
            insert_buffer -buffer_cell $settings(eco_skew_cell) -load_pins $pin -buffer_name eco_skew -net_name eco_skew_net
            puts "eco: clock of $name [format %.1f $offset] ps from the mean, delayed by a $settings(eco_skew_cell)"
            continue
        }
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
            puts "eco: clock of $name [format %.1f $offset] ps from the mean, left, its driver is no buffer"
            continue
        }
        dict lappend late [$driver getName] [list $name $offset]
    }

    dict for {driver_name registers} $late {
        set driver [$block findInst $driver_name]
        set cell   [[$driver getMaster] getName]
        regexp {x(\d+)} $cell -> strength
        set stronger $cell
        while {[set next [larger_cell $stronger]] ne ""} {
            set stronger $next
            regexp {x(\d+)} $stronger -> size
            if {$size >= 2 * $strength} break
        }
        if {$stronger ne $cell} {
            replace_cell $driver_name $stronger
            puts "eco: clock driver $driver_name of [llength $registers] late port registers from $cell to $stronger"
            continue
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        foreach entry $registers {
            lassign $entry name offset
            set pin   [get_pins $name]
            set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [file tail $name]]
            $iterm disconnect
            $iterm connect $input
            puts "eco: clock of $name [format %.1f $offset] ps from the mean, moved ahead of $driver_name ($cell)"
        }
    }
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# Wires that detailed routing lays round a detour can leave new pins over a
# limit, or hold misses, that the estimates met. Another round, on the new
# extraction, mends limits and hold alone. A third runs only if the second
# lowered the limit count or hold still misses.
set drc_count 0
set antennas  0
set round     0
set limit_count [expr {[dict get $before slew_pins] + [dict get $before cap_pins] + [dict get $before fanout_pins]}]
set repair $violated
if {$violated} {
    remove_fillers
}
while {$repair} {
    incr round

    set original [instance_states]

    # Pins over a limit on the extracted wires, before the estimates of the
    # incremental global route take their place
    release_scan_ports
    set limit_pins [limit_violators $build/reports/eco_limits_extracted.rpt]
    set hold_pins  [hold_violators $build/reports/eco_hold_pins.rpt]

    global_route -start_incremental -allow_congestion
    set block [ord::get_db_block]

    # Port register clocks first, then the launch clocks of the worst
    # functional paths, so that the repairs below see them
    if {$round == 1} {
        repair_port_clocks $off_clocks
        hold_scan_ports
        if {[sta::worst_slack -max] < 0} {
            launch_earlier $settings(eco_launch_paths) $settings(eco_launch_levels) $settings(eco_launch_room)
        }
        release_scan_ports
    }

    # Later rounds mend only the pins that the extraction shows over a
    # limit: repair_design on the estimates of the second round of T52
    # buffered 19 nets that met their limits, and one of them took 46 ps
    # from the worst setup path
    if {$round == 1} {
        release_test_mode
        repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
        hold_test_mode
    }

    # Setup, then the limits that its repair breaks. Later rounds mend
    # limits alone. Both mode ports are held for setup repair. Free, test
    # mode bypasses the reset synchronizers and puts the reset tree on paths
    # of a whole cycle, and scan enable puts its own tree on paths of one
    # functional cycle that no mode has, where repair spent its effort.
    if {$round == 1} {
        hold_scan_ports
        if {[sta::worst_slack -max] < 0} {
            repair_timing -setup -setup_margin $settings(setup_margin)
            release_scan_ports
            release_test_mode
            repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
            hold_test_mode
        }
        release_scan_ports
    }

    # repair_design leaves clock nets alone. Every pin still over a slew or
    # capacitance limit gets a larger driver first, and where the wire
    # itself is too long for that, a copy of the driver halfway to the pin.
    set pins $limit_pins
    if {$round == 1} {
        set pins [lsort -unique [concat $pins [limit_violators $build/reports/eco_limits.rpt]]]
    }
    set resized {}
    foreach name $pins {
        set pin  [get_pins $name]

        # A driver over its limit shows at its loads too, where the wire
        # can be split; at its own output it cannot
        if {[get_property $pin direction] eq "output"} continue
        set net  [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set driver NULL
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
        }
        if {$driver eq "NULL" || $load eq "NULL"} {
            puts "eco: $name has no cell driver, left over its limit"
            continue
        }

        # One driver serves every pin of its net, so it is sized once a round
        if {[dict exists $resized [$driver getName]]} {
            continue
        }
        dict set resized [$driver getName] 1

        set cell [[$driver getMaster] getName]
        set larger {}
        if {[regexp {x(\d+)[^_]*(_.*)$} $cell -> strength suffix]} {
            foreach equivalent [sta::find_equiv_cells [lindex [get_lib_cells */$cell] 0]] {
                set candidate [get_name $equivalent]
                if {[regexp {x(\d+)[^_]*(_.*)$} $candidate -> size tail] && $tail eq $suffix && $size > $strength} {
                    lappend larger [list $size $candidate]
                }
            }
        }
        set cleared 0
        foreach entry [lsort -integer -index 0 $larger] {
            replace_cell [$driver getName] [lindex $entry 1]
            if {$name ni [limit_violators $build/reports/eco_limits.rpt]} {
                puts "eco: $name cleared with [$driver getName] as [lindex $entry 1]"
                set cleared 1
                break
            }
        }
        if {$cleared} continue

        # Half the wire's resistance and load come off each segment
        replace_cell [$driver getName] $cell
        set from  [$driver getBBox]
        set to    [$load getBBox]
        set units [$block getDbUnitsPerMicron]
        set x [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $units}]
        set y [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $units}]
        if {![get_property [lindex [get_lib_cells */$cell] 0] is_buffer] || $load eq $driver} {
            puts "eco: $name is driven by $cell, with no wire to split, and left over its limit"
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
            -buffer_name eco_repeater -net_name eco_net
        puts "eco: $name driven through a new $cell at [format {%.1f %.1f} $x $y]"
    }

    # Hold repair runs only on a real violation, the shift paths of the
    # chains included. With its margin repair_timing also pads endpoints
    # that meet hold: on the top it put 2,722 delay cells in for a few
    # misses, and 5,977 for ten. Up to a few hundred misses therefore get
    # delay cells at their endpoints alone.
    set misses [llength [hold_short_paths 0 {}]]
    unset_dont_use $settings(hold_cells)
    if {$misses > $settings(eco_hold_endpoints)} {
        repair_timing -hold -hold_margin $settings(routed_hold_margin) -max_buffer_percent $settings(hold_buffer_percent)
    } elseif {$misses > 0} {
        endpoint_hold_repair {} $settings(routed_hold_margin) $settings(eco_hold_setup_room) \
            $settings(eco_hold_cell) $settings(eco_hold_cells) eco_hold
    }
    set_dont_use $settings(hold_cells)
    hold_scan_ports

    if {$round == 1 && $port_hold_margin > 0} {
        endpoint_hold_repair [data_inputs] $port_hold_margin $settings(eco_port_hold_setup_room) \
            $settings(eco_hold_cell) $settings(eco_hold_cells) eco_port_hold
    }

    # A hold miss that only the extracted wires show gets one delay cell at
    # its endpoint, if the endpoint's setup slack takes the cell's delay
    unset_dont_use $settings(hold_cells)
    foreach name $hold_pins {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin slack_max] < $settings(eco_hold_setup_room)} {
            puts "eco: hold at $name left, too little setup slack"
            continue
        }
        insert_buffer -buffer_cell $settings(eco_hold_cell) -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
        puts "eco: hold at $name given a $settings(eco_hold_cell)"
    }
    set_dont_use $settings(hold_cells)

    set off_clocks {}

    # Cells that the repair kept as they were are locked, so that only new
    # and resized cells move and the routes of the rest stay valid
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $original $name] && [$inst getPlacementStatus] eq "PLACED"} {
            lassign [dict get $original $name] cell location
            if {[[$inst getMaster] getName] eq $cell && [$inst getLocation] eq $location} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose -report_file_name $build/reports/eco_placement.rpt

    # Rerouting of the changed nets
    set changed [instance_states]
    set touched {}
    dict for {name state} $changed {
        if {![dict exists $original $name] || [dict get $original $name] ne $state} {
            foreach {pin net} [lindex $state 3] {
                lappend touched $net
            }
            if {[dict exists $original $name]} {
                foreach {pin net} [lindex [dict get $original $name] 3] {
                    lappend touched $net
                }
            }
        }
    }
    dict for {name state} $original {
        if {![dict exists $changed $name]} {
            foreach {pin net} [lindex $state 3] {
                lappend touched $net
            }
        }
    }
    set rerouted 0
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: [llength $locked] cells locked, wires of $rerouted nets removed"

    global_route -end_incremental -allow_congestion \
        -congestion_report_file $build/reports/eco_congestion.rpt
    detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed $settings(route_seed) -verbose 1

    # Checks
    set drc_count [router_markers $build/reports/eco_drc.rpt]
    set antennas  [check_antennas -report_file $build/reports/eco_antenna.rpt]

    # Written before extraction, which drops the router's patches
    write_db $build/9_eco.odb
    if {[info exists ::env(SWB_EXTRACT)]} {
        source $::env(SWB_EXTRACT)
    } else {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    }
    write_spef $build/9_eco.spef
    read_extracted $build/9_eco.spef

    set figures [eco_figures]
    set count [expr {[dict get $figures slew_pins] + [dict get $figures cap_pins] + [dict get $figures fanout_pins]}]
    puts "eco: round $round, setup [dict get $figures setup_wns_ps] ps, hold [dict get $figures hold_wns_ps] ps, $count limit pins, $drc_count router markers"
    set hold_miss [expr {[dict get $figures hold_wns_ps] < 0}]
    set repair [expr {($count > 0 || $hold_miss) && $drc_count == 0 && $round < 3
                      && ($round == 1 || $count < $limit_count || $hold_miss)}]
    set limit_count $count
}

# A database without violations is copied as it is, so that a level that
# meets its limits goes on to the finish exactly as routed
if {!$violated} {
    set drc_count [router_markers $build/reports/eco_drc.rpt]
    set antennas  [check_antennas -report_file $build/reports/eco_antenna.rpt]
    file copy -force $build/9_route.odb $build/9_eco.odb
    file copy -force $build/9_route.spef $build/9_eco.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set after [eco_figures]
dict set after port_registers_off [dict size [port_register_offsets $settings(port_skew_target)]]
dict set after port_hold_short [port_hold_short $port_hold_margin]
foreach class {setup_wns_ps setup_tns_ps hold_wns_ps slew_pins cap_pins fanout_pins port_registers_off port_hold_short} {
    puts [format "eco: %-18s %12s -> %s" $class [dict get $before $class] [dict get $after $class]]
}

# Limits with the mode ports free, which the stage's own reports, timed in
# functional mode, do not show
set mode_limit_pins [expr {[dict get $after slew_pins] + [dict get $after cap_pins] + [dict get $after fanout_pins]}]
stage_reports eco [list drc_count $drc_count antenna_nets $antennas mode_limit_pins $mode_limit_pins]
