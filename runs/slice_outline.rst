.. ---------------------------------------------------------------------------
.. slice_outline.rst    Slice at 1.6 to 1, clock tree and grid, S15 and S16
.. ---------------------------------------------------------------------------

======================================
Slice outline, clock tree and grid
======================================

1. Outline
==========

The slice of S14 was 181.440 x 88.560 um, 2.05 to 1, because each of the
eight column SRAMs had a channel of at least 14 um on its pin side. The
least channel became a setting of 10.8 um, and the aspect of 1.6 to 1 now
sets the width. At the same area the floorplan gives a core of 156.384 x
99.360 um and a die of 158.544 x 101.520 um (16,095 um2, 1.56 to 1). The
SRAMs keep their row, the drain band and the channel pins under each
column, so the drain path is the same, and the channels are 11.0 to 11.6
um wide. The reasons are given in the Floorplan document, section 1.2.

2. Clock tree
=============

S14's tree ran from the root gate through four or five buffer levels to
the 1,451 inferred gates, 849 of which drove a buffer of their own, and
gave the clock pin 331 ps of insertion at SS. Trials of the clock tree
stage alone, on the first placement of the new floorplan, are listed below
with the tree builder's latency range at SS and the stage's slack after
repair. All but S14 had the gates dealt out among their registers (1,778
gates, 327 of them copies, at a span of 20 um).

=====  =============================================  ==============  ========  ========
Trial  Tree                                           Latency ps      WNS ps    Hold ps
=====  =============================================  ==============  ========  ========
S14    RVT buffers, gates as synthesized              326 to 364      n/a       n/a
a      RVT buffers                                    339 to 374      0.6       6.3
b      LVT buffers                                    281 to 321      3.1       7.3
c      LVT buffers, clusters of 30 within 60 um       304 to 347      2.4       6.6
e      LVT buffers, slew aim 80 ps                    306 to 334      1.1       6.0
i      LVT buffers, gates as ICGx2 (LVT)              284 to 306      1.6       6.6
k      as i, no buffer on the clock port              261 to 284      3.6       5.7
l      as k, SLVT buffers and gates                   227 to 246      0.6       5.4
=====  =============================================  ==============  ========  ========

In a, b and c each gate still drove a buffer, because an ICGx1 does not
meet the slew aim on its group. A longer distance between buffers changed
nothing. A tree built only above the gates, each gate driving its
registers unbuffered, gave 232 to 260 ps but 113 ps of slew and
registers 325 ps apart, and was dropped. Trial l went into the flow. In
the slice's view the clock pin now carries 229 ps at SS (rise, least input
slew), against 328 ps in S14, and no gate drives a buffer.

3. Power grid
=============

The M4 to M5 vias on the SRAM rails now have one cut in an M4 pad of
0.072 um, inside the rail, in place of two cuts in a pad of 0.096 um that
broke M4.W.3 once the SRAM's pins were gone (Top sign-off, T20,
section 3). 2,224 vias changed. The kit's M4.W.3 rule, run alone on the
whole slice GDS, where the SRAM is an empty cell, found its markers in the
old via (VIA_via4_5_216_96_2_1_250_58) on S14 and none on S15 or S16.

The project's drop check needs the routed top's simulation, which was not
run here. The same check was run on the slice alone, with each cell at
1.25 times its power under default activities and the SRAMs at 2.5 mW. It
read 0.70% on VDD and 0.74% on VSS on S14, close to the 0.68% of the real
check. Its worst cells were the SRAM clock buffers at the ends of the
channel rows, where the M1 and M2 rails stop at the SRAM's keep-out and the
nearest core M5 strap could be 2.16 um away. The grids below were judged by
that check on each run's global routes.

=============================================  ===============  ==========  ========
Grid                                           Drop VDD, VSS %  Congested   GR WNS
                                                                gcells      ps
=============================================  ===============  ==========  ========
M5 at 2.16 um, as S14                          0.51, 0.56       155         3.7
M5 at 2.16 um, pairs at the row ends           0.43, 0.43       355         10.9
M5 at 1.44 um, pairs at the row ends           0.43, 0.44       436         12.1
M5 at 1.08 um (S15)                            0.32, 0.39       1,031       -55.9
M5 at 1.08 um, pairs at the row ends (S16)     0.31, 0.33       1,176       0.9
=============================================  ===============  ==========  ========

