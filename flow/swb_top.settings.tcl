# ---------------------------------------------------------------------------
# swb_top.settings.tcl    Layout settings of the top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Machine
# ---------------------------------------------------------------------------

# SWB_THREADS pins a run to fewer threads without touching the stamps
set settings(threads)  [expr {[info exists ::env(SWB_THREADS)] ? $::env(SWB_THREADS) : 8}]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set settings(flavors)  {RVT LVT SLVT}
set settings(blocks)   {swb_slice}
set settings(dont_use) {DFFHQx4_* SDF* DFFL* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set settings(utilization)   0.64

# The top's own cells grew by 42% from synthesis to the routed T53. At
# that growth the core for 64% would be 137,700 um2 and the die about
# 139,600 um2, over its goal of 137,000 um2, so the core is sized with the
# largest growth in whole percent that keeps the die within the goal.
set settings(growth)        0.28
set settings(core_margin)   1.08
set settings(macro_halo)    1.08
set settings(slice_channel) 10.0
set settings(port_strip)    3.24
set settings(spine_columns) 8

# The middle column: queue SRAM slots, room beside each descriptor SRAM's
# pins, the units held in the column and their density there
set settings(queue_pitch)     25.92
set settings(descriptor_room) 8.64
set settings(column_units)    {}
set settings(column_density)  0.62

set settings(signal_layers) M1-M7

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set settings(pin_layers)   {}
set settings(m5_pitch)     2.16
set settings(m6_pitch)     4.32
set settings(upper_straps) {M7 0.544 10.8 M8 2.0 6.4 M9 1.76 5.556}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set settings(chains)       {clk 32 64 hclk 2 96}
set settings(max_chain)    1200
set settings(pins_at_ends) 1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The top's own cells fill about a third of the rows above the slices.
# At a density of 0.70 they packed the middle of the die and left its
# east and west thirds empty, and a tenth of the die asked for more tracks
# than detailed routing can fill.
set settings(density)       0.50

# Routability-driven placement was tried against the short horizontal
# tracks under the SRAM row, and the boxes left it no room to spread into:
# overflow rose from 140,000 to 409,000 tracks (T37)
set settings(routability)   0

# Guide boxes hold their cells through global placement only
set settings(guide_regions) {middle_column queue_0 queue_1 queue_2 queue_3 x1_0 x1_1 x1_2 x1_3 gather_box descriptor_box}

# Element queue boxes, tried in a row (T35) and in pairs beside the SRAM
# row (T40), each met timing at placement and each routed globally with 20
# to 30 times the overflow of the layout without them (T39), because the
# lane bus then runs the length of the boxes. Boxes for the queues' output
# registers alone (T41, x1_density 0.5) tripled the overflow and left the
# 32:1 read as it was. The layout goes without either, and the queue
# settings stay for those runs.
set settings(queue_layout)  pairs
set settings(queue_share)   0.45

# Gather unit box at the west end, and the density of its cells there
set settings(gather_density) 0.6

# A box for the descriptor table's registers under the descriptor SRAMs
# (descriptor_density 0.5) was tried at the east end of the SRAM row (T43)
# and with the descriptor SRAMs moved to the west end (descriptor_side
# west, T44). Neither beat the free placement of T42 at global routing, so
# the table is left free and its SRAMs stay at the east end.

set settings(seed)          1
set settings(repair_timing) 1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set settings(cts_max_skew)  30

# The registers behind each enable are dealt out again among its gates by
# place, in groups of at most 20 um half perimeter, each gate moved to its
# group as an SLVT ICGx2 and copied where the enable needs more groups, as
# in the slice. Copies of a single gate per 20 um square (T42, T45) left
# the equivalence proof of the routed netlist without an answer, which
# this way gives (T47); why the one way proves and the other does not was
# not found.
set settings(gate_span)     20.0
set settings(gate_cell)     ICGx2_ASAP7_75t_SL
set settings(cts_max_slew)  85
set settings(sram_clock_buffer) BUFx12f_ASAP7_75t_R

# The top's tree must reach the slices' own 331 ps of insertion at SS, so
# it runs on LVT buffers, which cost no SLVT share, in clusters of 30
# registers within 60 um. The slew bound is at SS, where 85 ps gives about
# 55 ps at the typical corner that sign-off judges.
set settings(cts_buffers)  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                            BUFx24_ASAP7_75t_L}
set settings(cts_clusters) {30 60}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

set settings(scan_mode_ports)     {scan_en}
set settings(setup_margin)        0
set settings(hold_margin)         5
set settings(hold_buffer_percent) 30
set settings(hold_cells)          {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set settings(slew_margin)         25
set settings(cap_margin)          10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The router leaves M1 to the cells' pins: its patches on M1 pins broke the
# rule that a V0 cut matches the width of its M1 (V0.M1.AUX.3)
set settings(route_layers)     M2-M7
set settings(route_adjustment)   0.25

# The tree is built for M5's resistance. Routed on any layer from M2, its
# nets reached 212 ps of slew at the registers after global routing, and
# 108 ps on M4 to M7.
set settings(clock_route_layers) M4-M7

# Hold repair on the global routes put about twelve delay cells on each LLC
# data bit of one queue column, over 5,000 cells in 25 by 38 um, and the
# router could not close there (T19). Hold is repaired after the clock tree
# and again on the extracted wires.
set settings(route_hold_repair)  0
set settings(route_seed)         0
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

# Hold margin at the input ports for flat timing. Its port budgets count
# from the mean clock arrival of every register on the die, the slices'
# too, which lies before the top's own, and it reads hold at the inputs
# up to 16 ps worse than the top alone.
set settings(eco_port_hold_margin)     20
set settings(eco_port_hold_setup_room) 60

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

set settings(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
