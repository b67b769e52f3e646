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
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

# Clock slew and timing of this corner alone, without the driving cell
stage_reports views_$corner
