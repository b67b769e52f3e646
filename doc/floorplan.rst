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
62%. The width is then set for an aspect of 1.6 to 1, and never below eight
SRAMs with a tapped channel each.

2. Top
======

2.1 Outline
-----------

The top's width is set by the slices, which stand in one row with
channels of at most 12 um between them. The outline follows the slice's
LEF, so a new slice outline changes the width and the strip above the
slices without edits. The height then follows from the top's own cells at
a utilization of 64%, and the die must stay within the area goal of
137,000 um2. The figures below come from the synthesis and routing
recorded in ``runs/`` (S13, 20 combining entries, T19).

=========================================  ===================
Item                                       Value
=========================================  ===================
synthesized cells of the top's own logic   76,016
flops                                      27,485
cell area with scan flops                  15,753.8 um2
clock tree and repair buffers              15%
slices, 4 x 181.440 x 88.560 um            64,272 um2
queue and descriptor SRAMs                 2,830 um2
core                                       756.000 x 177.120 um
die (1.08 um margin)                       758.160 x 179.280 um
=========================================  ===================

The growth of the top's own cells was measured at 15% on the first
placement, and the placed utilization came out at 63.8% (T19).

2.2 Placement of the blocks
---------------------------

The slices stand in a row 3.24 um above the core's south edge, slice 0
at the west and slice 3 at the east edge. Each slice is found by the
value that its ``slice_id`` pins are tied to. The strip of rows under
them holds the buffers and hold cells of the channel ports, so that each
channel bit runs straight down from its slice pin to its die pin; eight
of its twelve rows lie outside the slices' keep-out. A slice's pins stand
on its own M5 tracks, so each slice origin is a whole number of M5
pitches (0.048 um) from the die's origin, which puts slices 0 to 2 0.024 um
east and slice 3 0.024 um west of the core grid. The three channels
between them are 9.94, 9.94 and 10.32 um wide, under the 12 um limit. A
channel is narrower than a tapped row, so it carries wires only and has a
placement keep-out over its full height.

The flops that drive a slice's lane, gather and wake pins (the transport
registers), or take its credit and responses, are grouped in a region
16.2 um high right above that slice (470 drivers each), together with the
inverters between them and the pins. The gather unit's response registers (``resp_q``,
``resp_id_q``) also load the slices' ``gather_resp`` pins but are left
out of these groups, so they are placed with the gather unit. Two boxes
of 10.8 x 4.32 um are cut out of the bottom of each band and hold cells of
their own, as listed below.

=====================  ==============================================  ==========================
Region                 Cells                                           Place
=====================  ==============================================  ==========================
``slice_reset_K``      the slice's reset synchronizer, the gate that   centered over the slice's
                       drives its ``rst_n`` and the gate's fan-in      ``rst_n`` pin
                       back to its registers
``channel_taps_K``     ``channel_ready_q`` and ``channel_valid_q``     centered over the slice's
                       of the channel                                  ``ch_ready`` pin
``spine_K_C``          the spine registers whose slice pin lies        column C of eight equal
                       under column C                                  columns of the rest of the
                                                                       band
=====================  ==============================================  ==========================

The slice's lane budget leaves room for a register's clock-to-output and
one buffer, so each spine register is held over its own slice pin, within
a column of 22.68 um.

The flops keep their groups through the swap for their scan twins. The
buffers that repair inserts join their driver's group, and they are taken
out of every group before legalization so that they stay on the nets they
buffer.

The rest of the line path stands in one column in the middle of the strip,
in the order of the data flow: LLC pins on the north edge, the queue and
descriptor SRAMs under them, then the address generator, the element
queues and the gather unit, down to the transport bands. Only the
transport to each slice crosses the strip east and west, register to
register, and so do the gather and AHB ports. Spread along the whole
north edge, the queue SRAMs sent every column's read data to the address
generator in the middle and the lanes back out, and the router's markers
gathered west of one of them (Top detailed routing, sections 4 and 6).

The column's width is derived from the cells that it holds: the
registers of the LLC port, input queue, descriptor table, address
generator, element queues and gather unit, with their fan-in back to the
next register, port or macro, since synthesis keeps the names of
registers only. Their area with the 15% growth allowance, at a density of
0.62, plus the SRAM keep-outs, over the height from the bands to the
north edge gives the width (431 um in T30). The column is a region during
global placement only. The placer keeps other cells out of a region, so
repair buffers left in it would be pushed out, and the region is released
before repair and legalization.

The gather unit stands in the column, west of the middle. Its search bus
runs one register-to-register hop to the transport registers of all four
slices, at most about 460 um, and the slices' answers come back over the
same distance. A region at the west edge, beside its pins, lost more on
those paths than it gained on its port paths (Top floorplan, section 2).

The SRAMs stand in one row flush with the core's north edge, centred on
the die: a descriptor SRAM at each end, in a slot of 27.65 um, and between
them the data SRAMs in bit order from west to east and the address SRAM,
in slots of 25.92 um. Each data SRAM is identified by tracing its write
data back to the LLC data port, and stands under the 64 data pins that it
stores. Each SRAM stands at the east end of its slot, so that the rows
west of its pins take its port and landing registers. All SRAMs are R0
with a keep-out of 1.08 um.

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
west      ``gather_*``, above the spine bands
east      ``ahb_*``, ``hclk``, ``hresetn``
========  ====================================================================

3. Power grid
=============

The slice's grid ends in pins on M6, which the top's M7 straps join. The
top's grid reaches M9, and M8 and M9 carry power only. The layers are
listed below.

=====  ==========  ==========  =========  ==========================
Layer  Width um    Pitch um    Levels     Role
=====  ==========  ==========  =========  ==========================
M1     0.018       0.54        both       rails on the cell rows
M2     0.018       0.54        both       rails on the cell rows
M5     0.120       2.16        both       straps
M5     0.216       1.08        both       straps over each SRAM, onto its M4 rails
M6     0.288       4.32        both       straps; the slice's pins
M7     0.544       10.80       top        straps over the slices
M8     1.600       25.00       top        straps
M9     1.600       16.68       top        straps under the bumps
=====  ==========  ==========  =========  ==========================

Each rail has bumps at 50 um pitch over the whole die, VSS offset from VDD
by 25 um in both directions. The rows of both rails alternate at 25 um,
as many as fit with whole 16 um pads, and the set is centred on the die,
so that the north strip has a row of each rail near it. The M9 pitch of each net is a third of
50 um, so every third VDD strap passes under a column of VDD bumps and the
VSS strap 25 um further lies under the VSS bumps. Each bump feeds its
strap at three points 6 um apart within its 16 um footprint, where the
strap reaches. These points are the top's supply sources in sign-off.

Static IR drop is limited to 3% of the supply at 1.25 times full-load
power, which is 2.4% at full load. The drop of the slice and the drop from
the bumps to the slice pins add, so the limit is shared out as 0.4% inside
the slice and 2.0% at the top, most of the drop lying between the bumps
and the blocks. The SRAMs count as 2.5 mW each, an estimate.

Each SRAM draws its 2.5 mW through 18 M4 rails per net across 8.4 um. With
only the core's M5 straps over them, sign-off read 0.60% of drop at the
column SRAMs of the routed slice (run S12), all of it in the M5 straps and
their vias to M4. The SRAMs therefore have straps of their own, at twice the
core's density and width, which cut the SRAM drop to a fifth in a solve of
the grid alone.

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
slice      clk     16             0 to 15              867 to 868
top        clk     32             64 to 95             853 to 854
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
