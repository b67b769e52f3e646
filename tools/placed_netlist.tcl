# ---------------------------------------------------------------------------
# placed_netlist.tcl    Functional netlist of a placed database
# ---------------------------------------------------------------------------

read_db $::env(EQUIVALENCE_DB)
set block [ord::get_db_block]

# Scan outputs
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# Tap cells carry no logic and have no Liberty view
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}

write_verilog -remove_cells $physical $::env(EQUIVALENCE_NETLIST)
