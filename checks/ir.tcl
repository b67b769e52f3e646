# ---------------------------------------------------------------------------
# ir.tcl    Static IR drop of each rail at the derated load
# ---------------------------------------------------------------------------

set level      $::env(SWB_LEVEL)
set out        $::env(IR_OUT)
set block_load pins
if {[info exists ::env(IR_BLOCK_LOAD)] && $::env(IR_BLOCK_LOAD) ne ""} {
    set block_load $::env(IR_BLOCK_LOAD)
}
if {$block_load ni {pins midpoints}} {
    puts "IR FAIL unknown block load $block_load"
    exit 1
}

# ---------------------------------------------------------------------------
# Hardened blocks
# ---------------------------------------------------------------------------

# A slice draws its current into its M6 supply pins through its own M5
# straps along their whole length, so by default the solver spreads the
# load over every node of the pins. Sign-off instead draws the whole current
# of a hardened block from the midpoints of its supply pin shapes, joined in
# one node. The midpoints load reproduces that for comparison: the block's
# LEF is read with each supply pin shape cut down to a square at its
# midpoint, and the full shapes are put back as wires of the top's nets
# after the layout is read, so that the grid is unchanged.
proc midpoint_lef {source target} {
    set pins [dict create]
    set input [open $source]
    set output [open $target w]
    set pin ""
    set supply 0
    set layer ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            set supply 0
        } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
            set supply 1
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
            set supply 0
        } elseif {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            dict lappend pins $pin [list $layer $x0 $y0 $x1 $y1]
            set half [expr {min($x1 - $x0, $y1 - $y0) / 2.0}]
            set middle_x [expr {($x0 + $x1) / 2.0}]
            set middle_y [expr {($y0 + $y1) / 2.0}]
            set line [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent \
                          [expr {$middle_x - $half}] [expr {$middle_y - $half}] \
                          [expr {$middle_x + $half}] [expr {$middle_y + $half}]]
        }
        puts $output $line
    }
    close $input
    close $output
    return $pins
}

source flow/$level.settings.tcl
set block_pins [dict create]
if {$block_load eq "midpoints"} {
    foreach block $settings(blocks) {
        set block_lef($block) $out.$block.midpoints.lef
        dict set block_pins $block [midpoint_lef build/$block/views/$block.lef $block_lef($block)]
    }
}

source checks/design.tcl

set loads_file $::env(IR_LOADS)
set supply     0.70
require_file $loads_file

set design_block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$design_block getDbUnitsPerMicron]
set shapes 0
foreach inst [$design_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $block_pins $master]} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        puts "IR FAIL [$inst getName] is placed [$inst getOrient], only R0 is handled"
        exit 1
    }
    lassign [$inst getLocation] origin_x origin_y
    dict for {pin boxes} [dict get $block_pins $master] {
        set wire [odb::dbSWire_create [[$inst findITerm $pin] getNet] ROUTED]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbSBox_create $wire [$tech findLayer $layer] \
                [expr {$origin_x + round($x0 * $units)}] [expr {$origin_y + round($y0 * $units)}] \
                [expr {$origin_x + round($x1 * $units)}] [expr {$origin_y + round($y1 * $units)}] STRIPE
            incr shapes
        }
    }
}
if {$block_load eq "midpoints"} {
    puts "IR block load: midpoints of $shapes supply pin shapes of hardened blocks"
} else {
    puts "IR block load: every node of the supply pins of hardened blocks"
}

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
# Rails
# ---------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ---------------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------------

# The kit's values in ohms per square and per cut, set on the database so
# that the figure does not hang on the units of set_layer_rc. M1 to M7 and
# V1 to V8 are the platform's wire figures per micron at each layer's least
# width. The platform gives none above M7, so M8 and M9 take M7's value and
# V9 takes V8's.
set kit_ohms {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3    V9 6.3
}
foreach {layer ohms} $kit_ohms {
    [$tech findLayer $layer] setResistance $ohms
}
puts "IR resistances: [join $kit_ohms]"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The slice is fed at its M6 pins, which analyze_power_grid takes as the
# sources when it is given no source file. The top is fed at the feed
# points that sign-off is given, written from the same layout by the same
# script.
set bumps 0
if {[info exists ::env(IR_BUMP_PITCH)] && $::env(IR_BUMP_PITCH) ne ""} {
    set command [list python3 flow/bump_sources.py $def_file --sources $out \
                     --pitch $::env(IR_BUMP_PITCH) --pad $::env(IR_BUMP_PAD)]
    if {[catch {exec {*}$command} message]} {
        puts "IR FAIL feed points: $message"
        exit 1
    }
    puts "IR $message"
    set bumps 1
}

foreach net {VDD VSS} {
    set options {}
    if {$bumps} {
        set options [list -vsrc $out.$net.bumps]
    }
    if {[info exists ::env(IR_CURRENTS)] && $::env(IR_CURRENTS) ne ""} {
        lappend options -enable_em -em_outfile $out.$net.current.csv
    }
    analyze_power_grid -net $net -voltage_file $out.$net.csv {*}$options
}
