# ---------------------------------------------------------------------------
# swb_top.floorplan.tcl    Top outline, slices, SRAMs and pins
# ---------------------------------------------------------------------------

proc microns {value} { expr {double($value) / $::dbu} }
proc dbu_of {value} { expr {round($value * $::dbu)} }
proc master_of {inst} { [$inst getMaster] getName }

# Each slice by the number that its slice_id pins are tied to
proc tied_value {inst prefix width} {
    set value 0
    for {set bit 0} {$bit < $width} {incr bit} {
        set net [[$inst findITerm "$prefix\[$bit\]"] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIEHI* [master_of [$iterm getInst]]]} {
                incr value [expr {1 << $bit}]
            }
        }
    }
    return $value
}

# The LLC data port bit behind an SRAM's first write data pin, traced back
# over at most four cells; -1 for the address SRAM
proc llc_bit {inst} {
    set nets [list [[$inst findITerm "wdata_in\[0\]"] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[regexp {^llc_data\[(\d+)\]$} [$bterm getName] -> bit]} {
                    return $bit
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return -1
}

set slices {}
set queue  {}
set descriptors {}
foreach inst [$block getInsts] {
    switch [master_of $inst] {
        swb_slice         { dict set slices [tied_value $inst slice_id 2] $inst }
        fakeregfile_64x64 { lappend queue [list [llc_bit $inst] $inst] }
        fakeram7_128x64   { lappend descriptors $inst }
    }
}
set queue [lsort -integer -index 0 $queue]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The slices stand in a row along the south edge, flush with the core's west
# and east edges, with equal channels between them. Under them runs a strip
# of rows for the channel ports' buffers and hold cells, so that a channel
# bit goes straight down from its slice pin to its die pin.
set slice_master [[dict get $slices 0] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set channel      $settings(slice_channel)
set core_width   [snap [expr {4 * $slice_width + 3 * $channel}] 0.432]
set core_height  [snap [expr {$core_area / $core_width}] 2.16]
set margin       $settings(core_margin)
set slice_y      [expr {$margin + $settings(port_strip)}]
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

proc place_fixed {inst x y} {
    $inst setOrient R0
    $inst setLocation [dbu_of $x] [dbu_of $y]
    $inst setPlacementStatus FIRM
}

proc keep_out {x0 y0 x1 y1} {
    odb::dbBlockage_create [ord::get_db_block] [dbu_of $x0] [dbu_of $y0] [dbu_of $x1] [dbu_of $y1]
}

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------

# A slice's pins lie on its own M5 tracks, so its origin must be a whole
# number of M5 pitches (0.048 um) from the die's, or the router finds no
# access to them. The core margin is not, so each slice moves inward by
# half a pitch.
set slice_pitch [expr {($core_width - $slice_width) / 3}]
set slice_span {}
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$margin + floor($index * $slice_pitch / 0.432) * 0.432}]
    set x [expr {ceil($x / 0.048 - 1e-9) * 0.048}]
    if {$index == 3} {
        set x [expr {$margin + $core_width - $slice_width}]
        set x [expr {floor($x / 0.048 + 1e-9) * 0.048}]
    }
    place_fixed [dict get $slices $index] $x $slice_y
    lappend slice_span [list $x [expr {$x + $slice_width}]]
}

# The channels between slices are narrower than a tapped row, so they carry
# wires only
foreach {left right} [lrange [concat {*}$slice_span] 1 end-1] {
    keep_out $left $slice_y $right [expr {$slice_y + $slice_height + $settings(macro_halo)}]
}

# Spine registers: the flops that drive a slice's north pins or take its
# responses are held in a band right above that slice, with the inverters
# between them and the pins. Left free, such an inverter went to the
# register's enable logic and doubled the wire to the pin.
proc flops_on {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [master_of $inst]
        if {$direction eq "driver" && ![$iterm isOutputSignal]} continue
        if {$direction eq "load" && [$iterm isOutputSignal]} continue
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set pin [expr {$direction eq "driver" ? "A" : "Y"}]
            set next [[$inst findITerm $pin] getNet]
            if {$next ne "NULL"} { lappend found $inst {*}[flops_on $next $direction] }
        }
    }
    return $found
}

