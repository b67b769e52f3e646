# ---------------------------------------------------------------------------
# pdn.tcl    Power grid
# ---------------------------------------------------------------------------

source flow/setup.tcl
load_stage 2_scan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $settings(pin_layers)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $settings(m5_pitch) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $settings(m6_pitch) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The rows beside an SRAM end at its keep-out, up to a strap pitch from the
# last M5 strap, and the SRAM clock buffers and big tree buffers there saw
# the level's worst drop. Where settings(channel_straps) is set, each row
# end beside an SRAM gets an M5 pair of its own that many um from the end,
# unless a core pair already stands that close.
if {[info exists settings(channel_straps)]} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set core_x [expr {double([$core xMin]) / $dbu}]
    set core_e [expr {double([$core xMax]) / $dbu}]
    set pitch  $settings(m5_pitch)
    set gap    $settings(channel_straps)
    set added  0

    # The offset places the VSS strap's centre, and its pair spans 0.06 um
    # west and 0.252 um east of it
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] in $settings(blocks)} continue
        set row_end   [expr {double([[$inst getBBox] xMin]) / $dbu - $settings(macro_halo)}]
        set row_start [expr {double([[$inst getBBox] xMax]) / $dbu + $settings(macro_halo)}]
        set centres [list [expr {$row_end - $gap - 0.252}]]
        if {$row_start < $core_e - 1.0} {
            lappend centres [expr {$row_start + $gap + 0.06}]
        }
        foreach centre $centres {
            set phase [expr {fmod($centre - $core_x - 0.3, $pitch)}]
            if {$phase < 0} {
                set phase [expr {$phase + $pitch}]
            }
            if {$phase < 0.384 || $phase > $pitch - 0.384} continue
            add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
                -offset [expr {$centre - $core_x}] -number_of_straps 1
            incr added
        }
    }
    puts "pdn: $added M5 pairs at the row ends beside the SRAMs"
}

# Upper straps of the top, VSS and VDD alternating at half a pitch. The
# cut pitches keep the via arrays within the deck's spacing between M6 and
# M7 and between M8 and M9.
if {[llength $settings(upper_straps)]} {
    foreach {layer width pitch} $settings(upper_straps) {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
            -pitch $pitch -offset [expr {$pitch / 4}]
    }
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# SRAMs have their supply rails on M4. Each draws 2.5 mW from 8.4 um of
# width, where the core's thin M5 straps and their vias to M4 dropped 0.6%
# of the supply against the slice's 0.4%, so the SRAMs get M5 straps of
# their own at twice the core's density and width.
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.27
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# At the top the SRAM row draws about 13 mA a macro in sign-off's terms,
# and the core's M7 straps at 10.8 um cross each SRAM once at most, so the
# top's M6 straps fed it sideways and the SRAMs dropped 0.8% of the supply
# below M7. M7 straps over each SRAM at 2.16 um join its M6 straps to M8.
if {[llength $settings(upper_straps)]} {
    add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.54
    add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid srams -layers {M7 M8}
}

# Hardened slices have their supply pins on M6, reached from the top's M7
if {[llength $settings(blocks)]} {
    define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $settings(blocks)
    add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# ---------------------------------------------------------------------------
# Pads of the SRAM vias
# ---------------------------------------------------------------------------

# pdngen gives each M4 to M5 via on an SRAM rail an M4 pad as high as the
# rail, 0.096 um, which M4.W.3 forbids (an even multiple of the least M4
# width). The rail covers the pad inside the level, but a level above sees
# the SRAM of this layout without its pins, so the pads must be legal on
# their own. Where settings(macro_via_pad) is set, these vias get one cut
# row in a pad of that height, inside the rail.
if {[info exists settings(macro_via_pad)]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pad   [expr {round($settings(macro_via_pad) * $dbu)}]
    set least [[[ord::get_db_tech] findLayer M4] getWidth]
    set replaced 0
    foreach via [$block getVias] {
        if {![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ne "M4" || [[$params getTopLayer] getName] ne "M5"} continue
        set rows   [$params getNumCutRows]
        set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
        if {$height % (2 * $least) != 0} continue

        set enclosure [expr {($pad - [$params getYCutSize]) / 2}]
        $params setNumCutRows 1
        $params setYBottomEnclosure $enclosure
        $params setYTopEnclosure $enclosure
        set legal [odb::dbVia_create $block [format "via4_5_%d_%d_1_%d" [$params getXCutSize] $pad [$params getNumCutCols]]]
        $legal setViaGenerateRule [$via getViaGenerateRule]
        $legal setViaParams $params

        foreach net {VDD VSS} {
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] || [$box getBlockVia] ne $via} continue
                    lassign [$box getViaXY] x y
                    odb::dbSBox_create $swire $legal $x $y [$box getWireShapeType]
                    odb::dbSBox_destroy $box
                    incr replaced
                }
            }
        }
    }
    puts "pdn: $replaced SRAM vias with [format %.3f $settings(macro_via_pad)] um pads"
}

write_db $build/3_pdn.odb
