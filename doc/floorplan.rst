.. ---------------------------------------------------------------------------
.. floorplan.rst    Floorplans, port budgets and power grid
.. ---------------------------------------------------------------------------

==========================
Shymkent-SWB floorplan
==========================

1. Slice
========

1.1 Outline
-----------

The slice core is sized from its synthesized netlist. Every flop is counted
at the area of its scan twin (SDFHx1 is 0.365 um2 against 0.292 um2 for
DFFHQNx1), the clock tree and repair buffers of the first placement are
added, and the sum with the SRAMs is divided by the utilization target of
62%. The width is set for an aspect of 1.6 to 1 and rounded up to 0.432 um,
which keeps x on both the sites and the M5 tracks. The height follows from
the area and is rounded up to 2.16 um, which keeps y on the rows and the M4
tracks. The width is never below eight SRAMs with a channel of at least
10.8 um each (153.3 um), so the aspect decides it. The figures are listed
below.

=========================================  ===================
Item                                       Value
=========================================  ===================
synthesized cells (20 entries)             37,452
flops                                      9,061
cell area with scan flops                  6,613.6 um2
clock tree and repair buffers              11%
column SRAMs, 8 x fakeregfile_64x64        1,872.6 um2
core area needed                           14,860.9 um2
core                                       154.224 x 97.200 um
die (1.08 um margin)                       156.384 x 99.360 um
die area (goal at most 16,100 um2)         15,538.3 um2
die aspect                                 1.57 to 1
=========================================  ===================

The growth allowance is measured on the routed slice. S19, the first
slice with one clock gate per enable, grew 10.6% from synthesis to
routing, so the allowance is 11%. The slice routed at 61.24% in S20
(``runs/core_sizing.rst``).

1.2 Column SRAMs
----------------

The eight column SRAMs stand in one row near the south edge, in the order
of the line's bytes from west to east, all with orientation R0 so that
their pins face west. The row starts 11.88 um above the core's south edge
(12.96 um in die coordinates). The band of 10.8 um below it holds the
drain's output registers between the SRAMs and the channel pins. Every SRAM
has a placement keep-out of 1.08 um on all sides.

The arrangement follows the data flow. Lane writes enter on the north edge
and pass the combining entries, which fill the rows above the SRAM row,
before they reach the SRAMs' write ports. A drained line leaves each SRAM
as 64 data and 8 mask bits, which are registered in the drain band and
leave on the channel pins right under that SRAM. In one row, every column
has the same read path, one drain band high, and no SRAM's read data
crosses another SRAM's pins. Two rows of four were considered and not
taken: the upper four SRAMs would stand about 30 um further from the south
edge, and their 288 read and mask bits would cross the lower row beside
the lower SRAMs' own pin wires, which already fill the channels.

The core width is split into eight columns of 19.278 um. Each SRAM (8.36 um
wide) stands at the east end of its column, rounded down to 0.432 um, and
the last one is flush with the core's east edge. The channels on the pin
side are listed below.

=========  ============  ===========================
Column     SRAM x um     Channel west of the SRAM um
=========  ============  ===========================
0          11.664        10.584
1          31.104        11.080
2          50.544        11.080
3          69.552        10.648
4          88.992        11.080
5          108.000       10.648
6          127.440       11.080
7          146.944       11.144
=========  ============  ===========================

A channel holds the SRAM's input hold buffers, its clock buffer and part of
the read path. Its rows are about 9 um long between the keep-outs, and each
row segment gets a tap at both ends, so every cell lies within the kit's
30 um of a tap. The extra height above the row went to the combining
logic, which places at 60.8% before the clock tree (S20).

1.3 Pins
--------

The pins are placed by interface as follows, on M5 along both edges.

========  ===========================================================  =======
Edge      Ports                                                        Pins
========  ===========================================================  =======
south     ``ch_*``, data and mask bytes of column c under column c,    610
          address and handshake under column 0
north     ``lane_*``, ``lane_gather_*``, ``lane_credit``,              514
          ``gather_resp_*``, ``wake``, ``slice_id``, ``clk``,
          ``rst_n``, ``scan_*``, ``test_mode``
