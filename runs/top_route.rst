.. ---------------------------------------------------------------------------
.. top_route.rst    Detailed routes of the top, T18 to T25
.. ---------------------------------------------------------------------------

=========================
Top detailed routing
=========================

1. Pin access
=============

The global routes of T17 were taken into the detailed router as they
stood. It stopped before its first pass, with no access point on 4,492
pins of the slices, which it found on no track of their layer (the log
lines are kept in ``tools/README.rst``, section 9).

Every pin of all four slices was off track. A slice's pins stand on its
own M5 tracks, 0.012 um plus a whole number of 0.048 um pitches from its
origin, and the top's M5 tracks count from the die's origin. The slices
stood at the core margin of 1.08 um plus multiples of 0.432 um, which is
22.5 pitches, so each pin lay half a pitch off. The floorplan now moves
each slice inward to the next whole pitch (0.024 um), and every pin has
access.

2. T18: port strip, density and reset bound
===========================================

T18 made four changes to T17, all in the floorplan, the placement
settings and the constraints:

* The slices stand 3.24 um above the core's south edge. The strip of rows
  under them (eight usable rows under the 1.08 um keep-out) holds the
  channel ports' buffers and hold cells, so that each channel bit runs
  straight down from its slice pin to its die pin. In T17 those buffers
  stood above the slices, 180 um from both pins.
* Global placement runs at a density of 0.50 instead of 0.70. The top's
  own cells fill about a third of the rows above the slices, and at 0.70
  they packed the middle of the die and left its east and west thirds
  empty.
* ``llc_valid`` and ``llc_ready`` enter in the middle of the north edge
  instead of over the address SRAM at the east end, since the valid
  enables the port gate of registers along the whole edge.
* The two-cycle bound from ``rst_n`` to the handshake outputs adds the
  mean clock arrival. The input delay of ``rst_n`` counts from that
  arrival, and ``-ignore_clock_latency`` keeps it at the start of the path
  but not at its end, where the output delays count from the ideal edge,
  so every such path lost the whole tree latency (-672 ps in T17). The
  number is taken when the constraints are read, which in the flow is
  before the wires are estimated (about 400 ps against about 890 ps after
  global routing), so the flow still sees these paths as tighter than
  sign-off does.

The figures of its stages are listed below.

============================  ========  ============  =======  ==========  =========  =====  =======
Stage                         WNS ps    TNS ps        Hold ps  Clock      Congested  Util%  Cells
                                                               slew ps    gcells
============================  ========  ============  =======  ==========  =========  =====  =======
placement                     -191.0    -47,880.1     -9.5     n/a         n/a        64.02  109,821
clock tree                    -363.3    -248,830.1    0.8      99.0        n/a        66.22  139,106
global route, before repair   -699.7    -1,420,192.3  -151.5   211.8       n/a        66.22  139,106
global route                  -1,484.3  -4,249,721.5  -55.0    209.5       13,200     70.44  191,764
============================  ========  ============  =======  ==========  =========  =====  =======

The tightest gcell fell from 331% to 143% of what detailed routing can
fill, and the share of the die above 100% from 9.8% to 2.8%. The detailed
router ran eight rounds in 21.5 minutes on eight threads and stopped with
2,958 violations, since the count fell too slowly. Of the 2,848 markers in
its report, 2,544 lay in the column of the die between x = 350 and 400 um,
most around the two descriptor SRAMs. These stood side by side in the
middle of the die (x = 354 and 387 um), where every lane bus crosses to the
far slices, and the second SRAM's pins faced the first across a 16 um gap:
more than 450 markers lay at that SRAM's pin corner alone.

Repair on the global routes made setup worse in every trial. Two trials
on T18's clock tree with the clock nets on M4 to M7 (section 3) ended at
-1,317.7 ps with the stage's setup repair and at -1,811.3 ps without it,
from -633.0 ps before repair in both. The loss therefore comes from the
buffers that slew repair adds (28,492 in the first, many of them on nets
into or over the slices), from hold repair and from the detours of the
incremental route around them, not from setup repair itself.

