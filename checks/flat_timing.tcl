# ---------------------------------------------------------------------------
# flat_timing.tcl    Whole die timed flat, one mode and corner
# ---------------------------------------------------------------------------

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out_dir  $::env(FLAT_DIR)
set top_v    $::env(FLAT_TOP_NETLIST)
set slice_v  $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set source   $::env(FLAT_PARASITICS)
set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM

# Setup is judged at the slow corner and hold at the fast one
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]

foreach file [list $top_v $slice_v $top_spef $slice_spef constraints/swb_top.$mode.sdc] {
    if {![file exists $file]} {
        puts "flat_timing: missing $file"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Libraries of the one corner
# ---------------------------------------------------------------------------

# Only this corner is loaded. With several corners in one session the
# latencies and views mix the slow and fast figures.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------

# The slice enters as its own netlist, never as its Liberty view
read_verilog $slice_v
read_verilog $top_v
link_design swb_top

set slices [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == swb_slice"] {get_full_name $cell}]]
if {[llength $slices] != 4} {
    puts "flat_timing: found [llength $slices] slice instances, wanted 4"
    exit 1
}

read_spef $top_spef
foreach path $slices {
    read_spef -path $path $slice_spef
}

if {[info exists ::env(FLAT_CLOCK_TREE)] && $::env(FLAT_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc constraints/swb_top.$mode.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set tag flat_${mode}_${corner}

# Drivers without parasitics, other than tie cells. The placement estimate
# leaves out nets without loads, such as unused macro outputs.
report_parasitic_annotation -report_unannotated > $out_dir/$tag.unannotated.rpt
set unannotated 0
set channel [open $out_dir/$tag.unannotated.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && ![regexp {/(L|H)$} $pin]} {
        incr unannotated
    }
}
close $channel

report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $out_dir/$tag.paths.rpt
report_checks -path_delay $delay -group_path_count 20 -digits 1 -through [get_pins -quiet -hierarchical slices*/*] \
    > $out_dir/$tag.slice_ports.rpt

set worst      [sta::worst_slack -$delay]
set violations [sta::endpoint_violation_count $delay]
set total      [sta::total_negative_slack -$delay]
set endpoints  [sta::endpoint_count]

set channel [open $out_dir/$tag.txt w]
puts $channel "mode                 $mode"
puts $channel "corner               $corner"
puts $channel "check                $check"
puts $channel "parasitics           $source"
puts $channel [format "worst_slack_ps       %.1f" $worst]
puts $channel [format "total_negative_ps    %.1f" $total]
puts $channel "violating_endpoints  $violations"
puts $channel "endpoints            $endpoints"
puts $channel "unannotated_drivers  $unannotated"
close $channel
puts "flat_timing: $mode $corner $check worst [format %.1f $worst] ps, $violations violating endpoints of $endpoints"
