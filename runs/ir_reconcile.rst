.. ---------------------------------------------------------------------------
.. ir_reconcile.rst    Project IR check against sign-off, new top grid
.. ---------------------------------------------------------------------------

=================================
IR drop of the check and sign-off
=================================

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

4. Routed top T47
=================

4.1 Cause
---------

Sign-off read 4.22% (VDD, slice 3) and 3.65% (VSS, slice 2) on T47 after
its ECO stage, where the check read 1.30% and 1.36%. The feed points are
the same in both (52 VDD bumps with 702 points and 52 VSS bumps with 780,
written by ``flow/bump_sources.py``), and the top cells agree to within
20% once the check is given sign-off's power (worst cell 12.5 mV on VDD
and 7.3 mV on VSS in sign-off, 11.4 mV and 8.5 mV in the check). The
difference lies at the four slices, and it comes from the way sign-off
loads a hardened block.

Sign-off's feed points follow section 3.1 of the floorplan document. VDD
bumps stand in 13 columns from x = 10.8 um to 610.8 um and in rows at y =
47.2, 97.2, 147.2 and 197.2 um, and VSS bumps 25 um further in both
directions (x = 35.8 to 635.8 um, y = 22.2 to 172.2 um). No VDD column
fits in the east 56 um of the die, since its pad would cross the edge, and
the top row of VDD feeds only 3 of the 5 points of each strap, which end
below the die edge. The worst nodes of both rails are slice nodes. The
worst top cells are hold buffers south of slice 3 (VDD, 12.5 mV at y = 1.9
um) and an input queue SRAM in the north row (VSS, 7.3 mV).

Sign-off's current files (``ir/VDD.current.csv`` and ``VSS.current.csv``
of its run) show that each slice draws its own run's power, 82.19 mW or
117.41 mA, at the midpoints of its M6 supply pin shapes. There is one
point for each pin shape, and all of them lie on the slice's centre line
(79.272 um into the slice). On slice 3 the 23 VDD midpoints carry 3.4 to
6.4 mA each and 117.41 mA in all, and no other node of the slice is
loaded. The reported slice node is the midpoint nearest the slice's
centre. The check's solver spreads the same current over every node of
the pins, that is over the V6 landings of every top M7 strap that
crosses them.

The point load costs twice. A pin is 0.288 um of M6 (1.32 ohm per um),
and the nearest V6 landing lies 4.62 um (VDD, slice 3) or 3.16 um (VSS,
slice 2) from the midpoint, so the pin alone drops 16.9 mV and 13.8 mV.
The whole slice current must also reach the two M7 straps beside the
centre line, which draws it sideways through M8 from the bumps. The
landing beside the centre line then sits 11.6 mV (VDD) and 10.5 mV (VSS)
below the supply, against 1.9 mV and 1.5 mV in the check as it was.

The drop at the worst slice nodes is split by layer below. Each segment's
drop is its current in the current file times its resistance (the kit's
sheet resistance over the drawn width, and each via array by its cuts as
the solver splits it), summed along the path of least drop from the feed
points. The sums come within 4% (VDD) and 5% (VSS) of the node voltages
that sign-off reports. The right-hand columns are the project's check with
sign-off's instance power and the slices loaded at their pin midpoints
(section 4.2).

==================================  ===========  ===========  ===========  ===========
Layer                               Sign-off     Sign-off     Check        Check
                                    VDD mV       VSS mV       VDD mV       VSS mV
==================================  ===========  ===========  ===========  ===========
M9 and V8                           1.06         1.14         1.22         0.64
M8                                  7.77         6.61         7.78         6.86
V7 and M7                           2.13         1.84         2.04         2.53
V6                                  0.64         0.86         0.40         0.52
landing beside the centre line      11.59        10.45        11.44        10.53
M6 pin, landing to midpoint         16.90        13.78        22.95        16.71
slice node as reported              29.52        25.53        34.39        27.24
==================================  ===========  ===========  ===========  ===========

The check's pin figure is the rest of its reported node drop, since its
current file lists no segment inside the pin. It reads higher because the
check's solver shares the slice current equally among the midpoints,
where sign-off joins them in one node and lets the better-fed pins take
more.

The drop at each slice follows the distance from its centre line to the
nearest M7 strap of the rail. The slices stand 168.48 um apart, which is
not a multiple of the 10.8 um strap pitch, so every slice sees the straps
at another phase. The figures are listed below, with the check loading the
slices at their midpoints at sign-off's power.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Slice    VDD         Sign-off    Check       VSS         Sign-off    Check
         pin um      VDD mV      VDD mV      pin um      VSS mV      VSS mV
