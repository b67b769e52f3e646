# ---------------------------------------------------------------------------
# swb_common.sdc    Derates, port drive and design rules
# ---------------------------------------------------------------------------

# Times in ps and capacitance in fF, as the ASAP7 libraries give them.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have only a typical view, so they take twice the derate
foreach macro {fakeregfile_64x64 fakeram7_128x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late  1.10 -cell_delay $cells
    }
}

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------

set_load 5.0 [all_outputs]

# The views of a hardened block are written without a driving cell, because
# write_timing_model would count it into every arc of the block.
if {![info exists ::swb_no_driver] || !$::swb_no_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

set_max_transition 150 [current_design]
set_max_fanout     32  [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before it.
proc swb_port_delay {direction clock min max ports} {
    set outside [at_mean_arrival $clock]
    if {$direction eq "in"} {
        set_input_delay {*}$outside -min $min $ports
        set_input_delay {*}$outside -max $max $ports
    } else {
        set_output_delay {*}$outside -min $min $ports
        set_output_delay {*}$outside -max $max $ports
    }
}
