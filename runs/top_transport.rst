.. ---------------------------------------------------------------------------
.. top_transport.rst    Top with the transport stage, T31 to T44
.. ---------------------------------------------------------------------------

=================================
Top with the transport stage
=================================

1. Change
=========

The routed top T20 missed setup by 1,251 ps on two kinds of one-cycle
path across the die: the element size register into the 1,696 lane
registers, and each element queue's 32:1 read into spine registers up to
480 um away (``top_route.rst``, sections 6 and 8). The RTL now has a
transport register stage X2 between the element queues and each slice,
copies of the element size and pass number per group of four lanes, and
gathers that join the group at X2 (design specification, sections 3.1, 3.2
and 5). The change was reviewed before the RTL was written (design review,
section 4), and the testbench cases of that review pass on the new RTL.

Two layouts were weighed. A copy of the 1,712-bit pass carried to a queue
over each slice puts 3,424 wires across a cut of the strip beside the
middle, against under 970 when the queues stay in the middle and only
their four-lane output (with the gather search, credits and report) crosses
to each slice. The second was built. Its timing is in sections 2 and 3: at the finish of T42
no path from a queue's output register to a transport register, and none
into a lane register, is among the failing endpoints.

T31 to T34 were placed with the slice of S14 (181.44 x 88.56 um), T35 on
with the slice of S16 (158.544 x 101.520 um) and the new top grid. All ran
on the RTL with the transport stage.

2. Runs
=======

The runs are listed below with the worst setup slack at each stage. The
overflow is the count of congested gcells in the global router's report,
which stops counting at 20,000; for the two runs stopped during global
routing it is the router's overflow in tracks when they were stopped. A
run marked n/a was not taken to that stage.

=====  ===============================================  ========  ========  ========  ========
Run    Change                                           Place ps  Tree ps   Routes    Overflow
                                                                            ps
=====  ===============================================  ========  ========  ========  ========
T31    transport bands, no middle column                -69.7     -233.1    -1,339.3  5,514
T32    element queue boxes in a row                     -193.9    -346.5    n/a       n/a
T33    lower queue boxes, gather unit box at the west   -417.0    -440.1    n/a       n/a
T34    descriptor SRAMs at the east end of the row      -83.1     -248.8    -1,096.3  20,000+
T35    T34 on the slice of S16 and the new grid         -8.8      -204.0    -1,089.1  20,000+
T36    T35 with queue boxes at density 0.40             -85.7     -119.1    -1,510.4  20,000+
T37    T35 with routability-driven placement            -192.2    -283.9    stopped   409,254
                                                                                      tracks
T38    T36 with routability-driven placement            -159.9    n/a       stopped   51,216
                                                                                      tracks
T39    no queue boxes (4 threads)                       -54.5     -254.4    -677.8    3,850
T40    queue boxes in two pairs beside the SRAM row     1.1       -168.3    -990.8    20,000+
T41    T39 with boxes for the queues' output registers  -108.0    -202.0    -903.5    12,998
T42    T39 with 8 threads, taken to the finish          -39.0     -185.3    -377.1    4,754
T43    T42 with a box for the descriptor table, east    -53.3     -451.1    -538.2    4,367
T44    descriptor SRAMs and box at the west end         -113.9    -142.4    -345.5    2,854
T45    T42 without the LLC port gate's copies           n/a       -192.8    -439.2    n/a
T46    T42 without any clock gate copies                n/a       -171.8    -528.3    n/a
T47    T42 with the registers dealt out among gates     n/a       -175.2    -388.5    5,296
=====  ===============================================  ========  ========  ========  ========

Every layout with element queue boxes met timing at placement or close to
it, and every one of them ran out of horizontal tracks at global routing.
With the queues boxed, the 1,712-bit lane bus from the address generator
runs the length of the boxes, through the window under the data SRAMs
where the SRAMs' read data already fan out into the lanes. In T36 the
congested places lay between x = 150 and 350 um and y = 120 and 180 um.
Without boxes the row flops settle along the lane bus, by lane, and the
router finds room (T39, T42). Routability-driven placement had no room to
spread inside the boxes and made the overflow worse.

3. T42 at the finish
====================