With the row ends covered, the worst cells at 2.16 um were the large clock
tree buffers in the logic, at about 3 mV each, and only the finer pitch
brings those down. Its congested gcells, all at global routing, were
cleared by the detailed router in both S15 and S16.

4. Runs
=======

The flow's figures of both routed runs are listed below, against S14.

=====  ========  ========  =======  ========  =====  ======  ==========
Run    WNS ps    TNS ps    Hold ps  Overflow  DRC    Util%   Insertion
=====  ========  ========  =======  ========  =====  ======  ==========
S14    24.0      0.0       5.8      293       0      62.03   331 ps
S15    0.5       0.0       9.3      1,031     0      61.17   231 ps
S16    11.6      0.0       7.5      1,176     0      61.46   229 ps
=====  ========  ========  =======  ========  =====  ======  ==========

The whole sign-off command was run with ``--record`` on S15 and on S16,
one at a time with four jobs, and both ended in SIGNOFF PASS (28 passed).
Each run wrote its main figures to ``runs/signoff.csv``, S16's last. The
check lines of S16 are copied below.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  crossings    2 of 2 items passed, 122 s
    PASS  lvs          7 of 7 items passed, 244 s
    PASS  rtl          6 of 6 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  grid         7 of 7 items passed, 332 s
    PASS  placement    4 of 4 items passed, 479 s
    PASS  electrical   19 of 19 items passed, 743 s
    PASS  parasitics   3 of 3 items passed, 745 s
    PASS  slack        36 of 36 items passed, 747 s
    PASS  corners      11 of 11 items passed, 747 s
    PASS  coverage     3 of 3 items passed, 1123 s
    PASS  bench        15 of 15 items passed, 1131 s
    PASS  macros       7 of 7 items passed, 1136 s
    PASS  routing      6 of 6 items passed, 1342 s
    PASS  power        3 of 3 items passed, 1588 s
    PASS  exceptions   3 of 3 items passed, 2205 s
    PASS  constrained  19 of 19 items passed, 2205 s
    PASS  clocks       10 of 10 items passed, 2205 s
    PASS  sdc          20 of 20 items passed, 2207 s
    PASS  ir           2 of 2 items passed, 2456 s
    PASS  drc          3 of 3 items passed, 2608 s
    PASS  gatesim      24 of 24 items passed, 2901 s
    PASS  mutants      2 of 2 items passed, 3037 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures before and after are listed below. Slack is sign-off's
over both modes and the SS, TT and FF corners. The clock slew is the
largest at a register clock pin at TT on the routed layout, and the
insertion that of the slice's view at SS.

=========================================  ==============  ==============  ==============
Figure                                     S14             S15             S16
=========================================  ==============  ==============  ==============
die um                                     181.440 x       158.544 x       158.544 x
                                           88.560          101.520         101.520
die area um2 (goal at most 16,100)         16,068          16,095          16,095
die aspect                                 2.05 to 1       1.56 to 1       1.56 to 1
utilization, routed                        62.03%          61.17%          61.46%
setup slack                                35.3 ps         11.0 ps         23.7 ps
hold slack                                 5.7 ps          7.8 ps          7.3 ps
router DRC                                 0               0               0
clock pin insertion at SS                  331 ps          231 ps          229 ps
mean clock arrival at SS (sign-off)        n/a             216.9 ps        215.6 ps
register clock slew at TT                  67.3 ps         n/a             43.0 ps
sign-off drop                              0.29%           0.24%           0.24%
project drop check, slice alone            0.70, 0.74%     0.32, 0.39%     0.31, 0.33%
sign-off power                             81.3 mW         82.1 mW         82.2 mW
=========================================  ==============  ==============  ==============


5. Unchecked
============

The project's own drop check and its power figures need the routed top
and its simulation, and were not run on S16; only the check on the slice
alone stands for them. The top has not been built with S16's views, so
the M4.W.3 markers of the top and its clock balance against 229 ps of
slice insertion are not yet confirmed there. The DRC deck ran on 36 of the
slice's 176 windows. The Floorplan document's section 3 still gives the
core M5 pitch of 2.16 um, which the top keeps, and section 1.6 gives the
slice's own.