3. T19: descriptor SRAMs, clock pin and clock layers
====================================================

T19 made three changes to T18:

* The descriptor SRAMs stand one above the other against the north edge,
  between the queue SRAMs of data columns 6 and 7, east of the middle,
  where the address generator and the table's write logic lie, with
  their pins facing west into open rows.
* The core clock enters in the middle of the north edge, so that no branch
  of the tree crosses more than half the die. The pin placer had put it at
  x = 237 um.
* Clock nets route on M4 to M7, the layers whose resistance the tree was
  built for. On the clock tree of T18, this alone took the clock slew at
  the registers after global routing from 211.8 to 108.0 ps and hold from
  -151.5 to -67.9 ps before repair.

============================  ========  ============  =======  ==========  =========  =====  =======
Stage                         WNS ps    TNS ps        Hold ps  Clock      Congested  Util%  Cells
                                                               slew ps    gcells
============================  ========  ============  =======  ==========  =========  =====  =======
placement                     -99.9     -15,414.0     -8.5     n/a         n/a        63.79  107,832
clock tree                    -378.9    -213,766.9    0.8      88.0        n/a        66.27  140,283
global route, before repair   -545.5    -959,144.2    -86.8    97.3        n/a        66.27  140,283
global route                  -1,294.5  -3,807,089.0  -34.2    355.2       11,210     69.46  184,631
============================  ========  ============  =======  ==========  =========  =====  =======

The share of the die above 100% fell to 1.4%, its tightest gcell to 132%.
After repair the slowest clock edges are at registers of the element
queues' rows (355 ps): an inferred clock gate whose registers are spread
across a slice's width feeds them through one buffer, and the routed wire
to the far registers carries the edge.

The detailed router ran eight rounds in 22 minutes and stopped at 2,838
violations; a second call gained nothing, and ``check_drc`` counted 2,813.
The markers lay west of the queue SRAM of data column 2 (x = 190 to 215 um,
y = 140 to 178 um), where 5,667 repair cells filled the rows: hold cells on
the LLC data bits into their port registers, slew buffers on the SRAM's
read data, and the element lanes of the address generator. Hold repair on
the global routes had padded those LLC bits to 130 to 178 ps of slack. The
router's extraction then refused the layout for its shorts (RCX-0577, 759
faults), so the stage wrote no parasitics and the run ended there.

4. T20: no hold repair on the global routes, extraction over markers
=====================================================================

T20 made three changes to T19:

* The global routing stage repairs slew, capacitance and setup, and leaves
  hold to the clock tree stage and to the repair on extracted wires
  (``route_hold_repair``).
* Where the router leaves markers, the extraction keeps its result
  (``tools/extract.tcl``), so that the route stage writes parasitics and
  the finish, GDS and picture follow. The markers stand in the figure
  ``drc_count``, and the flow gate fails on them unless they are pending.
* The finish stage checks the grid without supply pins, as the placement
  stage does: the top has none, since its bumps feed the M9 straps.

Its figures are listed below. Placement and the clock tree are those of
T19, to the figure.

============================  ========  ============  =======  ==========  =========  =====  =======
Stage                         WNS ps    TNS ps        Hold ps  Clock      Congested  Util%  Cells
                                                               slew ps    gcells
============================  ========  ============  =======  ==========  =========  =====  =======
global route, before repair   -545.5    -959,144.2    -86.8    97.3        n/a        66.27  140,283
global route                  -1,220.2  -3,679,921.4  -402.7   388.3       3,708      68.68  171,186
route                         -1,251.3  -3,388,793.4  -204.3   381.2       n/a        68.68  171,186
============================  ========  ============  =======  ==========  =========  =====  =======

