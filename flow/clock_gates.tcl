# ---------------------------------------------------------------------------
# clock_gates.tcl    Clock gates copied among their registers
# ---------------------------------------------------------------------------

# Sourced by the clock tree stage. A gate named in settings(gate_copies)
# whose registers spread wider than its limit is copied once for each
# square of that size that holds some of them. Each copy takes the same
# enable, test enable and clock, drives the registers of its square and
# stands at their centre, so that no gate drives a wire across the die.

proc gate_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set copies 0
set gates  0

foreach inst [$block getInsts] {
    set limit ""
    foreach {pattern size} $settings(gate_copies) {
        if {[string match $pattern [$inst getName]] || [string match $pattern [[$inst getMaster] getName]]} {
            set limit $size
            break
        }
    }
    if {$limit eq "" || [$inst isFixed]} continue
    set output [gate_output $inst]
    if {$output eq ""} continue
    set net [$output getNet]

    # Sinks by square
    set squares {}
    set step [expr {$limit * $dbu}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_centre $iterm] x y
        dict lappend squares [list [expr {int($x / $step)}] [expr {int($y / $step)}]] $iterm
    }
    if {[dict size $squares] < 2} continue
    incr gates

    # The gate keeps the largest square, each other square gets a copy
    set order [lsort -integer -decreasing -index 1 [lmap {key sinks} $squares {list $key [llength $sinks]}]]
    set index 0
    foreach pair $order {
        set sinks [dict get $squares [lindex $pair 0]]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $sinks {
            lassign [iterm_centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $sinks]}]
        set y [expr {$sum_y / [llength $sinks]}]
        if {$index == 0} {
            place_near $inst $x $y
            incr index
            continue
        }

        set name "[$inst getName]_copy_$index"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $copy_net
        }
        place_near $copy $x $y
        incr copies
        incr index
    }
}
puts "clock gates: $gates gates spread beyond their limit, $copies copies made"
