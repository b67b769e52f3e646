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

write_db $build/3_pdn.odb
