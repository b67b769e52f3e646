# ---------------------------------------------------------------------------
# floorplan.tcl    Die, core, macros, pins and taps
# ---------------------------------------------------------------------------

source flow/setup.tcl
read_physical
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Measured area
# ---------------------------------------------------------------------------

# Every flop is counted at the area of its scan twin, which replaces it
# after the floorplan.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}
set placed_area [expr {$cell_area * (1.0 + $settings(growth)) + $macro_area}]
set core_area   [expr {$placed_area / $settings(utilization)}]
puts [format "floorplan: %d cells of %.1f um2 at scan area (%d flops), %.1f um2 of macros, core %.1f um2" \
    [llength [$block getInsts]] $cell_area $flops $macro_area $core_area]

# Rounds up to a grid step: 0.432 um keeps x on both the site and the M5
# tracks, 2.16 um keeps y on both the rows and the M4 tracks
proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

# ---------------------------------------------------------------------------
# Level plan
# ---------------------------------------------------------------------------

# Sets the die, core and tracks, then places the macros and the pins
source flow/$level.floorplan.tcl

# ---------------------------------------------------------------------------
# Layers and taps
# ---------------------------------------------------------------------------

set_routing_layers -signal $settings(signal_layers)

# Taps every 25 um keep every cell within the kit's 30 um of one
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $settings(macro_halo) \
    -halo_width_y $settings(macro_halo)

# Rows and taps left under a keep-out would hold no cell
proc inside {inner outer} {
    expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
          [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        if {[inside [$row getBBox] $box]} {
            odb::dbRow_destroy $row
        }
    }
    foreach inst [$block getInsts] {
        if {[string match TAPCELL* [[$inst getMaster] getName]] && [inside [$inst getBBox] $box]} {
            odb::dbInst_destroy $inst
        }
    }
}

write_db $build/1_floorplan.odb