========  ===========================================================  =======

1.4 Port budgets
----------------

The slice's port delays follow from the top's floorplan. The spine
registers of each slice stand in a band right above its north pins, and
the channel pins of the top lie directly below its south pins. The
budgets below are relative to the mean clock arrival at the slice's
registers.

===============================  ======  ======  ==============================================
Ports                            In ps   Out ps  Derivation
===============================  ======  ======  ==============================================
``lane_*``, ``wake``,            100             spine register clock-to-output (about 80 ps
``slice_id``                                     at SS) and one buffer across the 1.1 um margin
``lane_credit``,                         150     top register setup (about 40 ps), the wire
``gather_resp_*``                                into the spine band and one buffer
``ch_ready``, ``ch_*`` outputs   330     330     the top's channel budget of 296 ps plus 34 ps
                                                 for the top's reset gate on the valid and the
                                                 pin-to-pin wire
``rst_n``                        250             the synchronized reset released on ``clk``
                                                 and distributed from the top's synchronizer
``scan_*``, ``test_mode``        185     185     a quarter of the period
every port in ``shift``          2500    2500    a quarter of the 10 ns shift period
===============================  ======  ======  ==============================================

1.5 Clock tree
--------------

The slice's insertion delay is held to about 250 ps at SS. The top's tree
is balanced to the slice's registers, so every ps of insertion inside the
slice is matched by a ps of the top's tree to its own registers. On a path
between the top and a slice, the 5% derates act on both unshared branches,
late on one and early on the other, so the path loses about a tenth of the
insertion: 33 ps at the earlier 331 ps, which is 4.5% of the 740.7 ps
period, and 23 ps at 229 ps.

The clock pin feeds the root clock gate directly, with no buffer on the
port's net. The tree below it is built of SLVT buffers (BUFx4 to BUFx24).
SLVT cells are then 8.2% of the slice's cells, against at most 25%.

Synthesis splits each enable over ICGx1 gates of about six registers, with
no regard to place. Before the tree is built, every register of one
enable is put behind the first of its gates, the other gates are removed,
and the remaining gate becomes an ICGx2 in SLVT, placed among its
registers. The tree builder then builds a tree behind each gate that
needs one. The root tree so drives 112 gates in place of the 1,776 of
S16, which is the first of the changes for quarter-load power (power
document, section 4.4). The share of flops behind a clock gate is
unchanged. S16 dealt each enable's registers out instead, in groups of at
most 20 um of half perimeter, each behind a copy of its gate and with no
buffer. The results are listed below.

=========================================  ============  ============  ============
Figure                                     S14           S16           S20
=========================================  ============  ============  ============
clock pin insertion at SS (slice view)     331 ps        229 ps        152 to 258 ps
tree latency at SS, first to last sink     326 to 364    227 to 247    152 to 258
inferred clock gates (copies)              1,451 (0)     1,776 (325)   112 (0)
gates that drive a buffer                  849           0             61
largest register clock slew at TT          67.3 ps       43.0 ps       46.3 ps
largest SRAM clock slew at TT              57.4 ps       56.7 ps       38.0 ps
=========================================  ============  ============  ============

The gated branches of S20 run from 152 to 258 ps at SS, so the latest
registers are 8 ps past the 250 ps aim. The top balances its own
registers to the slice's view, and the flat timing of the whole die
(``make flat-timing``) read the spread on T54 as about 49 ps between the
mean clock arrival of the whole die and that of the top's own registers at FF,
which is the cause of the flat hold row in ``signoff/pending``.

1.6 Power grid
--------------

The slice's grid is that of section 3, with three changes. Its core M5
straps stand at 1.08 um, half the pitch given there. Each row end beside
an SRAM gets an M5 pair of its own 0.15 um from the end, unless a core
pair already stands within 0.384 um. The M4 to M5 vias on the SRAM rails
have one cut in an M4 pad 0.072 um high inside the 0.096 um rail, because
a pad as high as the rail is an even multiple of the least M4 width
(M4.W.3), and the top sees the SRAM inside the slice's layout without its
pin shapes.

