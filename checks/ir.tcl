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
set tech [ord::get_db_tech]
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
    analyze_power_grid -net $net -voltage_file $out.$net.csv {*}$options
}
