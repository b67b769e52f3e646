# ---------------------------------------------------------------------------
# views.tcl    Abstract and timing view of one corner
# ---------------------------------------------------------------------------

# The timing views leave the driving cell out, because the model would
# count it into every arc.
set ::swb_no_driver 1
set ::clock_tree_built 1
source flow/setup.tcl
load_stage final
read_spef $build/final.spef

file mkdir $build/views
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib

# The level above feeds each supply pin from straps that cross it at
# intervals, while the pin takes its current from the level's own M5
# straps along its whole length. The pins are written in pieces of about
# that interval, so that a grid analysis of the level above, which draws a
# block's current at the middle of each pin shape, loads them along their
# length. Neighbouring pieces overlap by more than a strap is wide, so that
# every crossing lies wholly inside one piece and gets the via array that
# the whole pin got. The metal is the same, and the database is not saved.
if {$corner eq "SS" && [info exists settings(supply_pin_piece)]} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set piece [expr {round($settings(supply_pin_piece) * $units)}]
    set overlap [expr {round($settings(supply_pin_overlap) * $units)}]
    set pieces 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set boxes {}
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
            foreach shape $boxes {
                lassign $shape layer x0 y0 x1 y1
                set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
                set start [expr {$along_x ? $x0 : $y0}]
                set end   [expr {$along_x ? $x1 : $y1}]
                set count [expr {max(1, int(ceil(double($end - $start) / $piece)))}]
                for {set index 0} {$index < $count} {incr index} {
                    set from [expr {max($start, $start + ($end - $start) * $index / $count - $overlap)}]
                    set to   [expr {min($end, $start + ($end - $start) * ($index + 1) / $count + $overlap)}]
                    set pin [odb::dbBPin_create $bterm]
                    $pin setPlacementStatus FIRM
                    if {$along_x} {
                        odb::dbBox_create $pin $layer $from $y0 $to $y1
                    } else {
                        odb::dbBox_create $pin $layer $x0 $from $x1 $to
                    }
                    incr pieces
                }
            }
        }
    }
    puts "views: supply pins written as $pieces pieces of $settings(supply_pin_piece) um, overlapping by $settings(supply_pin_overlap) um"
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

# Clock slew and timing of this corner alone, without the driving cell
stage_reports views_$corner