The project's own drop check and sign-off's ``ir`` feed the same grid at
its M6 pins, but load it differently. The project's check takes each cell's
full-load power from the top's simulation, times 1.25, and its power
analysis prices the clock nets at about three times sign-off's estimate
(Tools, section 7). Sign-off takes its own workload on the slice
alone at full load. Most of the difference therefore lies in the clock
cells, and the project's check found S14's worst drop at the SRAM clock
buffers. These stand at the end of a channel row, beside the SRAM's clock
pin, where the rails of 0.018 um stop at the keep-out and the nearest M5
strap could be 2.16 um away.

The project's check needs the routed top and its simulation. It was also
run on the slice alone, with each cell at 1.25 times its power under
default activities and the SRAMs at 2.5 mW, which reads close to the real
check on S14. The figures are listed below, in percent of 0.70 V against
the slice's share of 0.4%.

==============================================  ============  ============
Drop check                                      S14           S16
==============================================  ============  ============
project check, top's workload, VDD and VSS      0.68, 0.68    not run
project check, slice alone, VDD and VSS         0.70, 0.74    0.31, 0.33
sign-off ``ir``                                 0.29          0.24
==============================================  ============  ============

2. Top
======

2.1 Outline
-----------

The top's width is set by the slices, which stand in one row with
channels of at most 12 um between them. The outline follows the slice's
LEF, so a new slice outline changes the width and the strip above the
slices without edits. The height then follows from the top's own cells at
a utilization of 64%, and the die must stay within the area goal of
137,000 um2. The figures below come from the synthesis and layout of T56
with the slices of S20 (run record "AHB side reset faults, and the top of
T55 and T56", section 4).

=========================================  ===================
Item                                       Value
=========================================  ===================
synthesized cells of the top's own logic   79,272
flops                                      28,759
cell area with scan flops                  16,393.0 um2
clock tree and repair buffers              28%
slices, 4 x 156.384 x 99.360 um            62,153.2 um2
queue and descriptor SRAMs                 2,829.1 um2
core                                       655.776 x 205.200 um
die (1.08 um margin)                       657.936 x 207.360 um
die area (goal at most 137,000 um2)        136,430.6 um2
=========================================  ===================

The top's own cells grew by 42% from synthesis to routing in T53. A core
for 64% at that growth would make a die of about 139,600 um2, so the
allowance is 28%, the largest whole percent at which the die stays within
its goal. The top placed at 62.12% and routed at 65.14% after its ECO
stage (T57), over its target. The 3.0 points from placement to routing
are the clock tree and the repair of the global routes.

2.2 Placement of the blocks
---------------------------

The slices stand in a row 3.24 um above the core's south edge, slice 0
at the west and slice 3 at the east edge. Each slice is found by the
value that its ``slice_id`` pins are tied to. The strip of rows under
them holds the buffers of the channel ports, so that each channel bit
runs straight down from its slice pin to its die pin. A slice's pins stand
on its own M5 tracks, so each slice origin is a whole number of M5
pitches (0.048 um) from the die's origin. The channels between the slices
are under the 12 um limit. A channel is narrower than a tapped row, so it
carries wires only and has a placement keep-out over its full height.

Each slice's transport stage (X2) stands in a band 16.2 um high right
above the slice. The flops that drive the slice's lane, gather and wake
pins, with the inverters between them and the pins, are held in the
column of the band over their pin, eight columns to a slice, because the
slice's lane budget leaves room for a register's clock-to-output and one
buffer. The rest of the stage (its slot list, the two credit registers and
the wake register) stands in the column over the slice's ``lane_credit``
pin, since the returned credit is sorted right at that pin. The flops
that take the slice's channel writes stand in the band too. The slice's
reset synchronizer and the gate that drives its ``rst_n``, with the gate's
fan-in back to its registers, stand in a box of 10.8 x 4.32 um cut out of
the bottom of the band over the slice's ``rst_n`` pin. The gather unit's
response registers also load the slices' ``gather_resp`` pins but are
placed with the gather unit.

The SRAMs stand in one row flush with the core's north edge, centred on
the die: the data SRAMs in bit order from west to east in slots of 25.92
um, the address SRAM after the last data column, and the two descriptor
SRAMs side by side at the east end in slots of 27.65 um. Each data SRAM
is identified by tracing its write data back to the LLC data port, and
stands under the 64 data pins that it stores. Each SRAM stands at the east
end of its slot, so that the rows west of its pins take its port and
landing registers. All SRAMs are R0 with a keep-out of 1.08 um. Spread
along the whole north edge in T20, the queue SRAMs had sent every
column's read data to the address generator in the middle and the lanes
back out.

The gather unit is held in a box at the west end of the strip, beside its
port, 57.9 um wide and as tall as the strip, during global placement. Its
search bus runs one register-to-register hop to the transport registers of
all four slices, and the slices' answers come back over the same span.

The address generator, the input queue's registers, the descriptor table
and the element queues are placed freely under the SRAM row. Boxes for
the element queues, in a row or in two stacked pairs beside the SRAM row,
for their output registers alone, and for the descriptor table were tried
and dropped at global routing (``runs/top_transport.rst``, section 2):
each boxed layout pulled the 1,712-bit lane bus through the window under
the data SRAMs and multiplied the overflow. The placement region code
for them stays in the floorplan script behind its settings, and all
boxes are regions during global placement only, released before repair
and legalization so that repair buffers stay on their nets.

2.3 Pins
--------

The top's pins are placed as follows, on M5 along the north and south
edges and on M6 along the west and east edges.

========  ====================================================================
Edge      Ports
========  ====================================================================
north     ``llc_data``, 64 bits over the slot of each data SRAM;
          ``llc_addr`` and ``llc_region`` over the address SRAM's slot;
          ``llc_valid`` and ``llc_ready`` within 10.8 um of the middle;
          ``rst_n`` in the
          middle, over the channel between slices 1 and 2; ``clk`` 21.6 um
          west of the middle; ``scan_en``, ``test_mode``; ``scan_in`` and
          ``scan_out`` of each chain over the chain's first and last flop
south     ``chK_*``, each pin right under the matching pin of slice K
west      ``gather_*``, above the transport bands
east      ``ahb_*``, ``hclk``, ``hresetn``
========  ====================================================================

2.4 Clock tree
--------------

Synthesis splits an enable over clock gates of about six registers each,
without regard to place. Before the top's tree is built, the registers of
each enable are dealt out again among its gates by place, in groups of at
most 20 um half perimeter, and each gate moves to its group as an SLVT
ICGx2, as in the slice (section 1.5), with copies where the enable needs
more groups. In T47, 5,543 gates were placed so, 1,547 of them copies,
and the largest clock slew was 97.7 ps at SS. In T56, with the gather
unit's load enables of the quarter-load changes, 5,562 gates were placed
so, 1,446 of them copies. The largest clock slew at SS was
98.8 ps once the tree was built and 93.5 ps on the routed layout.
The slice's merge of each enable's gates into one (section 1.5) was tried
at the top in T51 and left out for its hold at the finish
(``runs/quarter_power.rst``). T42 copied each gate once
for every 20 um square instead, which left the equivalence proof of its
routed netlist without an answer. The registers behind the element queues' root
gates arrive about 100 ps before the registers on the free tree, which is
part of the miss on both remaining setup paths (``runs/top_transport.rst``,
section 3).

On the routed layout, the ECO stage moves the clock pin of a gate one or
two levels up its tree where the gate launches one of the 20 worst setup
paths and its registers' inputs and enable keep 50 ps of slack. In T57
four gates of the descriptor table's Q2 registers moved two levels each,
which launches the descriptor into the address generator 62 to 80 ps
earlier (``runs/top_eco_repairs.rst``).

3. Power grid
=============

The slice's grid ends in pins on M6, which the top's M7 straps join. The
top's grid reaches M9, and M8 and M9 carry power only. Above M6 the
straps of the two rails alternate at half a pitch. The layers are listed
below, with each rail's sheet resistance at the kit's 0.401 ohm a square
for M7 to M9.

=====  ==========  ==========  =========  ==============  ==================================
Layer  Width um    Pitch um    Levels     Ohm/sq a rail   Role
=====  ==========  ==========  =========  ==============  ==================================
M1     0.018       0.54        both                       rails on the cell rows
M2     0.018       0.54        both                       rails on the cell rows
M5     0.120       2.16        both                       straps
M5     0.216       1.08        both                       straps over each SRAM, onto its M4
                                                          rails
M6     0.288       4.32        both                       straps; the slice's pins
M7     0.544       10.80       top        7.96            straps, over the slices too
M7     0.544       2.16        top                        straps over each SRAM
M8     2.000       6.40        top        1.28            straps
M9     1.760       5.556       top        1.28            straps under the bumps
=====  ==========  ==========  =========  ==============  ==================================

3.1 Bumps and feed points
-------------------------

Each rail has bumps at 50 um pitch over the whole die, VSS offset from VDD
by 25 um in both directions, with 16 um pads. The rows of both rails
alternate at 25 um from the north edge down, VDD first, the first row with
its pad against the edge. The north strip holds the SRAM row and most of
the top's own logic, and rows centred on the die left the SRAMs 25 um from
the nearest VSS row. The M9 pitch of each rail is a ninth of 50 um, so
every ninth VDD strap passes under a column of VDD bumps and the VSS strap
25 um further lies under the VSS bumps. Each pad covers three straps of
its own rail. A bump feeds each of them at points 4 um apart over the
pad's length, where the strap reaches. On the present die (657.936 um by
207.36 um) this gives 52 VDD bumps with 741 feed points and 52 VSS bumps
with 780. These points are the top's supply sources in sign-off and in the
project's IR check alike, both written by one script from the layout.