The congested gcells fell from 11,210 to 3,708. The detailed router ran
eight rounds in 29 minutes and stopped at 2,438 violations, since the
count fell too slowly. The repair on extracted wires first routed once
more, to 2,399, and then repaired nothing, since the route was far from
closing, so the cell count is that of the global routes and the changes
in hold and limits come from the extracted wires alone. ``check_drc``
counts 2,395:
1,172 end-of-line keep-outs, 469 end-of-line spacings, 408 shorts, 232 cut
spacings and 114 others. Of these, 2,156 lie in x = 180 to 230 um,
y = 140 to 180 um, the same place as in T19. The router's three worst
places, with 33 to 48 markers each, lie at x = 201 to 211 um, y = 144 to
155 um, where it had more nets than tracks (``tools/README.rst``,
section 9).

The window x = 185 to 220 um, y = 138 to 178 um holds the queue SRAM of
data column 2 and 8,198 cells (962 um2 on about 1,165 um2 of rows): 3,245
slew buffers, 2,363 hold cells from the clock tree stage and 527 buffers
of setup repair. The slew buffers lie on that SRAM's read data: its
landing registers were placed at x = 102 um, 110 um west of its read
pins, behind five or six buffers a bit. The hold cells pad the LLC data
bits into their port registers. The input delay of ``llc_data`` counts
from a reference register at the tree's mean arrival (461 ps at FF),
while the port registers behind the LLC port gate are clocked at 542 ps,
so each bit needs about 95 ps of delay at FF, three hold cells.

The finish wrote the GDS and picture from this layout. Setup misses by
1,251 ps on two structural paths: the element size register
``u_addr_gen.line_size`` into the 1,696 lane registers ``x0_lanes`` across
the die, and each element queue's ``bank_index`` into its ``spine_lane``
read registers. Hold misses by 204 ps on scan inputs of lane registers
whose clock gate (ICGx1) drives a net of 388 ps slew.

The router's own command for mending markers on a routed design was tried
on T20's routed database and left 2,287 of the 2,395 markers after 23
seconds, so it was not made a stage: the markers come from too little
room, not from what a local repair can mend.

5. T21: landing registers under their SRAMs, dropped
====================================================

T21 held the 192 landing registers of each queue SRAM (three slots of its
64 read bits) in a band 6.48 um deep under the SRAM, reaching 12 um west
past its read pins. At placement the landing registers stood 30 to 77 um
west of their SRAMs, and in T20's routed layout those of column 2 stood
110 um away, moved there by setup repair along the late paths that they
start. The band made every stage worse:

============================  ========  ============  =======  =========  =====  =======
Stage                         WNS ps    TNS ps        Hold ps  Congested  Util%  Cells
                                                               gcells
============================  ========  ============  =======  =========  =====  =======
placement                     -138.0    -39,280.4     -8.9     n/a        64.03  110,307
clock tree                    -314.7    -321,474.9    0.9      n/a        66.37  139,669
global route                  -1,621.5  -3,758,587.2  -317.0   9,684      68.53  165,212
============================  ========  ============  =======  =========  =====  =======

Its congestion spread along the whole band of rows under the SRAMs,
x = 100 to 400 um, where the landing registers' paths to the address
generator now left from one row of dense flops. The band was dropped.

6. Where the time goes on T20
=============================

The router's own path report was run on T20's finish database with its extracted parasitics, at SS. It splits the worst
path of each failing register into logic, buffers, wire and skew, and gives
the distance between its ends, its routed length and the delay per
millimetre against the best that buffered wire can give. Its lines for the
worst registers are listed below.

=========================================  ========  =====  ======  =====  ========  ======  ======  =======
Register (end)                             Slack ps  Logic  Buffer  Wire   Distance  Length  ps/mm   Best
                                                     ps     ps      ps     um        um              ps/mm
