# ---------------------------------------------------------------------------
# scan_replace.tcl    Swap flops for their scan twins
# ---------------------------------------------------------------------------

source flow/setup.tcl
load_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# The swap keeps the instance name, so the registers still pair with the
# RTL's. Destroying a flop also takes it out of its region's group, so the
# scan flop is added to that group again. The scan input stays open until
# the chains are stitched by location after global placement. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay
# out of the chains.
set swapped 0
set grouped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
        incr grouped
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_replace: $swapped flops swapped, $grouped of them kept in their region"

# Synthesis ties the test enable of the clock gates that it infers low. In
# shift mode those gates must pass the clock, so their SE pin moves to
# scan_en.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL"} continue
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        $enable disconnect
        $enable connect $scan_enable
        incr opened
    }
}
puts "scan_replace: $opened clock gates take their test enable from scan_en"

write_db $build/2_scan.odb