=======  ==========  ==========  ==========  ==========  ==========  ==========
0        4.40        28.76       33.77       1.00        12.05       16.31
1        2.08        21.45       27.95       3.32        23.76       26.09
2        2.24        20.00       27.63       3.16        25.53       27.24
3        4.62        29.52       34.39       0.78        11.00       15.20
=======  ==========  ==========  ==========  ==========  ==========  ==========

Power and feed points account for the rest. Sign-off counts each slice at
82.19 mW, of which 64.07 mW are its eight SRAMs at 8.0 mW each (Liberty
power under the workload plus the 2.5 mW of the limits file) and 18.11 mW
its cells. The check counts a slice at 55.0 mW, which is 1.25 times its
24.0 mW of cells and 2.5 mW for each SRAM. Sign-off takes each feed point as a square as
wide as the M9 strap (1.76 um), the check took 0.1 um. The steps from the
check to sign-off are listed below, as the worst drop of each rail.

==============================================================  =========  =========
Check on T47                                                    VDD %      VSS %
==============================================================  =========  =========
as it was (pins spread, 0.1 um points, 0.423 W)                 1.30       1.36
feed points as squares of the strap width                       1.25       1.30
sign-off's instance power (0.511 W)                             1.85       1.22
slices loaded at their pin midpoints                            4.91       3.89
sign-off                                                        4.22       3.65
==============================================================  =========  =========

The VSS figures of the first three rows are at an SRAM clock buffer of the
top's north row (``clkbuf_sram34289``), and slice 2 reads 0.73% there. The
factor of three at VDD is thus 1.5 from power and 2.3 from the load model
of the slices, and the factor of 2.7 at VSS is almost all load model.

4.2 Change to the check
-----------------------

The check can now load the slices as sign-off does, for comparison.
With ``IR_BLOCK_LOAD=midpoints``, ``checks/ir.tcl`` reads the slice's LEF
with each supply pin shape cut down to a square at its midpoint and puts
the full shapes back as wires of the top's nets, so that the grid is
unchanged and the current enters at the midpoints. The default stays the
spread load (``IR_BLOCK_LOAD=pins``), because a slice feeds its M6 pins
through its own M5 straps along their whole length, which the spread load
follows and the midpoints do not. The feed points are now squares as wide
as the strap under them, as sign-off takes them, and the IR table names
the load model. With the check's own loads of T47 (1.25 times full load)
the two models read as follows::

    IR block load: midpoints of 184 supply pin shapes of hardened blocks
    ...
    swb_top    VDD       23.11    3.30      2.0  slices\[3\].u_slice (586.2, 53.8)
    swb_top    VSS       18.24    2.61      2.0  slices\[2\].u_slice (417.3, 53.4)

    IR block load: every node of the supply pins of hardened blocks
    ...
    IR PASS worst 8.77 mV (1.25%, limit 2.0%) at slices[3].u_slice (586.2, 53.8)
    IR PASS worst 9.07 mV (1.30%, limit 2.0%) at clkbuf_sram34289 (255.4, 200.3)

The flat check with the spread load reads 1.54% on VDD and 1.30% on VSS
against 3%. Sign-off's row in ``signoff/pending`` stays open with its
cause until the slice's LEF describes its pins in pieces (section 4.3).

4.3 Proposed fixes
------------------

Two changes are proposed. Neither is made in the flow.

The slice's LEF should describe each M6 supply pin as pieces of at most
10.8 um, the pitch of the top's M7 straps of one rail, with the metal
unchanged. Sign-off then loads 15 points on each pin, close to the slice's
real draw through its M5 straps along the whole pin. A copy of the LEF cut
in this way gives the figures below. A trial with one more VDD and VSS M7
strap beside each slice's centre line, on the old LEF, read 3.93% and
2.39% in the check at sign-off's power and was dropped.

The limits file adds its 2.5 mW to each SRAM's Liberty power, so sign-off
counts an SRAM at 5.3 to 8.0 mW, where the specification counts it as
2.5 mW. The limits file is locked, so this is left to its owner. The
figures with each SRAM at 2.5 mW and sign-off's power otherwise (slices at
38.11 mW) are listed below.

======================================================  =========  =========  =========  =========
Case                                                    Check      Check      Sign-off   Sign-off
                                                        VDD %      VSS %      VDD %      VSS %