3.2 Sizes
---------

Static IR drop is limited to 3% of the supply at 1.25 times full-load
power, which is 2.4% at full load. The drop of the slice and the drop from
the bumps to the slice pins add, so the limit is shared out as 0.4% inside
the slice and 2.0% at the top at full load, or 0.5% and 2.5% at 1.25
times. Most of the top's share lies between the bumps and the blocks.

Sign-off's power of the routed top was 528 mW (run T20), so a rail carries
0.75 A over 0.139 mm2, or 3.8 W/mm2. A bump's 2,500 um2 then draws 14 mA
on average, and about 18 mA over a slice, which draws 81.3 mW from 16,070
um2. Near a bump the current crowds into the straps under its pad, so the
drop grows with M9's sheet resistance and falls with the number of straps
and points that the pad feeds. With one 1.6 um strap a rail every 16.68 um
(4.18 ohm/sq) and M8 at 6.27 ohm/sq, the placed top read 5.8% at the
slices in sign-off's terms. M8 and M9 are therefore as wide as the deck
allows. M8.W.5 and M9.W.5 cap both at 2.0 um, and M8.S.8 and M9.S.8 ask 1.0
um between edges of 1 um and longer, which the 5.556 um pitch of M9 keeps
at 1.018 um.

M7 carries signals as well. A 0.544 um strap with its spacing takes about
11 of M7's 0.064 um tracks, so the two rails at 10.8 um take 13% of M7's
tracks, as before. In a trial with the earlier feed points, halving that
pitch lowered the top's worst drop by 0.4% of the supply at 13% more of
M7's tracks. The SRAMs instead get M7 straps of their own at 2.16 um,
which cost M7 tracks only over the 11 SRAMs of the top (2,830 um2). An SRAM
draws about 13 mA in sign-off's terms, and with the core's M7 alone its
current reached M7 sideways along the top's M6 straps.

