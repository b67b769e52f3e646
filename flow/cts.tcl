# ---------------------------------------------------------------------------
# cts.tcl    Clock tree, timing repair and legalization
# ---------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, together
set corners {SS FF}
source flow/setup.tcl
load_stage 6_place
set_thread_count $settings(threads)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every port that switches gets a buffer of its own. The clock and the
# ports under case analysis are left out, and scan enable already drives a
# buffer tree.
buffer_ports
detailed_placement

# ---------------------------------------------------------------------------
# Clock gate copies
# ---------------------------------------------------------------------------

if {[info exists settings(gate_copies)]} {
    source flow/clock_gates.tcl
    detailed_placement
}

# ---------------------------------------------------------------------------
# Root gates
# ---------------------------------------------------------------------------

# The cells on a clock port's own net (the root gates and the wake register
# beside them) keep their places, so that every root gate stays next to its
# root through the tree and the repairs.
set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            $inst setPlacementStatus FIRM
            lappend roots $inst [$inst getLocation]
        }
    }
}
puts "cts: [expr {[llength $roots] / 2}] cells on the clock ports held in place"

# ---------------------------------------------------------------------------
# Clock gates among their registers
# ---------------------------------------------------------------------------

# Synthesis splits an enable over gates of about six registers each without
# regard to place, so one ICGx1 may clock registers across the whole level.
# Where settings(gate_span) is set, the registers of all gates on one enable
# are dealt out again by place, in groups whose half perimeter is at most
# that many um, and each gate moves to the middle of its group. An enable
# that needs more groups than it has gates gets copies of its gate. Where
# settings(gate_merge) is set instead, all registers of one enable go behind
# its first gate, the other gates are removed, and the tree builder builds
# the tree behind each gate. There the gates are grouped by the nets ahead
# of the buffers and inverters that placement put on their inputs, and
# those buffers are removed where they no longer drive anything.
proc register_groups {pins parts span} {
    set parts [expr {min($parts, [llength $pins])}]
    if {[llength $pins] <= 1} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$parts <= 1 && $width + $height <= $span} {
        return [list $pins]
    }
    set parts  [expr {max($parts, 2)}]
    set first  [expr {$parts / 2}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set cut    [expr {max(1, min([llength $pins] - 1, round(double([llength $pins]) * $first / $parts)))}]
    concat [register_groups [lrange $sorted 0 [expr {$cut - 1}]] $first $span] \
           [register_groups [lrange $sorted $cut end] [expr {$parts - $first}] $span]
}

# The net ahead of the buffers and inverters that placement put on a net,
# with the count of inverters on the way
proc buffered_source {net} {
    set inverters 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} break
        if {[string match INV* $master]} {
            incr inverters
        }
        set net [[$inst findITerm A] getNet]
    }
    list $net [expr {$inverters % 2}]
}

