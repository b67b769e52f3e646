# ---------------------------------------------------------------------------
# ir.tcl    Static IR drop of each rail at the derated load
# ---------------------------------------------------------------------------

source checks/design.tcl

set loads_file $::env(IR_LOADS)
set out        $::env(IR_OUT)
set supply     0.70
require_file $loads_file

# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------

# Every instance gets its power from the loads file (the full-load figure
# times the derating, SRAMs at their estimate), so the analysis needs no
# activity of its own
set loads [open $loads_file]
set count 0
while {[gets $loads line] >= 0} {
    lassign $line name watts
    set_pdnsim_inst_power -inst $name -power $watts
    incr count
}
close $loads
puts "IR loads: $count instances"

# ---------------------------------------------------------------------------
# Rails and sources
# ---------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The kit gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Bump columns stand over the M9 straps of their net nearest the pitch
# (every third strap, 50.04 um apart), VSS columns half a pitch east of
# VDD. Rows of the two rails alternate at half a pitch, as many as fit with
# whole pads, the set centred on the die, VDD first. With rows centred per
# rail, the north strip's nearest VSS row stood 58 um from the edge. Each
# bump feeds the straps under its pad. Bumps whose pad would cross the die
# edge are left out.
proc strap_centres {net layer} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

proc write_bumps {path net first_column pitch pad row_offset voltage} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]

    # Columns from the strap of the net nearest the first, then one strap in
    # as many as fit in a pitch
    set straps [strap_centres $net M9]
    set spacing [expr {([lindex $straps end] - [lindex $straps 0]) / ([llength $straps] - 1)}]
    set step [expr {max(1, round($pitch / $spacing))}]
    set start 0
    foreach x $straps {
        if {abs($x - $first_column) < abs([lindex $straps $start] - $first_column)} {
            set start [lsearch -exact $straps $x]
        }
    }
    set columns {}
    for {set i $start} {$i < [llength $straps]} {incr i $step} {
        lappend columns [lindex $straps $i]
    }

    set half [expr {$pitch / 2.0}]
    set rows [expr {int(floor(($height - $pad) / $half)) + 1}]
    set y0   [expr {($height - ($rows - 1) * $half) / 2.0 + $row_offset}]
    set file [open $path w]
    set count 0
    foreach x $columns {
        if {$x - $pad / 2.0 < 0 || $x + $pad / 2.0 > $width} { continue }
        for {set y $y0} {$y + $pad / 2.0 <= $height} {set y [expr {$y + $pitch}]} {
            if {$y - $pad / 2.0 < 0} { continue }
            puts $file [format "%.3f,%.3f,%.3f,%.3f" $x $y $pad $voltage]
            incr count
        }
    }
    close $file
    return [list $count [lindex $columns 0]]
}

# The slice is fed at its M6 pins, which analyze_power_grid takes as the
# sources when it is given no bump file
set first_column 0.0
foreach {net voltage offset} [list VDD $supply 0.0 VSS 0.0 0.5] {
    set options {}
    if {[info exists ::env(IR_BUMP_PITCH)] && $::env(IR_BUMP_PITCH) ne ""} {
        set pitch $::env(IR_BUMP_PITCH)
        set half  [expr {$offset * $pitch}]
        lassign [write_bumps $out.$net.bumps $net [expr {$first_column + $half}] $pitch \
                     $::env(IR_BUMP_PAD) $half $voltage] count column
        if {$net eq "VDD"} {
            set first_column $column
        }
        puts "IR bumps: $count on $net, first column at $column um"
        set options [list -vsrc $out.$net.bumps]
    }
    analyze_power_grid -net $net -voltage_file $out.$net.csv {*}$options
}
