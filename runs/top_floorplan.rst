.. ---------------------------------------------------------------------------
.. top_floorplan.rst    Top floorplan runs T8 and T9
.. ---------------------------------------------------------------------------

=============
Top floorplan
=============

1. Runs
=======

Every run below placed one top netlist with 20 combining entries per
slice (75,990 cells, 27,483 flops) against one set of slice views, in a
core of 756.000 x 174.960 um. T8 used the floorplan as it stood and T9 the
floorplan that the flow now holds. The trials A to E were steps between
them. Each was judged at placement as in the table of runs, and the worst
path of each pair of start and end groups was taken from 400 paths per
path group.

The runs are compared below. The reset bound is the one-cycle bound from
``rst_n`` to the outputs.

=====  ==================================================  ========  ===========  ========  ========
Run    Floorplan                                           WNS ps    TNS ps       clk ps    Reset ps
=====  ==================================================  ========  ===========  ========  ========
T8     as it stood                                         -404.6    -87,170.8    -246.4    -404.6
A      groups kept through the scan swap, spine groups     -443.8    -49,750.0    -443.8    -290.2
       without the gather unit, gather region at the
       west edge, reset and tap boxes, ``rst_n`` on the
       south edge
B      A, the scan pins over their chains' ends            -692.5    -43,045.1    -692.5    -234.0
C      B, buffers taken out of the groups before           -234.5    -54,769.8    -201.8    -234.5
       legalization
D      C, ``rst_n`` on the north edge                      -183.9    -51,642.7    -183.9    -178.6
E      D without the gather region                         -179.8    -38,219.8    -147.5    -179.8
T9     E, each spine register in a column over its pin     -177.3    -41,177.5    -147.2    -177.3
=====  ==================================================  ========  ===========  ========  ========

2. Causes and changes
=====================

The swap for scan flops destroys each flop and creates its twin, and the
destroyed flop leaves its group. In T8 the DEF held the regions but no
group, so the spine registers were placed freely (``spine_lane`` to
``slices[0]`` at -246.4 ps). The swap now adds the twin to the old flop's
group (1,884 flops in T9). The gather unit's response registers load the
``gather_resp`` pins too, and are no longer taken into the spine groups.

With the groups in force, repair put each new buffer in its driver's
group, and the legalizer pulled those buffers back into the regions. In B
one such buffer on ``u_gather_unit.grant_q`` to
``u_status_counters.granted_q`` was moved about 330 um off its net, and
the path failed by 692.5 ps. Buffers and inverters now leave every group
before legalization (40 in T9), and the largest move of the legalizer
fell from 337.0 um in B to 20.8 um in T9.

In A the chains that end in the gather region were 400 um from their
``scan_out`` pins, which the functional mode still times (-443.8 ps). The
scan pins now move over the first and last flop of their chain when the
chains are stitched.

Each slice's reset synchronizer and its ``rst_n`` gate stand in a box over
the slice's ``rst_n`` pin, and the channel taps (``channel_ready_q``,
``channel_valid_q``) in a box over its ``ch_ready`` pin. ``rst_n`` was
first put in the middle of the south edge. The middle of the north edge
is as far from the slices' ``rst_n`` pins and nearer the gather and LLC
handshake pins, and D gained 56 ps on the reset bound over C.

The gather unit sat at x = 540 um, away from its pins at the west edge.
A region at the west edge above the spine bands (41.5 x 41.0 um, sized
for half utilization) brought ``rst_n`` to ``gather_gnt`` from -179.8 to
-139.5 ps (D against E), but the unit's ``port_addr`` then drove the
gather address registers of spine band 3 from 600 um (-146.3 ps), and the
clk group lost 36 ps and TNS 13.4 ns. The flow leaves the unit
unconstrained and keeps its pins between the spine band and the queue's
keep-out.

In E a spine register could stand anywhere in its band, and
``u_xbar.queue[1].u_queue.spine_lane[0][11]`` stood 170 um from its pin
``lane_addr[14]`` (-139.7 ps, 194 such endpoints). Each band is now split
into eight columns of 22.68 um, and each register is held in the column
over its pin. The worst path into the slices' lane pins went from
-139.7 ps to -21.3 ps (``slices[2]``). The registers' own inputs became
the worst paths of the xbar (``bank_index`` to ``spine_lane``, -82.7 ps
at 178 endpoints in E and -100.6 ps at 389 in T9), so TNS grew by
3.0 ns.

3. Paths after the changes
==========================

The worst paths of T9 are listed below.

=======================================================================  ========  =================================
Path                                                                     Slack ps  Cause
=======================================================================  ========  =================================
``rst_n`` to ``ch0_valid``, ``ch1_valid``, ``ch3_valid``                 -177.3    the reset pin 275 to 300 um from
                                                                                   the outer slices' ``rst_n`` pins
``chK_ready`` to ``slices[K].u_slice``                                   -147.2    the nearest row for the tap is
                                                                                   88 um above the slice pin
``rst_n`` to ``gather_gnt``, ``gather_req_ready``                        -138.7    380 um from the reset pin to the
                                                                                   west edge
``rst_n`` to ``llc_ready``, ``ch2_valid``                                -127.8    as above, nearer outputs
``u_xbar.queue[K].bank_index`` to ``spine_lane``                         -100.6    the xbar's select logic to the
                                                                                   spine columns
``u_xbar.queue[K].spine_lane`` to ``slices[K]`` lane pins                -21.3     the spine register's wire to its
                                                                                   pin within its column
=======================================================================  ========  =================================

The reset bound to the outputs does not fit physically with one reset
pin. The path to ``ch1_valid`` in T9 is listed below.

::

    rst_n (in)                              192.2   input delay 186 and the port's drive
    10 buffers, about 200 um                440.1
    OA222 (rst_n gate of slices[1])         486.5
    slices[1].u_slice/ch_valid at 21.7 fF   612.3   rst_n to ch_valid arc of the slice
    ch1_valid (out)                         612.9   required 444.7, slack -168.2

Without any wire the path would arrive at about 365 ps, which leaves
80 ps for wire. The repaired wire costs 1.1 to 1.3 ps/um in E and T9, so
an output can be reached only from about 70 um, while the outer slices'
``rst_n`` pins lie 575 um apart and the gather and LLC handshake pins lie
at the west edge and at the north-east. The gather outputs leave about
125 ps for wire (``gather_gnt`` requires 370.7 ps) and lie at least 380 um
from the reset pin. The bound was kept at one cycle.

The ``chK_ready`` port drives the slice pin right above it and the tap
flop. No row lies nearer than 88 um to the port, because the slice covers
it and the channels have keep-outs. The slice needs the pin 370 ps before
the clock, so the port's drive alone (about 311 ps with no wire) leaves
38 ps of the 348.6 ps required, and the wire to the tap row brings the
port to 351.4 ps by itself.

4. What failed or was not checked
=================================

Trials A and B failed for the reasons given above, and the gather region
was taken out after D. The gates of ``llc_ready`` and ``gather_*`` have
no region, because the wire from the reset pin is the whole of those
paths. No region was tried for ``llc_ingress``, because no path at the
LLC port failed apart from the reset bound. Only one seed and one column
count were run. The floorplan and scan check passed all 14 checks on T9. No
run was routed, no clock tree was built, and nothing was signed off.
