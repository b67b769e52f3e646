.. ---------------------------------------------------------------------------
.. slice_placement.rst    First slice placements, S1 to S4
.. ---------------------------------------------------------------------------

=================
Slice placement
=================

1. S1, first RTL
================

The first complete slice RTL synthesized to 90,132 cells with 13,147 flops
(area 14,025 um2 with the SRAMs), and synthesis already estimated a miss
of 221 ps. After placement at 62.7% the worst slack was -309 ps, with
7,663 failing endpoints. The paths ran 25 cells deep through the logic of
the RTL itself:

::

    ch_ready (in, 330 ps budget)  -> gather_unit.resp_id[1]      -309.0
    allocate_unit.mask_q[382]     -> drain_unit.d1_index[3]      -301.0
    search_unit.s2_lane_first[1]  -> drain_unit.d1_index[3]      -300.0

The first is ``ch_ready`` used deep in the gather response logic in the
same cycle. The second and third are the drain's choice (full entry and
write-pending flags over 48 entries, then a priority pick) computed in one
cycle from the byte masks and the S2 lane results. They were reported to
the RTL's author and not worked around in the flow.

2. S2, second RTL
=================

The next RTL synthesized to 68,921 cells with 13,608 flops (estimated
miss 26 ps). Placed with RVT and LVT cells it reached -66.1 ps, TNS
-14.8 ns. The worst paths were
``search_unit.s2_lane_hit[82]`` to ``allocate_unit.blocked_q[32]``
(-66.1 ps), ``drain_unit.closing[4]`` to ``drain_unit.closing[34]``
(-58.2 ps) and ``rst_n`` to ``ch_valid`` (-59.5 ps, the slice forces the
valid low with its reset input).

3. S3 and S4, closing the gap
=============================

Two changes were tried on the S2 netlist, one at a time.

=====  ===========================================  ========  ==========  =======
Run    Change                                       WNS ps    TNS ps      SLVT
=====  ===========================================  ========  ==========  =======
S2     none, RVT and LVT                            -66.1     -14,807.7   0%
S3     synthesis at high effort                     -81.7     -9,288.8    0%
S4     SLVT cells allowed in the layout's repair    -15.3     -22.6       12.2%
=====  ===========================================  ========  ==========  =======

High effort gave fewer failing paths but a worse worst path, and took 2.2
minutes in place of 50 s, so it was dropped. SLVT in repair met the stage
target of -37 ps with 12.2% SLVT cells, under the 25% limit, and is now
the flow's setting at both levels. Synthesis still maps to RVT and LVT
only, so SLVT goes only where the repair needs it. S4 is repeatable: the
same inputs gave the same figures twice.

4. S5 and S6, later RTL
=======================

The RTL kept changing while these runs were made. With SLVT in repair the
next two netlists met the clock at placement: S5 (69,690 cells, 13,616
flops) at +5.9 ps and S6 (70,148 cells, 13,887 flops) at +23.7 ps, both
with no failing endpoint. S6 also took the growth allowance measured on
S5 (11%), and placed at 61.3% with 14.3% SLVT cells.

5. Not yet checked
==================

Clock tree, hold at the fast corner, routing and IR drop have not been
run. The slice's cell count after placement (90,272 in S6) is within the size
that sign-off fits on this machine.
