# ---------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

set level    $::env(SWB_LEVEL)
set build    [expr {[info exists ::env(SWB_BUILD)] ? $::env(SWB_BUILD) : "build/$level"}]
set def_file [expr {[info exists ::env(SWB_DEF)] ? $::env(SWB_DEF) : "$build/placed.def"}]
set platform /opt/orfs/flow/platforms/asap7
source flow/$level.settings.tcl

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Utilization is judged within 2 points: the core is sized for the growth
# measured from synthesis to routing, and a placed layout still lacks the
# clock tree and hold buffers.
set targets(swb_slice) {utilization 62.0 tolerance 2.0 layers M1-M6 chains {clk 16} halo 1.0}
set targets(swb_top)   {utilization 64.0 tolerance 2.0 layers M1-M7 chains {clk 32 hclk 2} halo 1.0}
set target [dict create {*}$targets($level)]
set max_chain 1200

set passed 0
set failed 0
proc verdict {ok what} {
    if {$ok} {
        incr ::passed
        puts "PASS  $what"
    } else {
        incr ::failed
        puts "FAIL  $what"
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {![file exists $def_file]} {
    puts "FAIL  no placed design at $def_file"
    puts "0 passed, 1 failed"
    exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach block $settings(blocks) {
    read_lef build/$block/views/$block.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc area_of {box} { expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu} }
# The core is the die less the flow's margin, since rows under macros and
# keep-outs are not kept in the DEF
set die    [$block getDieArea]
set margin [expr {round($settings(core_margin) * $dbu)}]
set core   [odb::Rect core_box [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
                        [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set used 0.0
set cells 0
set slvt 0
set taps 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [area_of [$inst getBBox]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match TAPCELL* [$master getName]]} { incr taps }
    }
}
set utilization [expr {100.0 * $used / [area_of $core]}]
verdict [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target tolerance]}] \
    [format "utilization %.2f%% against %.0f%% within %.0f points" $utilization [dict get $target utilization] [dict get $target tolerance]]
verdict [expr {abs(100.0 * $settings(utilization) - [dict get $target utilization]) < 0.01}] \
    "flow setting utilization $settings(utilization)"
verdict [expr {$slvt <= 0.25 * $cells}] [format "SLVT cells %d of %d (%.1f%%), at most 25%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set halo [expr {round([dict get $target halo] * $dbu)}]
set crowded 0
set outside 0
set turned 0
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    if {[$macro getOrient] ne "R0"} {
        incr turned
        puts "      [$macro getName] is [$macro getOrient]"
    }
}

# No standard cell within a macro's keep-out
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr crowded
            if {$crowded <= 5} { puts "      [$inst getName] lies in the keep-out of [$macro getName]" }
        }
    }
}
verdict [expr {$outside == 0}] "[llength $macros] macros inside the core ($outside outside)"
verdict [expr {$turned == 0}] "macro orientation R0, pins facing west ($turned turned)"
verdict [expr {$crowded == 0}] "macro keep-outs of [dict get $target halo] um hold no cell ($crowded do)"

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

proc pin_side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top \
                   [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right]
    lindex [lsort -real -stride 2 -index 0 $gaps] 1
}

proc wanted_side {level name} {
    if {$level eq "swb_slice"} {
        return [expr {[string match ch_* $name] ? "bottom" : "top"}]
    }
    switch -glob -- $name {
        llc_*    { return top }
        ch?_*    { return bottom }
        gather_* { return left }
        ahb_*    -
        hclk     -
        hresetn  { return right }
        default  { return top }
    }
}

set misplaced 0
set layers_used {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        incr misplaced
        puts "      $name has no pin"
        continue
    }
    set side [pin_side $bterm]
    if {$side ne [wanted_side $level $name]} {
        incr misplaced
        if {$misplaced <= 5} { puts "      $name is on the $side edge, wanted [wanted_side $level $name]" }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    dict set layers_used [[$box getTechLayer] getName] 1
}
verdict [expr {$misplaced == 0}] "[llength [$block getBTerms]] pins on their interface's edge ($misplaced not)"

# Each column's data pins over or under the SRAM that stores them, the
# columns from west to east
proc pin_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    expr {([$box xMin] + [$box xMax]) / 2.0}
}
set columns [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [lmap macro $macros {expr {[[$macro getMaster] getName] eq "fakeregfile_64x64" ? $macro : [continue]}}]]
set bus [expr {$level eq "swb_slice" ? "ch_data" : "llc_data"}]
set astray 0
for {set column 0} {$column < 8} {incr column} {
    set sum 0.0
    for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
        set sum [expr {$sum + [pin_x "$bus\[$bit\]"]}]
    }
    set mean [expr {$sum / 64}]
    set box [[lindex $columns $column] getBBox]
    set reach [expr {[$core xMax] / 9.0}]
    if {$mean < [$box xMin] - $reach || $mean > [$box xMax] + $reach} {
        incr astray
        puts "      $bus bits [expr {64 * $column}] up lie at x [format %.1f [expr {$mean / $dbu}]], away from [[lindex $columns $column] getName]"
    }
}
verdict [expr {$astray == 0}] "each 64-bit column of $bus beside its SRAM ($astray astray)"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

