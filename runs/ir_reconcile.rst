.. ---------------------------------------------------------------------------
.. ir_reconcile.rst    Project IR check against sign-off, new top grid
.. ---------------------------------------------------------------------------

================================
IR drop of the check and sign-off
================================

1. Causes
=========

Sign-off read 11.3% (VDD) and 9.5% (VSS) on the routed top T20, worst at
slices 1 and 3, where the project's check read 5.01% and 4.70%. On the
routed slice S14 sign-off read 0.29% and the check 0.68%. T20's layout is
no longer in the build folder, so the top was compared on the placed top of
the reworked floorplan, with the grid of T20 rebuilt on it. The causes
are listed below, largest first.

Power
    Sign-off puts 8.0 mW on each SRAM (its Liberty power of 5.5 mW plus the
    2.5 mW that the limits file adds) and 17.2 mW on the slice's cells,
    81.3 mW in all. The check put 3.1 mW on each SRAM (1.25 times 2.5 mW)
    and 30.1 mW on the cells, 55.1 mW. At the top sign-off counts each
    slice at its own 81.3 mW, the check at 55.1 mW. On the placed top that
    is 566 mW against 428 mW. With sign-off's instance power the check's
    slice figure falls from 4.73 mV to 2.77 mV, and the top's drop at the
    slices rises from 2.90% to 4.25%.

Feed points
    The check fed each top bump as a 16 um pad, taking every M9 node under
    it. Sign-off was given three points 6 um apart on the one strap of the
    rail under the pad, and the south VDD row reached the straps at one
    point only, since pdngen ended them at y = 19.03 um. With the same
    power, the points raised the top's drop at the slices from 4.25% to
    5.10% (VDD) and from 4.27% to 5.15% (VSS).

Resistances
    None. The check's 0.01 for M8 and M9 is in the library's unit, kohm
    per um, so the database held 0.400 ohm/sq at their 40 nm width. Read
    back in the check's session, M1 to M7 and V1 to V8 held exactly the
    kit's values that sign-off sets. Only V9 differed (0 against 6.3 ohm),
    and no layout has V9.

Solver
    With sign-off's instance power and resistances, the check reads
    2.77 mV on the slice where sign-off reads 2.00 mV, at the same cell
    (``clkbuf_sram12102`` at 35.26, 38.61 um). Per instance the check
    reads 10% more at the median. All three of the check's source settings
    gave the same figure, so the pins are the sources in both. This part is
    not traced.

The drop at the slices in sign-off's terms is split by level below. Each
figure is the fall when the named layers and the cuts above them are made
ideal, from the top down, on the placed top.

==================================  ==========  ==========  ==========  ==========
Level                               T20 grid    T20 grid    New grid    New grid
                                    VDD %       VSS %       VDD %       VSS %
==================================  ==========  ==========  ==========  ==========
feed points to M8 (M9, V8)          2.21        3.78        0.54        0.85
M8 and V7                           1.07        0.89        0.07        0.10
M7 and V6                           1.08        0.82        0.09        0.08
M6 down to the slice's pins         0.31        0.32        0.31        0.32
all, at the slice nodes             4.67        5.81        1.01        1.35
==================================  ==========  ==========  ==========  ==========

Sign-off's voltage files hold only the cells' M1 pins, so nothing below the
slice's pins is split here. The slice's own drop runs from its M6 pins to
M1 and is 0.40% with sign-off's power in the check (0.29% in sign-off).

2. Fix
======

The check now sets every layer and cut to the kit's value on the database
and prints them (``IR resistances: M1 1.268 M2 0.832 ...``). The top is fed
at the feed points that ``flow/bump_sources.py`` writes into the sign-off
configuration, written by the check from the layout that it reads. Each
bump feeds every strap of its net under its pad, at points 4 um apart over
the pad's length, and the rows start at the north edge. ``make ir-flat``
adds each slice's own drop to the top's drop at that slice and judges the
sum against 3% per rail.