# A region of its own for each set of cells, as boxes of x0 y0 x1 y1 in um
proc hold_in {name boxes insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu_of $x0] [dbu_of $y0] [dbu_of $x1] [dbu_of $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst [lsort -unique $insts] {
        $group addInst $inst
    }
    puts "floorplan: [llength [lsort -unique $insts]] cells in $name"
}

# The cell that drives a net, looked up behind buffers and inverters
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [master_of $inst]]} {
            return [driver_of [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    return {}
}

proc pin_x {slice name} {
    set box [[[$slice getMaster] findMTerm $name] getBBox]
    microns [expr {[lindex [$slice getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}]
}

# Each slice's reset synchronizer and the gate that drives its rst_n stand
# right above the slice's rst_n pin, because the slice's input budget on
# that pin leaves room for one short wire. The box is cut out of the bottom
# of the spine band.
set spine_height 16.2
set port_box     10.8
for {set index 0} {$index < 4} {incr index} {
    set slice [dict get $slices $index]
    lassign [lindex $slice_span $index] x0 x1
    set y0 [expr {$slice_y + $slice_height + $settings(macro_halo)}]
    set y1 [expr {$y0 + $spine_height}]

    set reset_x [pin_x $slice rst_n]
    set reset_box [list [expr {$reset_x - $port_box / 2}] $y0 [expr {$reset_x + $port_box / 2}] [expr {$y0 + 4.32}]]

    # The gate's fan-in back to its registers (the release stage) comes
    # along with it
    set reset_cells {}
    set pending [list [driver_of [[$slice findITerm rst_n] getNet]]]
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend reset_cells $inst
        if {[regexp {^(DFF|SDF)} [master_of $inst]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach source [[$iterm getNet] getITerms] {
                if {[$source isOutputSignal] && [$source getInst] ni $reset_cells} {
                    lappend pending [$source getInst]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp "^slice_reset\\\\?\\\[$index\\\\?\\\]\\.u_sync\\." [$inst getName]]} {
            lappend reset_cells $inst
        }
    }
    hold_in slice_reset_$index [list $reset_box] $reset_cells

    # Spine registers: the transport registers that drive the slice's lane,
    # gather and wake pins, and the flops that take its credit, responses
    # and channel writes. The gather unit's response registers also load
    # gather_resp but stay with the gather unit.
    set pin_of {}
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set name [[$iterm getMTerm] getName]
        if {[regexp {^(lane_|wake)} $name] && [$iterm isInputSignal]} {
            set found [flops_on $net driver]
        } elseif {[regexp {^(lane_credit|gather_resp|channel_write)} $name]} {
            set found [flops_on $net load]
        } else {
            continue
        }
        foreach inst $found {
            if {![string match u_gather_unit.* [$inst getName]] && ![dict exists $pin_of $inst]} {
                dict set pin_of $inst [pin_x $slice $name]
            }
        }
    }

    # The rest of the slice's transport stage (its slot list, the two
    # credit registers and the wake register) stays beside the slice's
    # credit pin, since the returned credit is sorted right at that pin
    set credit_x [pin_x $slice lane_credit]
    foreach inst [$block getInsts] {
        if {[regexp "^u_xbar\\.queue\\\\?\\\[$index\\\\?\\\]\\.u_transport\\." [$inst getName]] &&
            ![dict exists $pin_of $inst]} {
            dict set pin_of $inst $credit_x
        }
    }

    # Band around the reset box
    lassign $reset_box cut_left - cut_right -
    set boxes {}
    if {$cut_left > $x0} {
        lappend boxes [list $x0 $y0 $cut_left $y1]
    }
    lappend boxes [list $cut_left [expr {$y0 + 4.32}] $cut_right $y1]
    if {$cut_right < $x1} {
        lappend boxes [list $cut_right $y0 $x1 $y1]
    }

    # Each spine register is held in the column of the band over the slice
    # pin that it drives or takes, because the slice's lane budget leaves
    # room for clock-to-output and one buffer only.
    set columns $settings(spine_columns)
    set pitch [expr {($x1 - $x0) / $columns}]
    for {set column 0} {$column < $columns} {incr column} {
        set left  [expr {$x0 + $column * $pitch}]
        set right [expr {$left + $pitch}]
        set parts {}
        foreach box $boxes {
            lassign $box box_x0 box_y0 box_x1 box_y1
            set box_x0 [expr {max($box_x0, $left)}]
            set box_x1 [expr {min($box_x1, $right)}]
            if {$box_x1 > $box_x0} {
                lappend parts [list $box_x0 $box_y0 $box_x1 $box_y1]
            }
        }
        set cells {}
        dict for {inst x} $pin_of {
            if {min($columns - 1, int(($x - $x0) / $pitch)) == $column} {
                lappend cells $inst
            }
        }
        hold_in spine_${index}_$column $parts $cells
    }
}

# ---------------------------------------------------------------------------
# Middle column
# ---------------------------------------------------------------------------

# The line path runs down one column in the middle of the strip: LLC pins,
# queue and descriptor SRAMs, address generator, element queues. Only the
# transport registers in the bands, the gather port and the AHB port leave
# it. Its width comes from the area of the units held in it.
proc cell_area {inst} {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set grouped {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set grouped $inst 1
    }
}

# Synthesis keeps the names of registers only, so the column's logic is
# found as the fan-in of its registers, back to the next register, port or
# macro, with the clock gates that drive them. A cell left out would be
# kept outside the region.
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]}
}

proc unit_cells {patterns grouped} {
    set block [ord::get_db_block]
    set regs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $grouped $inst]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach unit $patterns {
            if {[string match "$unit*" $name]} {
                dict set regs $inst 1
                break
            }
        }
    }
    set found $regs
    set pending [dict keys $regs]
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                if {[dict exists $found $driver] || [dict exists $grouped $driver]} continue
                if {[sequential $driver] && ![string match ICG* [[$driver getMaster] getName]]} continue
                dict set found $driver 1
                if {![sequential $driver]} {
                    lappend pending $driver
                }
            }
        }
    }
    return [dict keys $found]
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [cell_area $inst]}]
    }
    return $area
}

