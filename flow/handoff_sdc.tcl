# ---------------------------------------------------------------------------
# handoff_sdc.tcl    Constraints of one mode, resolved on the layout
# ---------------------------------------------------------------------------

# The slow and fast corners are loaded, as in the stages from the clock
# tree on, so that the reference pins are chosen over both and the top's
# reset bound takes the later mean arrival. The parasitics go in ahead of
# the SDC, because the port budgets are measured from the routed clocks.
set corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
set mode $::env(SWB_MODE)

read_db $build/final.odb
foreach name $corners {
    read_spef -corner $name $build/final.spef
}
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $build/views
set sdc_file $build/views/$level.$mode.sdc
write_sdc -digits 4 $sdc_file

# The driving cell is written with the slow corner's library. That name is
# taken out, so that a session of any corner finds BUFx2 in its own library.
set channel [open $sdc_file]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel
