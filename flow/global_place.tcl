# ---------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement
# ---------------------------------------------------------------------------

source flow/setup.tcl
load_stage 3_pdn

set_thread_count $settings(threads)

# Where a level asks for it, the placer also spreads cells out of the
# windows that its own routing estimate finds congested
set routability {}
if {[info exists settings(routability)] && $settings(routability)} {
    set routability -routability_driven
}
global_placement -timing_driven {*}$routability \
    -density $settings(density) \
    -random_seed $settings(seed) \
    -pad_left 1 -pad_right 1

write_db $build/4_global_place.odb
