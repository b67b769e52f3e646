# ---------------------------------------------------------------------------
# hresetn_paths.tcl    Timing of hresetn into the AHB registers
# ---------------------------------------------------------------------------

# Reports the setup and hold paths from hresetn to the registers that take
# it as a synchronous reset, and to its asynchronous clear of the AHB reset
# synchronizer, for one mode and corner of the routed top. It reports and
# judges nothing.

set ::clock_tree_built 1
source flow/setup.tcl

set mode   [expr {[info exists ::env(SWB_MODE)] ? $::env(SWB_MODE) : "func"}]
set report $::env(HRESETN_REPORT)

read_db $build/final.odb
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
source $::platform/setRC.tcl
read_spef $build/final.spef

set targets {
    u_ahb_slave.read_phase*
    u_ahb_slave.write_phase*
    u_ahb_slave.ahb_hreadyout*
    u_ahb_slave.ahb_hresp*
    u_reset_control.ahb_rst_n*
    u_reset_control.u_ahb_reset_sync.*
}

set channel [open $report w]
puts $channel "hresetn paths, mode $mode, corner $corner"
close $channel

foreach target $targets {
    set cells [get_cells $target]
    if {[llength $cells] == 0} {
        error "hresetn paths: no register matches $target"
    }
    foreach delay {max min} {
        set channel [open $report a]
        puts $channel "\n=== $target, [expr {$delay eq "max" ? "setup" : "hold"}]"
        close $channel
        report_checks -from [get_ports hresetn] -to $cells -path_delay $delay -digits 1 >> $report
    }
}