======================================================  =========  =========  =========  =========
T47, 1.25 x full load                                   3.30       2.61       n/a        n/a
T47, sign-off's power                                   4.91       3.89       4.22       3.65
pins in pieces, 1.25 x full load                        1.23       1.30       n/a        n/a
pins in pieces, sign-off's power                        1.82       1.22       0.92       1.04
SRAMs at 2.5 mW, sign-off's power                       2.28       1.80       n/a        n/a
pins in pieces, SRAMs at 2.5 mW, sign-off's power       0.85       0.80       n/a        n/a
======================================================  =========  =========  =========  =========

One sign-off run (``--only ir``) was made on T47 with the cut LEF in
place of the slice's own, the DEF, power and feed points unchanged. Both
rails pass, and the worst nodes move from the slices to the input queue's
SRAMs in the top's north row::

    drop/VDD  pass  0.92029 % (at most 2), 6.44 mV at u_input_queue.data_column[1].u_column.macro (235.3, 188.88)
    drop/VSS  pass  1.0351 % (at most 2), 7.25 mV at u_input_queue.data_column[2].u_column.macro (261.22, 188.88)

The slice nodes read 2.0 to 3.8 mV (VDD) and 2.1 to 2.5 mV (VSS) there,
against 20.0 to 29.5 mV and 11.0 to 25.5 mV with the slice's own LEF. The
check reads more on the same abstract (1.82% and 1.22%), because its
solver gives every piece an equal share, where sign-off's single node
lets the pieces near the bumps draw most of the current. The drop of the
real slice lies between the two, since its own grid joins the pins through
M5. Sign-off's figure thus rests on its model of a block, and the check
gives the higher of the two.

4.4 Not run
-----------

* The check's loads come from the power runs on an earlier write of T47's
  final layout, before its ECO stage was run again. The power runs were
  not repeated, and every instance with power in them is in the final
  layout.
* The cut LEF is a copy in the build folder, not written by the views
  flow. The slice's views and its sign-off were not rerun with it, the top
  was not rebuilt with it, and sign-off's ``macros`` check (the LEF against
  the layout) was not run. The sign-off run with it failed only on its
  pending row, under which nothing failed.
* The layer split rests on via resistances estimated from the cuts of
  each array, as the solver splits it.
* The flat check with the midpoints load was not run as a make target.
  Its script, run on the same voltage files, adds each slice's own drop
  to the top's drop at the slice's centre midpoint and reads 3.58% on VDD
  and 2.89% on VSS against 3%::

      IR FAIL worst 25.09 mV (3.58%, limit 3.0%) at slices[3].u_slice/clkbuf_4_11__f__09573_ (626.9, 71.6)
      IR PASS worst 20.22 mV (2.89%, limit 3.0%) at slices[2].u_slice/clkbuf_4_10__f__09573_ (465.5, 29.2)

4.5 Pin pieces in the views flow
--------------------------------

The views stage now writes each M6 supply pin of the slice's LEF as
pieces of 10.8 um, with the metal unchanged. A first trial cut the pins
into abutting pieces (346 VDD and 344 VSS pieces in place of 24 and 23
pins), and the top built to its power grid stage on it differed from T47
at 138 of its 6,100 M6 to M7 via arrays. Where a cut fell under one of the
top's M7 straps, the grid got one narrower array on one piece only (4 by 4
to 4 by 6 cuts in place of 4 by 7). The top's straps cross the four slices
at four different phases, since the slices stand 168.48 um apart and the
straps repeat every 10.8 um per rail, so no single set of cuts clears
them all.

Each piece therefore reaches 0.6 um past its neighbour's end, more than
half the 0.544 um width of an M7 strap, so that every crossing lies wholly
inside one piece. With these pieces the top's power grid equals T47's
array for array, and the top rebuilt from synthesis on the new LEF gave
T47's ``final.def``, ``final.v`` and ``final.spef`` to the byte. Only the
slice's LEF changed.

Sign-off's checks of the power grid and the macros were run on that build
(``--only ir,macros -j 2``, ``build/signoff/lef_ir`` of its clone). The
macros check passed all 15 items, the LEF's pins against the GDS among
them, and IR drop passes on both rails, failing only because the pending
row of the top's IR then had nothing under it::

    drop/VDD  pass  0.77071 % (at most 2), 5.39 mV at u_input_queue.data_column[1].u_column.macro (235.3, 188.88)
    drop/VSS  pass  0.87014 % (at most 2), 6.09 mV at u_input_queue.data_column[2].u_column.macro (261.22, 188.88)

The worst nodes are now the input queue's SRAMs in the top's north row.
This figure rests on sign-off's model of a block, which joins the pieces
in one node and lets the pieces nearest the bumps draw most of the
current. The project's check, which spreads the load over the pins, reads
1.25% and 1.30% at 1.25 times full load on the same layout, and 1.23% and
1.30% with an equal share for each piece (section 4.3).
