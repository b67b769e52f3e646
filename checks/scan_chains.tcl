# ---------------------------------------------------------------------------
# scan_chains.tcl    Scan chains of a level read from its layout
# ---------------------------------------------------------------------------

set level    $::env(SWB_LEVEL)
set def_file $::env(CHECK_DEF)
set out_dir  $::env(SCAN_DIR)
set platform /opt/orfs/flow/platforms/asap7
source flow/$level.settings.tcl

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

foreach file [list $def_file {*}[lmap block $settings(blocks) {string cat build/$block/views/$block.lef}]] {
    if {![file exists $file]} {
        puts "scan_chains: missing $file"
        exit 1
    }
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

# ---------------------------------------------------------------------------
# Clock domain of a net
# ---------------------------------------------------------------------------

# The clock port that a net comes from, through clock gates, buffers and
# inverters
proc clock_port {net} {
    global clock_port_of
    if {$net eq "NULL"} { return "" }
    if {[info exists clock_port_of($net)]} { return $clock_port_of($net) }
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
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_port_of($net) $port
    return $port
}

# The flop that drives a net through buffers and inverters, if any
proc driving_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set input [[$inst findITerm A] getNet]
            return [expr {$input eq "NULL" ? "" : [driving_flop $input]}]
        }
        return [expr {[regexp {^(SDF|DFF)} $master] ? $inst : ""}]
    }
    return ""
}

# A synchronizer's first stage, by name or by a data input from a flop of
# another clock
proc first_stage {inst} {
    if {[string match *sync*first_q* [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driving_flop $net]
    if {$driver eq ""} { return 0 }
    expr {[clock_port [[$driver findITerm CLK] getNet]] ne [clock_port [[$inst findITerm CLK] getNet]]}
}

# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

# Scan loads of a net, through buffers and inverters: a scan flop's SI, a
# hardened block's scan input or a scan output port, each with the number
# of inverters passed on the way
proc scan_loads {net} {
    set found {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} { lappend found [list block $iterm $inverted] }
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output [expr {$inverted + [string match INV* [$master getName]]}]
                }
            }
        }
    }
    return $found
}

set chain_file [open $out_dir/chains.txt w]
set flop_file  [open $out_dir/flops.txt w]
puts $chain_file [format "# %-5s %-6s %6s %5s %-14s %-10s %s" bit domain flops inv end last_stage blocks]

set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend inputs [list $bit $bterm]
    }
}
foreach pair [lsort -integer -index 0 $inputs] {
    lassign $pair bit bterm
    set net [$bterm getNet]
    set flops 0
    set inverted 0
    set domains {}
    set segments {}
    set end open
    set last ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end [expr {[llength $loads] ? "fanout" : "open"}]
            break
        }
        lassign [lindex $loads 0] kind object passed
        incr inverted $passed
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind eq "block"} {
            # Through a hardened block from its scan input to the same bit
            # of its scan output
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            set domain [clock_port [[$inst findITerm clk] getNet]]
            dict set domains $domain 1
            lappend segments "[$inst getName]:[string map {scan_in scan_out} $pin]"
            set last block
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
            continue
        }
        incr flops
        incr inverted
        dict set domains [clock_port [[$object findITerm CLK] getNet]] 1
        set last $object
        puts $flop_file "$bit $flops [$object getName]"
        set net [[$object findITerm QN] getNet]
        if {$flops > 5000} {
            set end loop
            break
        }
    }
    set stage [expr {$last eq "" ? "none" : $last eq "block" ? "block" : [first_stage $last] ? "first_stage" : "ok"}]
    puts $chain_file [format "  %-5s %-6s %6d %5d %-14s %-10s %s" $bit [join [lsort [dict keys $domains]] +] \
        $flops [expr {$inverted % 2}] $end $stage [expr {[llength $segments] ? [join $segments ,] : "-"}]]
}
close $chain_file
close $flop_file
puts "scan_chains: $level chains written to $out_dir/chains.txt"
