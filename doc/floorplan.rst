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
SRAMs with a tapped channel each. The figures below come from the
synthesis and routing recorded in ``runs/`` (S13, 20 combining entries).

=========================================  ===================
Item                                       Value
=========================================  ===================
synthesized cells (20 entries)             37,350
flops                                      9,060
cell area with scan flops                  6,590.4 um2
clock tree and repair buffers              15%
column SRAMs, 8 x fakeregfile_64x64        1,872.6 um2
core                                       179.280 x 86.400 um
die (1.08 um margin)                       181.440 x 88.560 um
=========================================  ===================

The growth allowance is measured on the routed slice. The cells grew
14.7% from synthesis to routing in S11, which routed at 63.66%, so the
allowance became 15%, and S12 and S13 routed at 62.16% and 62.03%. The
eight SRAMs with a tapped channel each set the width, so the aspect is 2.1
to 1 and not the plan's 1.6 to 1.

1.2 Column SRAMs
----------------

The eight column SRAMs stand in one row near the south edge, in the order
of the line's bytes from west to east, all with orientation R0 so that
their pins face west. The row starts 11.88 um above the core's south edge
(12.96 um in die coordinates, a multiple of 2.16 um so that the macro pins
lie on M4 tracks and rows). The band below holds the drain's output
registers between the SRAMs and the channel pins.

The core width is split into eight equal pitches of 24.35 um. Each SRAM
(8.36 um wide) is placed at the east end of its pitch, which leaves a
channel of 15.99 um on its pin side. The channel is wider than 14 um, so
its rows get taps, and it holds the read registers and the hold buffers of
the SRAM inputs. The last SRAM is flush with the core's east edge. Every
SRAM has a placement keep-out of 1.08 um on all sides.

1.3 Pins
--------

The pins are placed by interface as follows. Pins are on M5 on both edges.

========  ===========================================================  =======
Edge      Ports                                                        Pins
========  ===========================================================  =======
south     ``ch_*``, data and mask bytes of column c under SRAM c,      610
          address and handshake under column 0
north     ``lane_*``, ``lane_gather_*``, ``lane_credit``,              513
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

2. Top
======

2.1 Outline
-----------

The four slices set the width of the core: four slice dies and three
channels. The height follows from the area at 64% utilization, the
slices counted at their full outline.

=========================================  ===================
Item                                       Value
=========================================  ===================
synthesized cells of the top's own logic   75,990
flops                                      27,483
cell area with scan flops                  15,740.7 um2
clock tree and repair buffers              15%
slices, 4 x 181.440 x 86.400 um            62,705 um2
queue and descriptor SRAMs                 2,829 um2
core                                       756.000 x 174.960 um
die (1.08 um margin)                       758.160 x 177.120 um
=========================================  ===================

The growth of the top's own cells was measured at 15% on the first
placement, and the placed utilization came out at 63.5% at 20 combining
entries.

2.2 Placement of the blocks
---------------------------

The slices stand in a row flush with the core's south edge, slice 0 at
the west and slice 3 flush with the east edge. Each slice is found by the
value that its ``slice_id`` pins are tied to. The three channels between
them are 10.08 um wide, under the 12 um limit. A channel is narrower than
a tapped row, so it carries wires only and has a placement keep-out over
its full height.

The flops that drive a slice's north pins, or take its credit and
responses, are grouped in a region 16.2 um high right above that slice
(469 flops each). The gather unit's response registers (``resp_q``,
``resp_id_q``) also load the slices' ``gather_resp`` pins but are left
out of these groups, so they are placed with the gather unit. Two boxes
of 10.8 x 4.32 um are cut out of the bottom of each band and hold cells of
their own, as listed below.

=====================  ==============================================  ==========================
Region                 Cells                                           Place
=====================  ==============================================  ==========================
``slice_reset_K``      the slice's reset synchronizer and the gate     centered over the slice's
                       that drives its ``rst_n``                       ``rst_n`` pin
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
buffer. The gather unit has no region. A region at the west edge, beside
its pins, was tried and lost more on the unit's paths to the spine bands
than it gained on its port paths (Top floorplan, section 2).

The nine queue SRAMs stand in one row flush with the core's north edge,
each at the middle of a ninth of the width. Each data SRAM is identified
by tracing its write data back to the LLC data port, and stands under the
64 data pins that it stores, in bit order from west to east. The address
SRAM takes the east end. The two descriptor SRAMs stand side by side in
the middle of the die, halfway between the slices and the queue, beside
the address generator. All SRAMs are R0 with a keep-out of 1.08 um.

2.3 Pins
--------

The top's pins are placed as follows, on M5 along the north and south
edges and on M6 along the west and east edges.

========  ====================================================================
Edge      Ports
========  ====================================================================
north     ``llc_data``, 64 bits over each data SRAM; ``llc_valid``,
          ``llc_ready``, ``llc_addr``, ``llc_region`` over the address SRAM;
          ``rst_n`` in the middle, over the channel between slices 1 and 2;
          ``clk``, ``scan_en``, ``test_mode``; ``scan_in`` and ``scan_out``
          of each chain over the chain's first and last flop
south     ``chK_*``, each pin right under the matching pin of slice K
west      ``gather_*``, between the spine bands and the queue's keep-out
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
by 25 um in both directions. The M9 pitch of each net is a third of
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
