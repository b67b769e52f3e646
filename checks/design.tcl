# ---------------------------------------------------------------------------
# design.tcl    Typical-corner libraries and the layout of a level
# ---------------------------------------------------------------------------

set level    $::env(SWB_LEVEL)
set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM
set def_file $::env(POWER_DEF)

source flow/$level.settings.tcl

# A check that cannot read its inputs fails
proc require_file {path} {
    if {![file exists $path]} {
        puts "POWER FAIL missing input $path"
        exit 1
    }
}

require_file $def_file
foreach block $settings(blocks) {
    require_file build/$block/views/${block}_TT.lib
    require_file build/$block/views/$block.lef
}

# ---------------------------------------------------------------------------
# Libraries at TT, the power corner of sign-off
# ---------------------------------------------------------------------------

foreach vt $settings(flavors) {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
foreach block $settings(blocks) {
    read_liberty build/$block/views/${block}_TT.lib
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach block $settings(blocks) {
    if {[info exists block_lef($block)]} {
        read_lef $block_lef($block)
    } else {
        read_lef build/$block/views/$block.lef
    }
}
read_def $def_file
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# Wires are estimated from the placement until extracted parasitics exist
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    require_file $::env(POWER_SPEF)
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}