# Buffers and inverters left driving nothing, back towards the source
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads > 0 || $driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set merge [expr {[info exists settings(gate_merge)] && $settings(gate_merge)}]
if {[info exists settings(gate_span)] || $merge} {
    set span [expr {$merge ? 0 : round($settings(gate_span) * $dbu)}]

    # Gates by their clock, enable and test enable nets, taken ahead of
    # their buffers where gates merge
    set enables {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
        if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
        set key {}
        foreach pin {CLK ENA SE} {
            set net [[$inst findITerm $pin] getNet]
            set inverted 0
            if {$merge} {
                lassign [buffered_source $net] net inverted
            }
            lappend key [expr {$net eq "NULL" ? "-" : [$net getName]}] $inverted
        }
        dict lappend enables $key $inst
    }

    set moved   0
    set copies  0
    set removed 0
    dict for {key gates} $enables {
        set pins {}
        set registers_only 1
        foreach gate $gates {
            foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} {
                    set registers_only 0
                }
                lassign [$inst getLocation] x y
                lappend pins [list $iterm [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
            }
        }
        if {!$registers_only || [llength $pins] == 0} continue

        set template [lindex $gates 0]
        set index 0
        set groups [expr {$merge ? [list $pins] : [register_groups $pins [llength $gates] $span]}]
        foreach group $groups {
            if {$index < [llength $gates]} {
                set gate [lindex $gates $index]
            } else {
                set name [format "%s_copy%d" [$template getName] $index]
                set gate [odb::dbInst_create $block [$template getMaster] $name]
                foreach pin {CLK ENA SE} {
                    set net [[$template findITerm $pin] getNet]
                    if {$net ne "NULL"} {
                        [$gate findITerm $pin] connect $net
                    }
                }
                [$gate findITerm GCLK] connect [odb::dbNet_create $block ${name}_gclk]
                incr copies
            }
            if {[info exists settings(gate_cell)]} {
                $gate swapMaster [[ord::get_db] findMaster $settings(gate_cell)]
            }
            set net [[$gate findITerm GCLK] getNet]
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign $pin iterm x y
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
                incr sum_x $x
                incr sum_y $y
            }
            set master [$gate getMaster]
            set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
            set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            incr moved
            incr index
        }

        # Gates left without registers
        foreach gate [lrange $gates $index end] {
            set net [[$gate findITerm GCLK] getNet]
            set inputs [lmap pin {ENA SE} {[$gate findITerm $pin] getNet}]
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $net
            foreach input $inputs {
                remove_unloaded $input
            }
            incr removed
        }
    }
    puts "cts: $moved clock gates placed among their registers, $copies of them copies, $removed removed"
    detailed_placement
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. Their clock pins leave the net now and join a leaf of
# the register tree once it is built. Hardened slices stay on the net: the
# tree builder balances them by the insertion delay of their timing views.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $settings(blocks)} continue
    foreach pin [get_lib_pins -quiet */[$master getName]/*] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_name $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        lappend macro_clocks [list $iterm $driver]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The platform's clock wire estimate is near M2's resistance, where the
# tree runs on M5
set_wire_rc -clock -layer M5

set cts_options [list -max_skew $settings(cts_max_skew) -max_slew $settings(cts_max_slew)]
if {[llength $settings(cts_buffers)]} {
    lappend cts_options -buf_list $settings(cts_buffers)
    if {![info exists settings(cts_root_buffer)]} {
        lappend cts_options -root_buf [lindex $settings(cts_buffers) end]
    } elseif {$settings(cts_root_buffer) ne ""} {
        lappend cts_options -root_buf $settings(cts_root_buffer)
    }
}
if {[llength $settings(cts_clusters)]} {
    lassign $settings(cts_clusters) size diameter
    lappend cts_options -sink_clustering_enable -sink_clustering_size $size -sink_clustering_max_diameter $diameter
}
clock_tree_synthesis {*}$cts_options

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------

proc clock_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Leaf nets of the tree below a driver: nets reached through tree cells
# alone that clock at least one register
proc leaf_nets {driver} {
    set leaves {}
    set nets [list [$driver getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# An SRAM clock pin loads a net like a hundred register pins. Each SRAM gets
# a buffer of its own, fed from the net above the leaf nearest to it, so that
# its clock arrives with the leaves around it.
set sram_pins {}
foreach pair $macro_clocks {
    lassign $pair iterm driver
    dict lappend sram_pins [[$iterm getInst] getName] $iterm $driver
}
set leaves_of {}
dict for {name pairs} $sram_pins {
    set iterm  [lindex $pairs 0]
    set driver [lindex $pairs 1]
    set key [$driver getId]
    if {![dict exists $leaves_of $key]} {
        dict set leaves_of $key [leaf_nets $driver]
    }
    set pin_box [$iterm getBBox]
    set leaf ""
    foreach net [dict get $leaves_of $key] {
        set box [[[$net getFirstOutput] getInst] getBBox]
        if {$leaf eq "" || [distance $pin_box $box] < [distance $pin_box $leaf_box]} {
            set leaf $net
            set leaf_box $box
        }
    }
    # The feed is the net into the leaf's buffer. Where a clock gate drives
    # the leaf itself, its input is the clock ahead of the gate, so the
    # leaf net is the feed, which keeps the SRAM behind its own gate.
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set feed $leaf
    if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
        set feed [[$leaf_driver findITerm A] getNet]
    }

    set loads {}
    foreach {iterm driver} $pairs {
        $iterm connect $feed
        lappend loads [get_pins -of_objects [get_cells $name] -filter "name == [[$iterm getMTerm] getName]"]
    }
    lassign [centre $pin_box] x y
    set buffer [insert_buffer -buffer_cell $settings(sram_clock_buffer) -net [$feed getName] \
        -load_pins $loads -location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram]
    puts [format "cts: %s clocked from %s beside leaf %s" $name [$feed getName] [$leaf getName]]
}

# ---------------------------------------------------------------------------
# Port budgets after the tree
# ---------------------------------------------------------------------------

# The port delays now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/cts_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/cts_tree_hold.rpt

release_scan_ports
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/cts_tree_hold_scan.rpt

repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
repair_timing -setup -setup_margin $settings(setup_margin)

# Delay cells, barred elsewhere, serve hold repair alone: they give about
# twice a small buffer's delay for their area
unset_dont_use $settings(hold_cells)
repair_timing -hold -hold_margin $settings(hold_margin) -max_buffer_percent $settings(hold_buffer_percent)
set_dont_use $settings(hold_cells)

hold_scan_ports

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose

foreach {inst location} $roots {
    if {[$inst getLocation] ne $location} {
        puts "cts: [$inst getName] moved from $location to [$inst getLocation]"
    }
}

write_db $build/7_cts.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
stage_reports cts