The cut pitches of the via arrays keep them within the deck's spacing.
V6 cuts between M6 and M7 stand 0.078 um apart (V6.S.1-2-3 asks 45 nm),
and V8 cuts between M8 and M9 0.114 um apart.

3.3 Drop of the grid
--------------------

The estimates below come from the placed top (the layout of the reworked
floorplan, with the grid rebuilt on it), fed at the feed points of section
3.1. Sign-off's terms are its power with the slices at 81.3 mW each and
the SRAMs at their Liberty power plus 2.5 mW, 566 mW in all. The derated
load is the project's 1.25 times full load, 428 mW in all. The figures are
the worst drop in percent of 0.70 V.

=========================================  ============  ============  ============  ============
Place                                      Sign-off      Sign-off      1.25 x        1.25 x
                                           VDD           VSS           VDD           VSS
=========================================  ============  ============  ============  ============
slice nodes, grid before                   4.67          5.81          3.19          3.96
slice nodes, this grid                     1.01          1.35          0.69          0.94
top cells, this grid                       1.05          1.38          0.76          1.04
flat, bump to slice cell, this grid                                    1.36          1.62
=========================================  ============  ============  ============  ============

The rows leave out the cells within 10 um of the ten clock root gates.
In the placed layout each of them draws the whole switching power of its
clock net (up to 1.9 mW at 1.25 times), which drops 8.3% in sign-off's
terms and 10.3% at 1.25 times in the cell rails around it, whatever the
grid above M6. The clock tree takes that power over, so the routed top
must confirm these rows. The flat row adds each slice's own drop of 0.68%
(routed slice S14 at 1.25 times) to the top's drop at that slice.

