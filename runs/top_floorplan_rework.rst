.. ---------------------------------------------------------------------------
.. top_floorplan_rework.rst    Middle column floorplan of the top, T26 to T30
.. ---------------------------------------------------------------------------

==============================
Top floorplan from the data flow
==============================

1. Arrangement
==============

In T20 the nine queue SRAMs and the LLC data pins were spread along the
whole north edge, so every column's read data ran to the address generator
in the middle and the lanes fanned back out, and the window west of the
queue SRAM of data column 2 held most of the router's markers. T26 to T30
follow the line instead: LLC pins, queue and descriptor SRAMs, address
generator and element queues stand in one column in the middle of the
strip above the slices, and only the transport registers over each slice,
the gather port (west edge) and the AHB port (east edge) leave it.

The SRAMs stand in one row flush with the north edge, centred on the die,
in slots of 25.92 um for the queue SRAMs and 27.65 um for the descriptor
SRAMs. Each SRAM stands at the east end of its slot, since its pins face
west, and its 64 LLC data pins lie over the west part of the same slot.
The positions in T30 are listed below (die 758.16 x 183.60 um).

=========================  ==================  ====================  ===========================
SRAM                       Macro               x, y of origin um     Pins on the north edge, x um
=========================  ==================  ====================  ===========================
descriptor, high half      fakeram7_128x64     244.080, 159.840      none
data column 0 to 7         fakeregfile_64x64   278.640 + 25.92 k,    ``llc_data`` 64 k to 64 k + 63,
                                               153.360               270.7 to 461.0 in 8 groups
address                    fakeregfile_64x64   486.000, 153.360      ``llc_addr``, ``llc_region``,
                                                                     481.2 to 485.6
descriptor, low half       fakeram7_128x64     505.008, 159.840      none
=========================  ==================  ====================  ===========================

``llc_valid`` and ``llc_ready`` enter at x = 389.8 um, ``rst_n`` at
378.9 um and ``clk`` at 357.5 um. The gather pins lie on the west edge
from y = 132.9 to 147.3 um.

The column's width is derived from the cells that it holds. These are the
registers of the LLC port, input queue, descriptor table, address
generator, element queues and gather unit, and their fan-in back to the
next register, port or macro, since synthesis keeps the names of
registers only. In T30 that is 85,146 cells of 14,829 um2 at scan area.
With the growth allowance of 15%, a density of 0.62 and the SRAM
keep-outs, the column runs from x = 163.3 to 594.0 um, from the top of the
transport bands (y = 110.2 um) to the core's north edge. The region holds
its cells through global placement only, and is released before repair
and legalization.

The transport bands over the slices now take the drivers of every lane,
gather and wake pin, the lane data and masks included (470 flops a slice),
with the inverters between each flop and its pin. The reset box over each
slice's ``rst_n`` pin takes the gate's whole fan-in back to its registers,
which brings in ``slice_hold_n``.

2. Runs at placement
====================

The transport stage X2 of the specification (section 3.1) is not in the
RTL yet. Without it the element queue's 32:1 read select (``bank_index``
into ``spine_lane``) must cross from the column to the bands in one cycle.
T26 was placed on T20's netlist as it stands. For T27 to T30 a stand-in
for the stage was appended to the working copy of the functional
constraints and never committed:

::

    set x2_ends [get_cells -quiet {u_xbar.queue?*?.u_queue.spine_*}]
    set x2_starts [get_cells -quiet {u_xbar.queue?*?.u_queue.*}]
    set_multicycle_path -setup 2 -from $x2_starts -to $x2_ends
    set_multicycle_path -hold 1 -from $x2_starts -to $x2_ends

Synthesis reads the same constraints, so T27 to T30 were synthesized
again with it, to 107,566 cells against 76,016, and the core came out
181.44 um tall against 177.12 um. The die area of 139,198 um2 is over the
goal of 137,000 um2. On T20's netlist the same script gives T20's outline
(135,923 um2).

Each run is compared below with T19 and T20, whose placement is the same.

=====  ===============================================  ========  =============  =======  ========  =====  =======
Run    Floorplan                                        WNS ps    TNS ps         Hold ps  Overflow  Util%  Cells
=====  ===============================================  ========  =============  =======  ========  =====  =======
T19    spread SRAM row                                  -99.9     -15,414.0      -8.5     n/a       63.79  107,832
T26    middle column, its registers alone in the        -1,505.9  -3,287,246.1   -10.3    0.077     68.18  169,806
       region, T20's netlist
T27    T26 with the stand-in                            -2,315.9  -12,092,454.3  -12.0    0.078     74.14  267,079
T28    the column's fan-in in the region, region        -334.4    -20,898.5      -11.4    0.084     66.51  174,325
       released before repair
T29    inverters into the bands, ``slice_hold_n`` in    -225.4    -4,914.3       -11.1    0.088     66.37  172,236
       the reset box
T30    the reset gate's whole fan-in in the reset box   -98.4     -2,643.3       -11.3    0.088     66.29  172,083
=====  ===============================================  ========  =============  =======  ========  =====  =======

