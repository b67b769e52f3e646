# ---------------------------------------------------------------------------
# placed_views.tcl    Netlist and wire estimate of a placed level
# ---------------------------------------------------------------------------

set level    $::env(SWB_LEVEL)
set def_file $::env(CHECK_DEF)
set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM
source flow/$level.settings.tcl

if {![file exists $def_file]} {
    puts "placed_views: missing $def_file"
    exit 1
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach block $settings(blocks) {
    read_lef build/$block/views/$block.lef
}

foreach vt $settings(flavors) {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# The block's Liberty only gives its pins a load here. Flat timing reads
# its netlist instead.
foreach block $settings(blocks) {
    read_liberty build/$block/views/${block}_SS.lib
}

read_def $def_file
source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Parasitics and netlist
# ---------------------------------------------------------------------------

# The placement estimate stands in for extraction until the level is
# routed. It uses the platform's layer values, so it serves both corners.
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