The top's upper grid became M8 at 2.0 um on 6.4 um and M9 at 1.76 um on
5.556 um, with M7 kept at 0.544 um on 10.8 um and M7 straps of 0.544 um on
2.16 um over each SRAM. The trials on the placed top are listed below, in
sign-off's terms, with the worst outside the clock root gates. Trials
without the final feed points used three points 6 um apart on each strap
under a pad.

==========================================================  =========  =========  =========  =========
Upper straps (layer width pitch), feed points               Slices     Slices     Top cells  Top cells
                                                            VDD %      VSS %      VDD %      VSS %
==========================================================  =========  =========  =========  =========
M7 0.544 10.8, M8 1.6 25, M9 1.6 16.68, three points        5.10       5.15       n/a        n/a
M7 0.544 10.8, M8 2.0 7.2, M9 2.0 7.14, centred rows        1.56       1.21       1.58       2.89
same, rows 8.7 um further north                             1.59       1.57       1.77       2.23
M7 0.544 5.4, M8 2.0 6.0, M9 1.76 5.556, rows north         1.22       1.05       1.24       1.64
M7 0.544 10.8, M8 2.0 7.2, M9 2.0 7.14, SRAM M7, rows N.    1.59       1.57       1.34       1.67
M7 0.544 16.2, M8 2.0 6.4, M9 1.76 5.556, SRAM M7, final    1.54       1.81       1.07       1.40
  feed points
M7 0.544 10.8, M8 2.0 6.4, M9 1.76 5.556, SRAM M7, final    1.01       1.35       1.05       1.38
  feed points (chosen)
==========================================================  =========  =========  =========  =========

Before and after, on the same placed top, the figures are listed below.
Sign-off's terms are its power and its feed points; the derated load is
the project's 1.25 times full load.

======================================  ===========  ===========  ===========  ===========
Figure                                  Before VDD   Before VSS   After VDD    After VSS
======================================  ===========  ===========  ===========  ===========
check as it was, worst                  12.15        13.00        n/a          n/a
check as it was, at the slices          2.90         2.91         n/a          n/a
sign-off's terms, at the slices         4.67         5.81         1.01         1.35
sign-off's terms, top cells             5.59         5.69         1.05         1.38
1.25 x, at the slices                   3.19         3.96         0.69         0.94
1.25 x, flat to the slices' cells       3.86         4.64         1.36         1.62
1.25 x, worst of all cells              12.43        12.39        10.26        10.27
======================================  ===========  ===========  ===========  ===========

The last row is the clock root gates. The check's report of the new grid
reads::

    swb_top    VDD       71.83   10.26      2.0  u_xbar.queue\[1\].u_queue.u_row_gate.u_gate.high_drive.gate_cell (352.6, 142.3)
    swb_top    VSS       71.86   10.27      2.0  u_xbar.queue\[1\].u_queue.u_row_gate.u_gate.high_drive.gate_cell (352.6, 142.6)
    IR FAIL worst 71.83 mV (10.26%, limit 3.0%) at u_xbar.queue[1].u_queue.u_row_gate.u_gate.high_drive.gate_cell (352.6, 142.3)

3. Open
=======

* Every top figure is an estimate from a placed layout, without a clock
  tree. The ten clock root gates carry their clock nets' switching in one
  cell each and drop 8.3% (sign-off's terms) to 10.3% (1.25 times) in the
  rails around them, with M7 to M9 ideal still 7.9%. The upper grid does
  not reach that, so ``make ir`` and ``make ir-flat`` fail on the placed
  top. The routed top must show whether the tree removes it.
* The figures without the root gates leave out the cells within 10 um of
  them. That radius was chosen by hand.
* The solver difference on the slice (2.77 mV against 2.00 mV) is not
  traced.
* The slice still misses 0.4% in the check (0.68% at 1.25 times), and the
  IR table judges 1.25 times against the full-load limits.
* pdngen left five M7 to M8 connections out at the north edge (PDN-0110)
  and removed one floating M7 piece there (PDN-0200). Neither DRC nor
  routing was run on the new grid, and the M7 straps over the SRAMs take
  M7 tracks there that the router has not yet been asked to do without.
* The sign-off feed points were written from the placed layout with the
  new grid. ``make bump-sources`` must write them again from the next
  routed top.
