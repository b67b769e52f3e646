# ---------------------------------------------------------------------------
# swb_slice.settings.tcl    Layout settings of the slice
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set settings(flavors)  {RVT LVT SLVT}
set settings(blocks)   {}
set settings(dont_use) {DFFHQx4_* SDF* DFFL* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set settings(utilization)  0.62
set settings(aspect)       1.6
set settings(growth)       0.11
set settings(core_margin)  1.08
set settings(macro_halo)   1.08
set settings(drain_band)   10.8
set settings(signal_layers) M1-M6

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set settings(pin_layers)   M6
set settings(m5_pitch)     2.16
set settings(m6_pitch)     4.32
set settings(upper_straps) {}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set settings(chains)       {clk 16 0}
set settings(max_chain)    1200

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set settings(density)      0.70
set settings(seed)         1
set settings(repair_timing) 1