In T26 and T27 only the named registers were in the region, and the
placer keeps other cells out of a region, so their logic stood in two
bands of 2,000 to 2,500 um2 per 40 um just west and east of the column,
and the repair's buffers with it (70,854 inserted in T27). Collecting the
fan-in cones brought the logic back into the column in T28. Releasing the
region before repair keeps a new buffer on the net that it serves.

In T28 a transport register of ``lane_data`` stood right over its pin
(x = 352.9 against 353.2 um) and still reached it over 17 buffers and
585 ps, because its inverter had been placed at the register's enable
logic. With the inverters in the bands, T29 lost those paths. The worst
reset paths of T29 (``slice_reset[2].u_sync.second_q`` to ``ch2_valid``,
-225.4 ps) ran through the NOR of the synchronizer and the release
register, which stood about 100 um away, and T30 took it into the box.

The worst paths of T30 are listed below.

=========================================================================  ========
Path                                                                       Slack ps
=========================================================================  ========
``u_gather_unit.grant_q`` to ``gather_gnt``                                -98.4
``u_xbar.queue[3].u_queue.lane_gather_addr`` to itself (gather join)       -93.3
``u_xbar.queue[1].u_queue.rotate_select`` to ``spine_lane`` (stand-in)     -71.0
``u_xbar.queue[2].u_queue.first_lane`` to ``bank_index``                   -59.1
=========================================================================  ========

The gather join paths end in the bands and pass the join logic that the
transport stage replaces with a plain register-to-register hop
(specification, section 5).

3. Clock tree, T30
==================

Before the tree, every ICGx1 gate whose registers spread over more than
one 20 um square is copied once for each further square, and the LLC port
gate once for each 60 um stretch of the SRAM row. Each copy takes the
same clock, enable and test enable and stands at the centre of its
registers. In T30 that made 454 copies of 401 gates. The tree builder
then hangs the port gate copies on the register tree like any other
sink.

The clock tree stage is compared below with T19.

=====  ========  ============  =======  ==========  =====  =======
Run    WNS ps    TNS ps        Hold ps  Clock      Util%  Cells
                                        slew ps
=====  ========  ============  =======  ==========  =====  =======
T19    -378.9    -213,766.9    0.8      88.0        66.27  140,283
T30    -218.6    -44,621.0     -12.1    87.6        67.58  191,522
=====  ========  ============  =======  ==========  =====  =======

The clock arrival at the 571 LLC port registers against all 27,497
registers, with placement parasitics, is listed below.

======  ====================  ============================  ===========
Corner  Mean of all, ps       Port registers, mean and      Difference
                              range, ps                     ps
======  ====================  ============================  ===========
SS      645.0                 647.2 (637.3 to 664.5)        +2.2
FF      401.3                 391.7 (384.9 to 419.6)        -9.6
======  ====================  ============================  ===========

The slowest clock edge at SS is 87.6 ps (``u_gather_unit.record_first``),
against 381 ps behind the single gate of ``x0_lanes`` in T20.

The llc_data bits still got 1,022 hold cells. The stage times SS and FF in
one session, and the constraints' mean arrival then names one reference
register for both corners: ``u_addr_gen.fifo[0][84]``, which is clocked at
548.5 ps at SS, 97 ps before the mean. Against it each port register looks
about 100 ps late at SS, and hold repair pads the bits there.

4. Global route, T30
====================

The global route of T30 was started on its clock tree database with four
threads. The first pass reported 1,607,826 tracks of overflow on 361,032
gcell edges, and after nine extra rounds 1,445,550 on 428,865 edges. It
had not ended when this record was written.

5. Grid
=======

The bump rows are now laid out for both rails together. Rows alternate
between VDD and VSS at half the 50 um pitch, as many as fit on the die
with whole 16 um pads, and the set is centred on the die. On a die of
179.28 um that gives VDD rows at y = 14.64, 64.64, 114.64 and 164.64 um
and VSS rows at 39.64, 89.64 and 139.64 um, against VDD rows at 39.64 to
139.64 um and VSS feed points up to 120.6 um in T20.
``flow/bump_sources.py`` and the project's IR check place them alike.

The straps themselves were not changed. In T30's grid the M9 straps of
VDD run from y = 19.03 to 170.63 um, between the outermost VDD straps on
M8, so a feed point of a bump near either edge can fall off its strap and
is then dropped.

6. Not done
===========

The following were not done or not checked:

* No run used the RTL with the transport stage. All figures from T27 on
  rest on the stand-in constraint, which is not committed, and on a
  netlist synthesized with it.
* T30's global route had not finished, so there is no figure of
  congestion, setup or hold after routing.
* The reference register of the flow's two-corner session is still taken
  once for both corners, so the LLC port bits keep their hold cells in the
  flow.
* The equivalence proof was not run on a database with the clock gate
  copies. Copies of root gates ended without an answer in T16.
* Neither ``make ir`` nor ``make bump-sources`` was run, since no run
  reached the finish. The grid's straps were not changed.
* The clock slew was measured at SS with placement parasitics, not at TT
  on routed wires, and port register skew not against sign-off's limit.
* The new slice outline (about 160 x 100 um) has not landed. The outline
  follows the slice's LEF by query, as before.
