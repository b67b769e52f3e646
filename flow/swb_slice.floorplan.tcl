# ---------------------------------------------------------------------------
# swb_slice.floorplan.tcl    Slice outline, column SRAMs and pins
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lmap pair [lsort -dictionary -index 0 $srams] {lindex $pair 1}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Each SRAM has its own channel on its pin side, which sets the least width
set least_width [expr {[llength $srams] * ($sram_width + $settings(sram_channel))}]
set core_width  [snap [expr {max(sqrt($core_area * $settings(aspect)), $least_width)}] 0.432]
set least_height [expr {$settings(drain_band) + $sram_height + 20.0}]
set core_height [snap [expr {max($core_area / $core_width, $least_height)}] 2.16]
set margin      $settings(core_margin)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Column SRAMs
# ---------------------------------------------------------------------------

# One row above the drain's output registers, pins facing west. The last
# one is flush with the east edge of the core, so that no short row is left
# beside it.
set pitch [expr {$core_width / [llength $srams]}]
set sram_y [snap [expr {$margin + $settings(drain_band)}] 2.16]
set column 0
set column_span {}
foreach inst $srams {
    set x [expr {$margin + ($column + 1) * $pitch - $sram_width}]
    set x [expr {floor($x / 0.432) * 0.432}]
    if {$column == [llength $srams] - 1} {
        set x [expr {$margin + $core_width - $sram_width}]
    }
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($sram_y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend column_span [list [expr {$x - ($pitch - $sram_width)}] [expr {$x + $sram_width}]]

    # Keep-out around the macro
    set halo $settings(macro_halo)
    odb::dbBlockage_create $block \
        [expr {round(($x - $halo) * $dbu)}] [expr {round(($sram_y - $halo) * $dbu)}] \
        [expr {round(($x + $sram_width + $halo) * $dbu)}] [expr {round(($sram_y + $sram_height + $halo) * $dbu)}]
    incr column
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# The channel port lies on the south edge, each column's data and mask bytes
# right under its SRAM, and address and handshake under column 0.
set column 0
foreach span $column_span {
    lassign $span x0 x1
    set names {}
    for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
        lappend names "ch_data\[$bit\]"
    }
    for {set bit [expr {8 * $column}]} {$bit < 8 * ($column + 1)} {incr bit} {
        lappend names "ch_mask\[$bit\]"
    }
    if {$column == 0} {
        lappend names ch_valid ch_ready {*}[lmap port [get_ports ch_addr*] {get_name $port}]
    }
    set_io_pin_constraint -pin_names $names -region bottom:[format %.3f [expr {max($x0, 0.5)}]]-[format %.3f $x1]
    incr column
}

# Lanes, gathers, credits, clock, reset and scan face the spine on the north
set north {}
foreach port [get_ports *] {
    if {![string match ch_* [get_name $port]]} {
        lappend north [get_name $port]
    }
}
set_io_pin_constraint -pin_names $north -region top:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096
