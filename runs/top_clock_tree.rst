.. ---------------------------------------------------------------------------
.. top_clock_tree.rst    First clock trees of the top, T13
.. ---------------------------------------------------------------------------

======================
Top clock tree, first
======================

1. Failed run
=============

T13 placed the top with the views of the routed slice S12 (-21.7 ps at
SS with ideal clocks) and stopped in its clock tree stage. Hold repair ran
out of buffers:

::

    [INFO RSZ-0046] Found 11450 endpoints with hold violations.
        final |  19 | 12077 | ... | -118.622 | -64866.019 | ...row_pending[1][5]/SI
    [ERROR RSZ-0060] Max buffer count reached.

Two causes were found, one in the flow and one in the tree.

The flow released ``scan_en`` and ``test_mode`` together during repair, so
that shift paths would get hold repair. At the top ``test_mode`` bypasses
the reset synchronizers, so with it free the reset tree became a path of a
whole cycle into every unit. Setup repair chased it to -1,071 ps, removed
38,735 buffers and resized 236,960 cells. From then on only ``scan_en`` is
released.

The tree itself spread the registers' clocks from 500 to 874 ps, with 17
levels. Each unit's root gate stands at the clock pin on the north edge, and
the tree under it spans the die to reach that unit's registers and, below
them, the clock gates that synthesis inferred. The path of one scan hold
failure shows two such trees in a row:

::

    clk -> 5 trunk buffers (370.2) -> u_xbar.queue[0] row gate
        -> 6 buffers -> clockgate$_842 -> 1 buffer -> row_lanes[0][1662] 776.5
    clk -> 5 trunk buffers (423.2) -> u_addr_gate
        -> 8 buffers -> clockgate$_3740 -> issue_pointer[3]      912.2
    hold slack -140.7

The slices also set a floor. Their views carry 331 ps of insertion delay at
SS, and the tree builder balances them by it, so the top's registers
cannot be clocked before about 331 ps plus the delay to a slice pin.

2. Trials at the clock tree stage
=================================

The tree was rebuilt on the placed database of T13 with the settings
below, judged by the latency range that the tree builder reports and by
the worst slack before repair (ports and the reset tree included).