set column_cells [unit_cells $settings(column_units) $grouped]
set column_area  [area_of $column_cells]

set halo        $settings(macro_halo)
set queue_pitch $settings(queue_pitch)
set sram_width  [microns [[[lindex $queue 0 1] getMaster] getWidth]]
set sram_height [microns [[[lindex $queue 0 1] getMaster] getHeight]]
set ram_width   [microns [[[lindex $descriptors 0] getMaster] getWidth]]
set ram_height  [microns [[[lindex $descriptors 0] getMaster] getHeight]]
set ram_pitch   [expr {ceil(($ram_width + 2 * $halo + $settings(descriptor_room)) / 0.432) * 0.432}]
set row_width   [expr {[llength $queue] * $queue_pitch + [llength $descriptors] * $ram_pitch}]

set band_top    [expr {$slice_y + $slice_height + $halo + $spine_height}]
set core_top    [expr {$margin + $core_height}]
set keep_area   [expr {[llength $queue] * ($sram_width + 2 * $halo) * ($sram_height + $halo) +
                       [llength $descriptors] * ($ram_width + 2 * $halo) * ($ram_height + 2 * $halo)}]
set needed      [expr {$column_area * (1.0 + $settings(growth)) / $settings(column_density) + $keep_area}]
set column_width [snap [expr {max($row_width, $needed / ($core_top - $band_top))}] 0.432]
set column_width [expr {min($column_width, $core_width)}]
set middle      [expr {$margin + $core_width / 2}]
set column_x0   [expr {floor(($middle - $column_width / 2) / 0.432) * 0.432}]
set column_x1   [expr {$column_x0 + $column_width}]
puts [format "floorplan: column %.3f to %.3f um, %.1f um2 of cells, row of SRAMs %.3f um" \
    $column_x0 $column_x1 $column_area $row_width]
if {[llength $column_cells]} {
    hold_in middle_column [list [list $column_x0 $band_top $column_x1 $core_top]] $column_cells
}

# ---------------------------------------------------------------------------
# Element queues
# ---------------------------------------------------------------------------

