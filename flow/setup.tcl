# ---------------------------------------------------------------------------
# setup.tcl    Libraries, level settings and stage loading
# ---------------------------------------------------------------------------

set level    $::env(SWB_LEVEL)
set build    [expr {[info exists ::env(SWB_BUILD)] ? $::env(SWB_BUILD) : "build/$level"}]
set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   [expr {[info exists ::env(SWB_CORNER)] ? $::env(SWB_CORNER) : "SS"}]

source flow/$level.settings.tcl

# ---------------------------------------------------------------------------
# Libraries of one corner, the slow one unless named
# ---------------------------------------------------------------------------

foreach vt $settings(flavors) {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
foreach block $settings(blocks) {
    read_liberty build/$block/views/${block}_${corner}.lib
}

# ---------------------------------------------------------------------------
# Stage loading
# ---------------------------------------------------------------------------

proc read_physical {} {
    global platform settings
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $platform/lef/fakeram7_128x64.lef
    foreach block $settings(blocks) {
        read_lef build/$block/views/$block.lef
    }
}

# A stage starts from the database of the stage before it
proc load_stage {name} {
    global build level
    read_db $build/$name.odb
    read_sdc constraints/$level.func.sdc
    source $::platform/setRC.tcl
    set_dont_use $::settings(dont_use)

    # Once the flops are scan flops, repair may size them and change their
    # threshold voltage within the scan flop family
    if {$name ne "1_floorplan"} {
        unset_dont_use [get_lib_cells */SDFH*]
    }
}
