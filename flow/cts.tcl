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

# A port wired straight to a slice pin loses its buffer again. No row lies
# between a slice and the die edge, so the buffer stood above the slice and
# put some 180 um of wire and a slow edge on each channel output.
proc on_slice {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $::settings(blocks)} {
            return 1
        }
    }
    return 0
}

set slice_port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set pin [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
        set other [[$inst findITerm $pin] getNet]
        if {$other ne "NULL" && [on_slice $other]} {
            lappend slice_port_buffers [sta::db_inst_to_sta $inst]
        }
    }
}
if {[llength $slice_port_buffers]} {
    remove_buffers $slice_port_buffers
    puts "cts: [llength $slice_port_buffers] port buffers beside slice pins removed"
}

# Repairs leave a slice output to its port alone for the same reason: a
# hold buffer there took a channel output 380 ps past its setup budget.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [on_slice $net]} {
        $net setDoNotTouch 1
    }
}
detailed_placement

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc load_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [centre [[$iterm getInst] getBBox]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

proc place_at {inst x y} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x - [$box getDX] / 2)}] [expr {round($y - [$box getDY] / 2)}]
}

# An inferred gate that placement pulled toward its enable goes back to its
# registers. Left far away, its output needs a tree of its own, which
# clocks the gate early and takes the time from its enable.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![info exists settings(leaf_gate_reach)]} break
    if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
    set loads [loads_of [[$inst findITerm GCLK] getNet]]
    if {![llength $loads]} continue
    lassign [load_centre $loads] x y
    lassign [centre [$inst getBBox]] gate_x gate_y
    if {abs($gate_x - $x) + abs($gate_y - $y) > $settings(leaf_gate_reach) * $dbu} {
        place_at $inst $x $y
        incr gates_moved
    }
}
puts "cts: $gates_moved inferred gates moved to their registers"

# A root gate whose unit spreads over the die gets a copy in each column of
# the core that holds its loads, beside them and on the same enable.
# Neighbouring registers of different units then share the trunk down to
# their column, and the derates act only on the short trees below it.
set core [$block getCoreArea]
if {[info exists settings(gate_columns)]} {
    set column_width [expr {double([$core dx]) / $settings(gate_columns)}]
}

proc column_of {inst} {
    lassign [centre [$inst getBBox]] x
    set core [[ord::get_db_block] getCoreArea]
    set column [expr {int(($x - [$core xMin]) / $::column_width)}]
    expr {min($::settings(gate_columns) - 1, max(0, $column))}
}

foreach gate [$block getInsts] {
    if {![info exists settings(gate_columns)]} break
    if {![string match ICGx4_* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    set loads [loads_of $net]

    set xs [lsort -integer [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]]
    set count [llength $xs]
    set spread [expr {([lindex $xs [expr {$count * 95 / 100}]] - [lindex $xs [expr {$count * 5 / 100}]]) / double($dbu)}]
    if {$spread < $settings(gate_split_spread)} continue

    set columns {}
    foreach iterm $loads {
        dict lappend columns [column_of [$iterm getInst]] $iterm
    }

    # The gate keeps the column with most loads
    set home ""
    dict for {column iterms} $columns {
        if {$home eq "" || [llength $iterms] > [llength [dict get $columns $home]]} {
            set home $column
        }
    }
    dict for {column iterms} $columns {
        if {$column == $home} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_col$column"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_col$column"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        place_at $copy {*}[load_centre $iterms]
    }
    puts "cts: [$gate getName] split over [dict size $columns] columns"
}
detailed_placement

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
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. Their clock pins leave the net now and join a leaf of
# the register tree once it is built. Hardened slices stay on the net: the
# tree builder balances them by the insertion delay of their timing views.
# A gate copy that clocks SRAMs alone keeps them, so that its net gets a
# tree.
proc registers_on {net} {
    foreach iterm [loads_of $net] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $settings(blocks)} continue
    foreach pin [get_lib_pins -quiet */[$master getName]/*] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_name $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {![registers_on [$iterm getNet]]} continue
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

# The level may name the clock buffers. LVT in the trunk costs nothing of
# the SLVT share and gives a shorter tree than the RVT that the tree builder
# picks. RVT at the sink clusters follows the slices' own trees more closely
# from SS to FF, where the channel outputs are timed against the top.
set cells {}
if {[info exists settings(cts_buffers)]} {
    set cells [list -buf_list $settings(cts_buffers) -root_buf $settings(cts_root_buffer)]
}
if {[info exists settings(cts_leaf_buffers)]} {
    lappend cells -sink_clustering_buffer $settings(cts_leaf_buffers)
}
clock_tree_synthesis -max_skew $settings(cts_max_skew) -max_slew $settings(cts_max_slew) {*}$cells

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
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set feed ""
    foreach input [$leaf_driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set feed [$input getNet]
        }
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