regexp {M(\d+)-M(\d+)} [dict get $target layers] -> lowest highest
verdict [expr {$settings(signal_layers) eq [dict get $target layers]}] "flow setting signal layers $settings(signal_layers), wanted [dict get $target layers]"
set high_pins {}
dict for {layer _} $layers_used {
    if {[regexp {M(\d+)} $layer -> number] && $number > $highest} { lappend high_pins $layer }
}
# Signal wires are read from the DEF's NETS section, whose routed segments
# name their layer
proc def_wire_layers {path} {
    set layers {}
    set wired 0
    set inside 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^NETS } $line]} { set inside 1 }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- } $line]} { set counted 0 }
        foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $line] {
            dict incr layers $layer
            if {!$counted} { incr wired; set counted 1 }
        }
    }
    close $channel
    return [list $layers $wired]
}

lassign [def_wire_layers $def_file] wire_layers signal_wires
set high_wires 0
dict for {layer count} $wire_layers {
    if {[regexp {M(\d+)} $layer -> number] && $number > $highest} { incr high_wires $count }
}
verdict [expr {[llength $high_pins] == 0 && $high_wires == 0}] \
    "signal pins and wires within [dict get $target layers] (pins above: $high_pins, wire shapes above: $high_wires)"

# Highest metal of signal pins and wires, and of the supply shapes
proc metal_number {layer} {
    expr {[regexp {^M(\d+)$} [$layer getName] -> number] ? $number : 0}
}
set signal_top 0
dict for {layer _} $layers_used {
    if {[regexp {^M(\d+)$} $layer -> number]} { set signal_top [expr {max($signal_top, $number)}] }
}
set supply_top 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { set supply_top [expr {max($supply_top, [metal_number [$shape getTechLayer]])}] }
        }
    }
}
dict for {layer _} $wire_layers {
    if {[regexp {^M(\d+)$} $layer -> number]} { set signal_top [expr {max($signal_top, $number)}] }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} { return $clock_port_of($net) }
    set port ""
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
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

proc gated {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return [gated [[$inst findITerm A] getNet]] }
    }
    return 0
}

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

proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [source_inst $net]
    if {$driver eq "" || ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} { return 0 }
    expr {[clock_port [[$driver findITerm CLK] getNet]] ne [clock_port [[$inst findITerm CLK] getNet]]}
}

# Every flop outside the reset synchronizers is a scan flop, and 95% are
# behind a clock gate
set plain 0
set flops 0
set behind_gate 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
        incr flops
        if {[gated [[$inst findITerm CLK] getNet]]} { incr behind_gate }
        if {[regexp {^DFFH|^DFFL} $master]} { incr plain }
    }
}
verdict [expr {$plain == 0}] "flops without a scan twin left: $plain"
verdict [expr {$behind_gate >= 0.95 * $flops}] [format "flops behind a clock gate %d of %d (%.1f%%), at least 95%%" $behind_gate $flops [expr {100.0 * $behind_gate / max($flops, 1)}]]

# The next scan input or scan output on a net, through repair buffers
proc chain_next {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list "" [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return [list $inst ""] }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return {"" ""}
}

# Follow each chain from its scan input to its scan output
set chains {}
set chain_faults 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set length 0
    set domains {}
    set last ""
    set end ""
    while {1} {
        lassign [chain_next $net] next end
        if {$next eq "" || $length > 5000} break
        incr length
        dict set domains [clock_port [[$next findITerm CLK] getNet]] 1
        set last $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$length == 0} continue
    set domain [lindex [dict keys $domains] 0]
    dict incr chains $domain
    if {[dict size $domains] != 1 || $length > $max_chain || $end ne "scan_out\[$bit\]" || [first_stage $last]} {
        incr chain_faults
        if {$chain_faults <= 5} {
            puts "      chain $bit: $length flops, domains [dict keys $domains], ends at '$end', last [$last getName]"
        }
    }
}
set wanted [dict get $target chains]
verdict [expr {$chains eq $wanted}] "chains by domain: $chains, wanted $wanted"
verdict [expr {$chain_faults == 0}] "each chain in one domain, at most $max_chain flops, ends on its own scan output and not on a synchronizer's first stage ($chain_faults faults)"

# ---------------------------------------------------------------------------
# Figures for the sign-off targets
# ---------------------------------------------------------------------------

# Gaps between neighbouring hardened blocks, west to east
set blocks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap macro $macros {expr {[[$macro getMaster] getName] in $settings(blocks) ? $macro : [continue]}}]]
set channels {}
foreach west [lrange $blocks 0 end-1] east [lrange $blocks 1 end] {
    lappend channels [format %.3f [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]]
}

# Written for the figures check, which judges them against the targets
if {[info exists ::env(SWB_FIGURES)]} {
    set channel [open $::env(SWB_FIGURES) w]
    puts $channel "level               $level"
    puts $channel "layout              $def_file"
    puts $channel "cells               $cells"
    puts $channel "taps                $taps"
    puts $channel "slvt_cells          $slvt"
    puts $channel "flops               $flops"
    puts $channel "flops_gated         $behind_gate"
    puts $channel "macros              [llength $macros]"
    puts $channel "blocks              [llength $blocks]"
    puts $channel [format "utilization_pct     %.2f" $utilization]
    puts $channel "channels_um         [expr {[llength $channels] ? [join $channels ,] : "-"}]"
    puts $channel "signal_wired_nets   $signal_wires"
    puts $channel "signal_top_metal    $signal_top"
    puts $channel "supply_top_metal    $supply_top"
    close $channel
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
