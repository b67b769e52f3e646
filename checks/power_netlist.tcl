# ---------------------------------------------------------------------------
# power_netlist.tcl    Netlist of a level for its power simulation
# ---------------------------------------------------------------------------

source checks/design.tcl

# Taps, fillers and decaps have no function and no model
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