T42 routed to the finish with no router markers. Its figures are listed
below against T20.

=====================  ==============  ==============
Figure                 T20             T42
=====================  ==============  ==============
setup slack, SS        -1,251.3 ps     -380.6 ps
total negative slack   -3,388,793.4    -234,521.2
hold slack, FF         -204.3 ps       0.8 ps
router markers         2,395           0
wiring faults          5               0
pins over a limit      204             3
utilization            68.68%          67.05%
cells (without fill)   171,186         153,349
die                    758.16 x        666.576 x
                       179.28 um       205.200 um
=====================  ==============  ==============

Two paths remain, each under 400 ps. The worst is an element queue's read::

    620.1 ^ u_xbar.queue[3].u_queue.bank_index[2][1]$_DFF_P_/CLK
    765.0 v _091783_/Y (INVx4_ASAP7_75t_SL)
   1035.2 v rebuffer68282/Y (BUFx6f_ASAP7_75t_SL)
   1600.3 ^ u_xbar.queue[3].u_queue.out_register[0][80]$_DFFE_PP_/D
   1254.1 ^ u_xbar.queue[3].u_queue.out_register[0][80]$_DFFE_PP_/CLK
           -380.6   slack (VIOLATED)

The row flops of each queue lie along the lane bus, between x = 142 and
544 um for the middle 80% of them, so the read select's control fans out
over 400 um and its data come back over the same span: about 920 ps of the
path are buffers. The launching flop hangs on the free tree at 620 ps and
the capturing flop behind the queue's root gate and an inferred gate at
513 ps, so 107 ps of the miss is skew between a gated and a free branch.

The second runs from the descriptor table's Q2 register into the address
generator, buffers only, 354 ps short with 90 ps of skew of the same kind.
The table's registers drive both the address generator and the gather
unit's check at the west edge, and settle between the two. Held in a box
under the descriptor SRAMs (T43, T44) they gave no better result at
global routing.

The flow also reports the bound of two cycles from ``rst_n`` to the
handshake outputs as missed by up to 243 ps at global routing and 9.5 ps
at the finish. The constraints compute that bound from the mean clock
arrival when they are read, before the wires are estimated, while the
input delay of ``rst_n`` counts from a register's clock that the wires
then move later (349.5 ps against 666.8 ps at global routing in T42).
Sign-off reads the constraints with the parasitics and judges these paths
on its own.

3.1 T47, the equivalence proof and the routed top of this commit
-----------------------------------------------------------------

The equivalence check of CI gave T42's routed netlist no answer after 541
s ("no relation between the registers was found"), while its placed
netlist proved equal in 41 s. T42 copies each inferred clock gate once
for every 20 um square that its registers span (2,684 copies). T45, with
the LLC port gate's copies left out, gave no answer either. T47 takes the
slice's way instead: the registers of each enable are dealt out among the
enable's own gates by place, each gate an SLVT ICGx2 at its group, with
copies only where the enable needs more groups (5,543 gates placed, 1,547
of them copies). Its routed netlist proves equal in 42 s, and it routes
with no router markers to -348.7 ps of setup (the same two paths, queue 0
now the worst), -286,487.7 ps of total negative slack, 2.3 ps of hold and
66.81% utilization. Why the first way leaves the proof without an answer
was not found. T47 keeps T42's placement, so the checks of ``make
checks`` (flat timing, power, IR drop) and the sign-off checks of slack,
electrical and clocks were run on T42 and not yet on T47.

4. Next
=======

* The element queue's read: the rows stay where the lane bus puts them, so
  the read must tolerate the span. A register between the banks' 8:1 select
  and the rotation, or a copy of the bank index per group of rows, shortens
  the path; either changes the pipeline or the queue's structure and needs
  the review of section 4 of the design review first.
* Gated against free branches of the top's tree: 90 to 107 ps of skew on
  both remaining paths.
* The descriptor table's Q2 register drives two far loads; a copy for the
  gather unit's check would let each stand by its load.

T43 and T44 ran with 6 threads and T39 with 4, so their placements differ
from T42's by more than the change under test. On T42 sign-off's slack
check read -357 ps of setup at SS, with hold passing at every corner, and
its clock check passed.