# Each queue's 32:1 group read runs from its 3,424 row flops into its
# output register in one cycle, so each queue is kept in a box of its own,
# the four side by side in slice order under the address generator, each
# box as tall as a share of the strip and as wide as its cells need. Like
# the column, the boxes guide global placement only.
if {[info exists settings(queue_density)]} {
    set queue_height [expr {($core_top - $band_top) * $settings(queue_share)}]
    set queue_sets {}
    set queue_widths {}
    for {set index 0} {$index < 4} {incr index} {
        set cells [unit_cells [list "u_xbar.queue\\\[$index\\\].u_queue."] $grouped]
        set area  [area_of $cells]
        lappend queue_sets $cells
        lappend queue_widths [expr {ceil($area * (1.0 + $settings(growth)) / $settings(queue_density) / $queue_height / 0.432) * 0.432}]
        foreach inst $cells {
            dict set grouped $inst 1
        }
    }
    # Centred on the die, but clear of the gather unit's box at the west end
    set x [expr {floor(($middle - [tcl::mathop::+ {*}$queue_widths] / 2) / 0.432) * 0.432}]
    if {[info exists settings(gather_density)]} {
        set gather_cells [unit_cells [list u_gather_unit.] $grouped]
        set gather_width [expr {ceil([area_of $gather_cells] * (1.0 + $settings(growth)) / $settings(gather_density) / ($core_top - $band_top) / 0.432) * 0.432}]
        set x [expr {max($x, ceil(($margin + $gather_width + $halo) / 0.432) * 0.432)}]
    }
    if {$settings(queue_layout) eq "row"} {
        for {set index 0} {$index < 4} {incr index} {
            set width [lindex $queue_widths $index]
            puts [format "floorplan: element queue %d from x %.3f, %.3f x %.3f um" $index $x $width $queue_height]
            hold_in queue_$index [list [list $x $band_top [expr {$x + $width}] [expr {$band_top + $queue_height}]]] [lindex $queue_sets $index]
            set x [expr {$x + $width}]
        }
    } else {
        # In pairs beside the SRAM row, each pair stacked over the full
        # strip: queues 0 and 1 west of the row, 2 and 3 east of it, the
        # lower box of each pair nearer its own slice. The address
        # generator keeps the strip under the row, between the pairs, and
        # the lane bus runs half its length each way.
        set row_left  [expr {$middle - $row_width / 2 - $halo}]
        set row_right [expr {$middle + $row_width / 2 + $halo}]
        set half [expr {($core_top - $band_top) / 2}]
        foreach {index side level} {0 west 0 1 west 1 3 east 0 2 east 1} {
            set width [expr {[lindex $queue_widths $index] * $queue_height / $half}]
            set width [expr {ceil($width / 0.432) * 0.432}]
            if {$side eq "west"} {
                set x1 [expr {floor($row_left / 0.432) * 0.432}]
                set x0 [expr {$x1 - $width}]
            } else {
                set x0 [expr {ceil($row_right / 0.432) * 0.432}]
                set x1 [expr {$x0 + $width}]
            }
            set y0 [expr {$band_top + $level * $half}]
            puts [format "floorplan: element queue %d at x %.3f to %.3f, y %.3f to %.3f um" $index $x0 $x1 $y0 [expr {$y0 + $half}]]
            hold_in queue_$index [list [list $x0 $y0 $x1 [expr {$y0 + $half}]]] [lindex $queue_sets $index]
        }
    }
}

# Without boxes, a queue's row flops settle along the lane bus, spread
# over the middle of the strip, while its output register is drawn towards
# its slice's band, so the 32:1 read spans both. The output registers (X1)
# are therefore held in small boxes side by side in the middle, right above
# the bands, and the crossing to the band is left to X2.
if {[info exists settings(x1_density)]} {
    set x1_height 16.2
    set x1_sets {}
    set x1_widths {}
    for {set index 0} {$index < 4} {incr index} {
        set cells {}
        foreach inst [$block getInsts] {
            if {[dict exists $grouped $inst]} continue
            if {[regexp "^u_xbar\\.queue\\\\?\\\[$index\\\\?\\\]\\.u_queue\\.out_register" [$inst getName]]} {
                lappend cells $inst
            }
        }
        lappend x1_sets $cells
        lappend x1_widths [expr {ceil([area_of $cells] / $settings(x1_density) / $x1_height / 0.432) * 0.432}]
    }
    set x [expr {floor(($middle - [tcl::mathop::+ {*}$x1_widths] / 2) / 0.432) * 0.432}]
    for {set index 0} {$index < 4} {incr index} {
        set width [lindex $x1_widths $index]
        puts [format "floorplan: output register of queue %d at x %.3f, %.3f x %.3f um, %d flops" $index $x $width $x1_height [llength [lindex $x1_sets $index]]]
        hold_in x1_$index [list [list $x $band_top [expr {$x + $width}] [expr {$band_top + $x1_height}]]] [lindex $x1_sets $index]
        foreach inst [lindex $x1_sets $index] {
            dict set grouped $inst 1
        }
        set x [expr {$x + $width}]
    }
}