=====  =============================================================  ==============  ========  ========
Trial  Tree settings                                                  Latency ps      WNS ps    Hold ps
=====  =============================================================  ==============  ========  ========
a      RVT buffers, slew 60 ps at SS (the slice's settings)           551 to 932      -728.3    -160.2
c2     LVT buffers, slew 85 ps at SS                                  422 to 781      -561.5    -137.2
c1     as c2, clusters of 30 registers within 60 um                   315 to 689      -460.3    -134.7
=====  =============================================================  ==============  ========  ========

In c1 the top's own registers lie between 652 and 724 ps, the slices'
pins at 331 to 348 ps (their registers at about 670 ps), and only the
input queue's SRAM clock buffers reach 788 ps. The slew bound of 85 ps at
SS corresponds to about 55 ps at the typical corner, where sign-off holds
the 60 ps limit (the routed slice read 86.2 ps at SS and 55.4 ps at TT).
The c1 settings went into the top's flow, with room for hold buffers of
30% of the cells.

With them the clock tree stage completes (trial c3, the whole stage): hold
is repaired to +0.5 ps, but setup ends at -459.5 ps and -219,794 ps of
TNS, and utilization at 66.18% against 64%. The failing paths are the
reset paths into the handshake outputs, the channel outputs of the slices,
whose port buffers stand above the slices 180 um from their pins, and the
element queues' lane registers.

3. T14 to global routing
========================

T14 repeated the flow from synthesis with the views of the routed slice
S14 and the settings of trial c3, and reached global routing. The figures
of its stages are listed below.

=============  ========  ============  =======  =========  =====  =======
Stage          WNS ps    TNS ps        Hold ps  Congested  Util%  Cells
                                                gcells
=============  ========  ============  =======  =========  =====  =======
placement      -28.5     -118.9        -9.6     n/a        63.64  105,757
clock tree     -594.9    -256,660.9    -3.5     n/a        66.34  140,026
global route   -672.0    -1,090,989.7  -127.0   13,085     69.36  181,151
=============  ========  ============  =======  =========  =====  =======

The congestion lies in two places. Along the south edge, each slice's
channel outputs run to port buffers that stand above the slice, since no
row lies between a slice and the die edge, so every channel bit takes about
180 um of wire up and back and its edge reaches 496 ps against the 150 ps
limit. Above the slices, the channel between slices 1 and 2 under the
address generator carries the lanes of all four slices. Repair on the
global routes added 41,000 cells without mending either.

4. Gate copies
==============

The depth came from the spread of each root gate's registers. The LLC port
gate stood at the north-east corner while its registers ran from x = 39 to
711 um, and the clock path to the far-west ones was 1,092 um, against under
500 um for nearly every other register. The tree builder matched every
branch to that one by detours (one trunk ran 259, 483, 373 and 169 um).
Moving the gates beside the clock pin did not help. Neighbours on a scan
chain differed by under 21 ps at the 99th percentile, so hold failed from
the 5% derates on about 880 ps of unshared clock path, not from skew.

T15 and T16 therefore tried a clock tree stage that copies each root gate
whose registers spread over more than 150 um into each of eight core
columns that hold its registers, on the same enable, places each copy at
its registers, moves inferred gates placed more than 40 um from their
registers back to them, and removes the buffers of ports wired to slice
pins (2,457 ports). The gains at the clock tree stage, on the placement of
T13, are listed below.

==========================================  ==============  ==============  ============
Change                                      Mean latency    Hold endpoints  Worst hold
                                            ps, SS          failing         ps
==========================================  ==============  ==============  ============
none (RVT buffers)                          898             10,872          -141
LVT buffers                                 758             7,986
gate copies, inferred gates moved           680             4,289
port buffers removed, RVT at the clusters                   5,705
after repair                                650 to 716                      -30
==========================================  ==============  ==============  ============

After repair the stage ended at -288 ps of WNS and -52,900 ps of TNS with
9,768 hold buffers (7.8% of the cells). Global routing then read -552 ps
before repair and -448 ps after it, with 10,022 congested gcells, of which
4,552 are there in a bare global route of the placement.

The copies did not stay. The equivalence proof of T15's global routes found
the SRAM clock of ``u_input_queue.data_column[6]`` different: the SRAM
hookup took the net into the leaf's driver as its feed, and where a gate
copy drove the leaf itself that net was the clock ahead of the gate, so the
SRAM ran ungated. The hookup now feeds such an SRAM from the gated leaf.
With that fix, T16's proof ended without an answer after its 600 s budget
(no relation found between the registers), and its global routes read
-1,858 ps after repair, which detoured the clock nets (clock slew 94 to
308 ps). T17 therefore returned to the tree of T14, with the hookup fix.
The three runs compare as below.

=====  =================  ========  =========  ==========  =========  ===========
Run    Tree               Tree WNS  Route WNS  Route hold  Congested  Equivalence
                          ps        ps         ps          gcells
=====  =================  ========  =========  ==========  =========  ===========
T14    c3                 -594.9    -672.0     -127.0      13,085     equivalent
T15    copies             -287.0    -670.1     -178.0      11,707     different
T16    copies, SRAM fix   -264.0    -1,858.2   -286.7      14,638     no answer
=====  =================  ========  =========  ==========  =========  ===========

5. Open
=======

The paths that stay open, with what each needs:

* ``rst_n`` to the handshake outputs and the slices' ``rst_n`` (-288 ps):
  the input delay counts from the mean arrival through a reference pin,
  which the two-cycle bound with ``-ignore_clock_latency`` does not remove,
  so the bound loses the whole tree latency. This is a constraint question.
* ``llc_valid`` into the LLC port gates (-276 ps): the valid enters at
  x = 673 um and must reach registers 630 um west in 407 ps. It needs a
  registered valid, ungated port registers or the pin in the middle.
* About 500 lane and bank index endpoints of the element queues (-175 ps),
  logic paths of about 800 ps across the die.
* Channel output hold at FF (-30 ps): the slices' trees keep 55% of their
  SS delay at FF against 66% for the top, and no row exists for a delay
  buffer between a slice and its pins.
* Congestion at global routing, which the placement already shows.