These estimates spread each slice's current over its M6 pins. Sign-off
instead draws it at the midpoint of each supply pin shape, all on the
slice's centre line, so the current runs along up to 5.4 um of 0.288 um
M6 to the nearest M7 strap of its rail and reaches the grid through the
two straps beside that line. On the routed top T47 this reads 4.22% (VDD)
and 3.65% (VSS) in sign-off. The project's check spreads the load over
the pins, as the slice's M5 straps feed them, and can load the midpoints
for comparison. The slice's LEF now gives its M6 supply pins as
overlapping pieces of 10.8 um, which spreads sign-off's load too, and
sign-off reads 0.77% (VDD) and 0.87% (VSS) on the same layout (run record
"IR drop of the check and sign-off", section 4).

3.4 SRAM straps
---------------

Each SRAM draws its power through 18 M4 rails per net across 8.4 um. With
only the core's M5 straps over them, sign-off read 0.60% of drop at the
column SRAMs of the routed slice (run S12), all of it in the M5 straps and
their vias to M4. The SRAMs therefore have M5 straps of their own, at twice
the core's density and width, which cut the SRAM drop to a fifth in a solve
of the grid alone.

4. Scan
=======

The flops are swapped for their scan twins after the floorplan, keeping
their names, and the chains are stitched by location after global
placement. Each clock domain's flops are cut into strips from west to
east, one for each chain, and each chain runs down its strip in rows of
10 um of alternating direction. A chain never ends on the first stage of a
synchronizer. The chains are listed below.

=========  ======  =============  ===================  =================
Level      Clock   Chains         Scan bits            Flops per chain
=========  ======  =============  ===================  =================
slice      clk     16             0 to 15              566 to 567
top        clk     32             64 to 95             893 to 894
top        hclk    2              96 and 97            77 and 78
=========  ======  =============  ===================  =================

At the top, each chain's scan pins are moved over its first and last
flop after stitching, because the functional mode still times them and a
chain ends at the south of its strip. No chain is longer than 1,200
flops. The reset synchronizers keep their flops with an asynchronous
reset, which have no scan twin, and stay out of the chains.

5. Checks
=========

``flow/check_floorplan.tcl`` reads the placed DEF of a level and holds it
and the flow's settings to these targets: utilization within 2 points of
62% or 64%, macros inside the core with orientation R0 and no cell in
their keep-outs, every pin on its interface's edge, each 64-bit data
column beside its SRAM, routing layers M1 to M6 in the slice and M1 to M7
at the top, no flop left without its scan twin, at least 95% of flops
behind a clock gate, SLVT at most 25% of the cells, and the chains by
count, domain, length and end.