# The gather unit answers its port on the west edge, and its search bus
# reaches every slice from there in one hop, so its cells are kept in a
# box at the west end of the strip, as wide as they need.
if {[info exists settings(gather_density)]} {
    set cells [unit_cells [list u_gather_unit.] $grouped]
    set width [expr {ceil([area_of $cells] * (1.0 + $settings(growth)) / $settings(gather_density) / ($core_top - $band_top) / 0.432) * 0.432}]
    puts [format "floorplan: gather unit %.3f x %.3f um at the west edge" $width [expr {$core_top - $band_top}]]
    hold_in gather_box [list [list $margin $band_top [expr {$margin + $width}] $core_top]] $cells
    foreach inst $cells {
        dict set grouped $inst 1
    }
}

# ---------------------------------------------------------------------------
# Queue and descriptor SRAMs
# ---------------------------------------------------------------------------

# One row flush with the north edge, centred on the column: the data SRAMs
# in bit order from west to east, the address SRAM after the last data
# column, and the two descriptor SRAMs side by side at the east end, next
# to the address SRAM that names the region and towards the AHB port whose
# commands write them. A descriptor's two halves meet in one register. Each SRAM stands at
# the east end of its slot, so that the rows west of its pins take its
# port and landing registers.
set sram_y [expr {floor(($core_top - $sram_height) / 2.16) * 2.16}]
set ram_y  [expr {floor(($core_top - $ram_height) / 2.16) * 2.16}]
set row_x0 [expr {floor(($middle - $row_width / 2) / 0.432) * 0.432}]
set ordered [concat [lsearch -all -inline -not -index 0 $queue -1] [lsearch -all -inline -index 0 $queue -1]]
set descriptors [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $descriptors]

set slots {}
foreach pair $ordered {
    lappend slots [list [lindex $pair 1] $queue_pitch [lindex $pair 0]]
}
set descriptor_slots [lmap inst $descriptors {list $inst $ram_pitch {}}]
if {[info exists settings(descriptor_side)] && $settings(descriptor_side) eq "west"} {
    set slots [concat $descriptor_slots $slots]
} else {
    set slots [concat $slots $descriptor_slots]
}

set queue_span {}
set descriptor_span {}
set x $row_x0
foreach slot $slots {
    lassign $slot inst pitch bit
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set y [expr {$bit eq {} ? $ram_y : $sram_y}]
    set sram_x [expr {floor(($x + $pitch - $halo - $width) / 0.432) * 0.432}]
    place_fixed $inst $sram_x $y
    keep_out [expr {$sram_x - $halo}] [expr {$y - $halo}] [expr {$sram_x + $width + $halo}] $core_top
    if {$bit ne {}} {
        lappend queue_span [list $x [expr {$x + $pitch}] $bit]
    } else {
        lappend descriptor_span $x [expr {$x + $pitch}]
    }
    set x [expr {$x + $pitch}]
}