=========================================  ========  =====  ======  =====  ========  ======  ======  =======
``u_addr_gen.x0_lanes``                    -1,251.3  157.5  1,679.0 205.9  219.7     645.5   2,920   336
``u_xbar.queue[3].u_queue.spine_lane[1]``  -1,151.9  154.5  1,289.7 230.4  479.1     816.8   1,861   335
``u_xbar.queue[0].u_queue.spine_lane[3]``  -1,113.6  149.5  1,251.5 248.7  299.6     666.6   2,251   332
clock gate enable from ``x0_slice_any``    -1,033.5  63.5   1,238.4 152.2  340.8     528.5   2,631   335
``u_gather_unit.port_addr``                -883.6    0.0    948.3   158.7  620.9     623.7   1,775   336
``u_addr_gen.pass``                        -827.1    143.8  1,163.3 165.9  1.0       531.7   2,500   331
``u_input_queue.landing[1]``               -716.2    0.0    1,020.8 164.9  483.1     532.2   2,228   336
=========================================  ========  =====  ======  =====  ========  ======  ======  =======

Over the 80 worst registers, a path spends 136 ps in logic, 873 ps in
buffers and 140 ps in wire. The logic alone would meet the clock. The
paths run six to nine times slower per millimetre than buffered wire can,
because their nets are chains of small slew buffers that the repair put
on routes led around places where every signal layer was full, and their
ends are far apart. The second register above, ``pass``, reaches itself over 532 um
of routed wire, since the net that selects a quarter of the line for every
lane is one tree over the whole address generator.

The ends stand far apart because the element queues are spread over the
die. At placement the 3,424 row registers of each of the four queues lay
between x = 23 and 497 um (mean 234 to 256 um), near the address
generator's lane registers that write them, while each queue's spine lane
registers lie over its own slice (mean x = 104, 253, 388 and 439 um) and
its row control registers (``row_pending``) at x = 354 to 503 um. So the
read select of each queue (``bank_index`` into ``spine_lane``) crosses up
to 480 um in one cycle, and the write from the lane registers into the
rows is short.

7. T22 to T25: repair order, wide late nets, queue regions
==========================================================

Four changes were tried at global routing or placement with four threads
in place of eight, T22 and T23 from T20's clock tree database, T24 and T25
from T20's netlist. None was kept.

* T22 left out the slew repair ahead of setup repair on the global
  routes, so that setup repair could buffer the long nets first.
* T23 let setup repair on the global routes give long late nets a wider
  rule that keeps the next tracks free, up to four times the least width
  (the setting is named in ``tools/README.rst``, section 9).
* T24 held each element queue (rows, read select, control, and the lane
  registers into the slice) in a band 25.92 um deep over the spine band of
  its slice.
* T25 was T24 with the registers into the slice's lane pins left free.

=====  ============  ========  ============  =======  =========  =====  =======
Run    Stage         WNS ps    TNS ps        Hold ps  Congested  Util%  Cells
                                                      gcells
=====  ============  ========  ============  =======  =========  =====  =======
T20    global route  -1,220.2  -3,679,921.4  -402.7   3,708      68.68  171,186
T22    global route  -1,512.2  -4,396,180.1  -289.3   12,628     67.97  165,109
T23    global route  -1,134.7  -3,562,894.0  -570.3   3,577      68.95  169,498
T20    placement     -99.9     -15,414.0     -8.5     n/a        63.79  107,832
T24    placement     -522.5    -122,048.3    -9.4     n/a        65.02  122,000
T24    clock tree    -593.8    -703,233.4    -348.6   n/a        67.91  155,681
T25    placement     -812.8    -883,614.9    -9.6     n/a        65.05  122,390
=====  ============  ========  ============  =======  =========  =====  =======

T22 ended 292 ps worse than T20, with 3.4 times the congested gcells,
so the slew repair ahead of setup repair stays. T23 gained 86 ps of setup
for 168 ps of hold and 63 ps of clock slew, which is no gain on a route
that misses by over a nanosecond. T24 moved the long hop from the read
side to the write side: with the rows over their slices, each lane
register drives the two rows of each queue, in four bands up to 600 um
apart. Setup then failed from the lane registers into the rows (-812.8 ps
in T25, where the registers into the lane pins were free) and from the
queues' registers into the slices' lane pins (-286.5 ps in T24). T24 was
stopped in global routing at -1,245.5 ps before repair, and T25 after
placement.

