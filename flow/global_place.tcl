# ---------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement
# ---------------------------------------------------------------------------

source flow/setup.tcl
load_stage 3_pdn

set_thread_count $settings(threads)
global_placement -timing_driven \
    -density $settings(density) \
    -random_seed $settings(seed) \
    -pad_left 1 -pad_right 1

write_db $build/4_global_place.odb