# The descriptor table's registers feed the address generator and, a
# cycle later, the gather unit's check at the west edge. Left free they
# settle between the two, and the path into the address generator crossed
# 300 um (T42). They are held under the descriptor SRAMs instead, and the
# crossing to the west edge is left to its own register stage.
if {[info exists settings(descriptor_density)]} {
    set cells [unit_cells [list u_desc_table.] $grouped]
    set box_x0 [tcl::mathfunc::min {*}$descriptor_span]
    set box_x1 [tcl::mathfunc::max {*}$descriptor_span]
    set box_y1 [expr {$ram_y - $halo}]
    set box_height [expr {[area_of $cells] * (1.0 + $settings(growth)) / $settings(descriptor_density) / ($box_x1 - $box_x0)}]
    set box_y0 [expr {max($band_top, $box_y1 - ceil($box_height / 2.16) * 2.16)}]
    puts [format "floorplan: descriptor table at x %.3f to %.3f, y %.3f to %.3f um" $box_x0 $box_x1 $box_y0 $box_y1]
    hold_in descriptor_box [list [list $box_x0 $box_y0 $box_x1 $box_y1]] $cells
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc bus_bits {pattern} {
    lmap port [get_ports $pattern] {get_name $port}
}

# LLC data over its SRAMs, address and region over the address SRAM
foreach span $queue_span {
    lassign $span x0 x1 bit
    if {$bit < 0} {
        set names [concat [bus_bits llc_addr*] [bus_bits llc_region*]]
    } else {
        set first [expr {$bit / 64 * 64}]
        set names {}
        for {set index $first} {$index < $first + 64} {incr index} {
            lappend names "llc_data\[$index\]"
        }
    }
    set_io_pin_constraint -pin_names $names -region top:[format %.3f $x0]-[format %.3f $x1]
}

# The valid enables the port gates of the column, and the ready comes from
# the same credit logic, so both enter in the middle of the edge.
set_io_pin_constraint -pin_names {llc_valid llc_ready} \
    -region top:[format %.3f [expr {$middle - 10.8}]]-[format %.3f [expr {$middle + 10.8}]]

# Each channel pin right under the slice's own pin, so that the port's
# budget is spent in the slice and not on wire. The two address bits that
# carry the slice number are tied and go anywhere under the slice.
proc top_port {index name} {
    if {[regexp {^ch_addr\[(\d+)\]$} $name -> bit]} {
        return "ch${index}_addr\[[expr {$bit + 2}]\]"
    }
    return "ch${index}_[string range $name 3 end]"
}
for {set index 0} {$index < 4} {incr index} {
    set slice [dict get $slices $index]
    set origin [lindex [$slice getLocation] 0]
    foreach mterm [[$slice getMaster] getMTerms] {
        if {![string match ch_* [$mterm getName]]} continue
        set box [$mterm getBBox]
        set x [microns [expr {$origin + ([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name [top_port $index [$mterm getName]] -layer M5 \
            -location [list $x 0.042] -pin_size {0.024 0.084} -force_to_die_boundary
    }
    lassign [lindex $slice_span $index] x0 x1
    set_io_pin_constraint -pin_names [list ch${index}_addr\[0\] ch${index}_addr\[1\]] \
        -region bottom:[format %.3f $x0]-[format %.3f $x1]
}

# Gather port on the west edge above the spine band. AHB port and its
# clock and reset on the east edge.
set_io_pin_constraint -pin_names [bus_bits gather_*] -region left:[format %.3f $band_top]-[format %.3f $core_top]
set_io_pin_constraint -pin_names [concat hclk hresetn [bus_bits ahb_*]] -region right:*

# The raw reset enters in the middle of the north edge, over the channel
# between slices 1 and 2, halfway between the outer slices' rst_n pins and
# nearer the gather and LLC handshake pins than the south edge would be.
lassign [lindex $slice_span 1] - channel_left
lassign [lindex $slice_span 2] channel_right -
place_pin -pin_name rst_n -layer M5 \
    -location [list [expr {($channel_left + $channel_right) / 2}] [expr {$die_height - 0.042}]] \
    -pin_size {0.024 0.084} -force_to_die_boundary

# Core clock in the middle of the north edge, so that no branch of the
# tree crosses more than half the die
place_pin -pin_name clk -layer M5 \
    -location [list [expr {$middle - 21.6}] [expr {$die_height - 0.042}]] \
    -pin_size {0.024 0.084} -force_to_die_boundary

# Scan on the north edge, the scan pins moved over their chains once the
# chains are stitched
set_io_pin_constraint -pin_names [concat scan_en test_mode [bus_bits scan_in*] [bus_bits scan_out*]] -region top:*

place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096