8. Open
=======

The top does not route clean, and its timing misses by more than a
placement or routing setting can recover. Every element crosses the die
between the lane registers of the address generator and the spine
registers over its slice, up to 600 um, and the queue sits either at the
start of that run (T20) or at its end (T24), so one hop of one cycle
always spans it, with a 4:1 data select or a 32:1 read select on it. The
crossing needs a register stage of its own, such as one copy of the lane
registers for each slice, placed halfway, with the element queue over its
slice. The element size and pass select need one register copy for each
group of lanes, and the hold padding of the LLC port registers needs their
clock to arrive with the tree's mean, which the single port gate with
about 600 registers under it does not give. These are RTL changes after
the freeze, with this record as their reason, and the added stage changes
the pipeline of the plan, so it needs a design review first.

9. RTL change for the crossing
==============================

The transport stage reviewed in the Shymkent-SWB design review, section
4, is carried by the commits below. The LLC port gate named in section 8
is not part of this change.

=========  ==================================================================
Commit     Change
=========  ==================================================================
63d4bec    transport register X2 of each slice, slot-kind list, sorted
           credit registers and the slice's wake (``rtl/top/transport.v``)
1124b6f    spine registers become each element queue's output register X1,
           7 lane credits, gathers join at X2, one gather credit per slice,
           search bus from registers at the west edge, report register in
           the column
adec33c    element size and pass in four kept copies, one per lane group
4c1f0cc    synthesis leaves the slot list and its pointers ungated
389ba0a    the returned lane credit meets only the counter's adder and one
           gate of the head-row forecast
=========  ==================================================================

Each slice now has 494 transport flops: 469 in X2 (four lanes of 107 bits,
4 lane valids, gather valid, tag and line), 16 in the slot-kind list, 6 in
its pointers, 2 credit registers and the wake register. The read select
of each queue (``bank_index`` into the output register) and the four size
and pass copies stay in the column, and every wire that crosses the strip
to a slice leaves a register. The synthesized top is compared below with a
synthesis of the commit before the change, run with the same scripts.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
cells                       76,016      78,548
registers                   27,497      28,771
cell area, um2              54,436.0    54,878.2
==========================  ==========  ==========

The sign-off figures of T20 give 76,001 cells for the RTL before the
change. The 1,274 added registers are the 1,976 of the transport stages,
10 more in the gather unit and the 16 copies, less 728 in the element
queues, which lost their gather FIFO, gather registers and old credit
register and gained the report register. The netlist keeps all four
copies, and the fan-out cone of each reaches only the 428 lane register
bits of its own group (and, for groups 2 and 3, their slice mask bits).
The ``line_size`` and ``pass`` registers that count the passes no longer
reach a lane register.

The testbench passes every run. The figures that moved are listed below.
Throughput (16.000 element writes per cycle, 1.000 contiguous lines per
cycle) and the grant bounds (6 cycles on a miss, 10 on a hit) are
unchanged.

==================================  ======  =====
Figure                              Before  After
==================================  ======  =====
``line_to_channel_cycles``          28      29
``gather_related_latency_max``      25      26
``lone_line_under_gathers_cycles``  29      30
==================================  ======  =====

Each moved by the one cycle that X2 adds on the lane path. The reset proof
passes for both levels. The change has not been placed or routed, so its
effect on the 1,251 ps of setup is not yet measured, and equivalence,
coverage and mutants have not been run on it.

The floorplan holds in the spine band the flops that drive a slice's
``lane_valid``, ``lane_addr`` and ``lane_gather`` pins, which are now the
X2 registers (181 per slice in the synthesized netlist). It holds no flop
for ``wake`` or ``lane_credit``, since both pins meet a gate first, before
the change as well as after it. The wake register, the slot list and the
two credit registers must therefore be placed by name in the new
floorplan, as must the X2 data and mask registers, which the band leaves
free.
