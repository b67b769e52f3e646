# ---------------------------------------------------------------------------
# swb_slice.settings.tcl    Layout settings of the slice
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Machine
# ---------------------------------------------------------------------------

set settings(threads)  8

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

# Clock tree and repair cells as a share of the synthesized cell area at
# scan flop size. S19 added 10.6%, and the 15% planned before it left the
# routed slice at 58.98%.
set settings(growth)       0.11
set settings(core_margin)  1.08
set settings(macro_halo)   1.08
set settings(drain_band)   10.8
set settings(sram_channel) 10.8
set settings(signal_layers) M1-M6

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set settings(pin_layers)   M6
set settings(m5_pitch)     1.08
set settings(m6_pitch)     4.32
set settings(upper_straps) {}
set settings(macro_via_pad) 0.072
set settings(channel_straps) 0.15

# Supply pins in the abstract in pieces of the top's M7 pitch of one
# rail, each reaching past its neighbour's end by more than half an M7
# strap (0.544 um)
set settings(supply_pin_piece)   10.8
set settings(supply_pin_overlap) 0.6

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

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set settings(cts_max_skew)  30
set settings(cts_max_slew)  60
set settings(sram_clock_buffer) BUFx12f_ASAP7_75t_R

# SLVT buffers and no root buffer on the clock port bring the insertion
# delay at SS from 331 to under 250 ps. Each enable keeps one clock gate
# (gate_merge), an ICGx2, with the tree built behind it, so that the root
# tree drives about 110 gates in place of about 1,770.
set settings(cts_buffers)     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
                               BUFx24_ASAP7_75t_SL}
set settings(cts_root_buffer) {}
set settings(cts_clusters)    {}
set settings(gate_merge)      1
set settings(gate_cell)       ICGx2_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

set settings(scan_mode_ports)     {scan_en}
set settings(setup_margin)        0
set settings(hold_margin)         5
set settings(hold_buffer_percent) 10
set settings(hold_cells)          {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Detours in detailed routing took two SRAM inputs 23% over the slew limit
# that the global routes had met
set settings(slew_margin)         25
set settings(cap_margin)          10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The router leaves M1 to the cells' pins: its patches on M1 pins broke the
# rule that a V0 cut matches the width of its M1 (V0.M1.AUX.3)
set settings(route_layers)     M2-M6
set settings(route_adjustment) 0.25
set settings(route_seed)       0
set settings(routed_hold_margin) 2

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# A hold miss seen only on the extracted wires gets a delay cell at its
# endpoint, and up to 200 misses of a round get up to four each. A port
# register whose clock lies more than the target from the
# mean gets a buffer or a stronger driver. The limit is 5% of the period
# (37.0 ps), and the target leaves room for sign-off's own extraction,
# which read T47's worst port register 1.2 ps further off than the flow.
set settings(eco_hold_cell)       HB1xp67_ASAP7_75t_R
set settings(eco_hold_setup_room) 100
set settings(eco_hold_cells)      4
set settings(eco_hold_endpoints)  200
set settings(eco_skew_cell)       BUFx2_ASAP7_75t_R
set settings(port_skew_target)    30
set settings(test_mode_ports)     {test_mode}

# Useful skew on the worst paths: a clock gate may move up to two levels of
# the tree, while its registers' inputs and its enable keep 50 ps
set settings(eco_launch_paths)    20
set settings(eco_launch_levels)   2
set settings(eco_launch_room)     50

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

set settings(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
