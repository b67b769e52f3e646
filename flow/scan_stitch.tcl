# ---------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ---------------------------------------------------------------------------

source flow/setup.tcl
load_stage 4_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------

# The port that a clock net comes from, traced back through clock gates,
# buffers and inverters
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_port_of($net) $port
    return $port
}

# The cell that drives a net, looked for through buffers and inverters
proc source_inst {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            return [expr {$input eq "NULL" ? "" : [source_inst $input]}]
        }
        return $inst
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set domain [clock_port [[$inst findITerm CLK] getNet]]
        dict lappend flops $domain $inst
    }
}

# A flop whose data comes from a flop of another clock is the first stage
# of a synchronizer, and must not end a chain.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [source_inst $net]
    if {$driver eq "" || ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} { return 0 }
    expr {[clock_port [[$driver findITerm CLK] getNet]] ne $domain}
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

proc inst_x {inst} { lindex [$inst getLocation] 0 }
proc inst_y {inst} { lindex [$inst getLocation] 1 }

# Nets that the chain joins. A flop output that nothing reads gets a net of
# its own.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. The tie cell goes, and the port joins
# the output of the chain's last flop.
proc drive_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        $bterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

# Each domain's flops are cut into as many strips from west to east as it
# has chains. A chain runs down its strip from the north edge, where the
# scan ports are, in rows of 10 um that alternate in direction.
set row_pitch [expr {10.0 * $dbu}]
set report {}
set ends {}
foreach {domain count first_bit} $settings(chains) {
    set members [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $flops $domain]]
    set total [llength $members]
    if {$total > $count * $settings(max_chain)} {
        error "scan_stitch: $total $domain flops need more than $count chains of $settings(max_chain)"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set rows {}
        foreach inst $strip {
            dict lappend rows [expr {int(-[inst_y $inst] / $row_pitch)}] $inst
        }
        set order {}
        set flip 0
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $rows $row]]
            lappend order {*}[expr {$flip ? [lreverse $line] : $line}]
            set flip [expr {!$flip}]
        }

        # Move a synchronizer's first stage away from the end
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $order $index] $domain]} break
        }
        if {$index < $last} {
            set keep [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $keep
        }

        set bit [expr {$first_bit + $chain}]
        set previous [port_net "scan_in\[$bit\]"]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [output_net $inst]
        }
        drive_port "scan_out\[$bit\]" $previous
        dict set ends $bit [list [inst_x [lindex $order 0]] [inst_x [lindex $order end]]]
        lappend report [list $domain $bit [llength $order] [[lindex $order end] getName]]
    }
}

# The functional mode still times the scan ports, and a chain ends at the
# south of its strip. Where the level asks for it, each chain's scan_in and
# scan_out pins move on the north edge over its first and last flop, on
# M5 tracks of their own.
if {[info exists settings(pins_at_ends)] && $settings(pins_at_ends)} {
    set top  [[$block getDieArea] yMax]
    set used {}

    # Tracks next to the other pins of the north edge stay free, the
    # slices' own scan pins among them
    set moving {}
    dict for {bit pair} $ends {
        dict set moving "scan_in\[$bit\]" 1
        dict set moving "scan_out\[$bit\]" 1
    }
    foreach bterm [$block getBTerms] {
        if {[dict exists $moving [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMax] < $top} continue
                set track [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu / 0.144)}]
                foreach near [list [expr {$track - 1}] $track [expr {$track + 1}]] {
                    dict set used $near 1
                }
            }
        }
    }
    dict for {bit pair} $ends {
        foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] x $pair {
            set track [expr {round(double($x) / $dbu / 0.144)}]
            while {[dict exists $used $track]} {
                incr track 2
            }
            dict set used $track 1
            place_pin -pin_name $port -layer M5 -location [list [expr {$track * 0.144}] [expr {double($top) / $dbu - 0.042}]] \
                -pin_size {0.024 0.084} -force_to_die_boundary
        }
    }
}

foreach line $report {
    puts [format "scan chain %-5s bit %3d  %5d flops  ends at %s" {*}$line]
}

write_db $build/5_scan_stitch.odb
