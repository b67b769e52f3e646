# ---------------------------------------------------------------------------
# synth.tcl    Synthesis of one level with gatesyn
# ---------------------------------------------------------------------------

# Arguments: top module, output folder, SDC, file list, then MODULE=LIBERTY
# for each hardened block (at the top).
lassign $argv top out sdc file_list
set blocks [lrange $argv 4 end]
file mkdir $out

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set flavors [expr {[info exists env(SYNTH_VT)] ? $env(SYNTH_VT) : "RVT LVT"}]
foreach vt $flavors {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Macros last, since the first file sets the units
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
foreach block $blocks {
    read_liberty [lindex [split $block =] 1]
}

# DFFHQx4 has no scan twin. Scan flops, latches and falling-edge flops come
# only from the layout's scan step or not at all.
set_dont_use {DFFHQx4_* SDF* DFFL* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {ICGx2* ICGx3* ICGx4DC* ICGx5* ICGx6* ICGx8*}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set files {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
    lappend files $line
}
set boxes {}
foreach block $blocks {
    lappend boxes -blackbox [lindex [split $block =] 0]
}
read_rtl -top $top {*}$boxes {*}$files

# Registers pair by name with the RTL for the sign-off equivalence check
set_register_policy keep
set_keep_registers

# Load enables become ICG clock gates, but for the transport stage's slot
# list and its pointers, which the specification keeps ungated on the free
# clock beside the credit registers
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 2 \
    -except {*u_transport.slot_kind* *u_transport.push_slot* *u_transport.pop_slot*}
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------

set effort [expr {[info exists env(SYNTH_EFFORT)] ? $env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out/stages
write_netlist $out/synth.v
write_hints $out/hints

report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
