# ---------------------------------------------------------------------------
# finish.tcl    Fill, final checks and hand-off files
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 9_eco
set_thread_count $settings(threads)
file mkdir $build/reports

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

# Filler cells alone: decap cells laid after routing can break spacing to
# the wires
filler_placement $settings(fill_cells)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------------------
# Final checks
# ---------------------------------------------------------------------------

check_placement -verbose -report_file_name $build/reports/finish_placement.rpt

# Wiring checks of the router's own, where the make include names them
set wiring_faults {}
if {[info exists ::env(SWB_FINISH_CHECKS)]} {
    source $::env(SWB_FINISH_CHECKS)
}

drt::check_drc -output_file $build/reports/finish_drc.rpt
set channel [open $build/reports/finish_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $channel]]
close $channel

# The top has no supply pins of its own, since its bumps feed the M9 straps
set grid_open 0
foreach net {VDD VSS} {
    set terminals [llength [[[ord::get_db_block] findNet $net] getBTerms]]
    set options [expr {$terminals > 0 ? {} : {-dont_require_terminals}}]
    if {[catch {check_power_grid -net $net {*}$options}]} {
        incr grid_open
    }
}

set antennas [check_antennas -report_file $build/reports/finish_antenna.rpt]

# ---------------------------------------------------------------------------
# Hand-off files
# ---------------------------------------------------------------------------

# A net named like a port bit but behind the port's buffer would be written
# under another name in the netlist and under its own in the SPEF, so it is
# renamed first
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name  [$net getName]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        $net rename "[string map {[ _ ] {}} $name]_internal"
    }
}

# Written before extraction, which drops the router's patches
write_db      $build/final.odb
write_def     $build/final.def
# The netlist leaves out the cells without logic, which have no simulation
# or timing model
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set master
}]]
write_verilog -remove_cells $physical $build/final.v

# The kit has one set of extraction rules, so one SPEF serves every
# corner. The router's own extraction, where the make include names it,
# decides what to do with a layout that still has markers.
if {[info exists ::env(SWB_EXTRACT)]} {
    source $::env(SWB_EXTRACT)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $build/final.spef
read_spef $build/final.spef

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set extra [list drc_count $drc_count antenna_nets $antennas grid_open_nets $grid_open]
if {$wiring_faults ne ""} {
    lappend extra wiring_faults $wiring_faults
}
stage_reports finish $extra
