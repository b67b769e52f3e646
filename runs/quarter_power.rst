.. ---------------------------------------------------------------------------
.. quarter_power.rst    S17 to S19 and T50 to T52: quarter-load power
.. ---------------------------------------------------------------------------

=============================================
S17 to S19 and T50 to T52: quarter-load power
=============================================

1. Cause
========

At quarter load the unit draws 57.6% of its full-load standard-cell power
on the routed layouts of S16 and T47, against the 40% that the
specification allows. The Power and IR drop document, section 4.2, traces
most of the miss to power that does not follow the load. The slice's root
gate is open in 99.5% of the quarter window, and behind it sit 1,451 ICGx1
gates of about six registers each and 530 registers with no gate of their
own (the age matrix, ``touch`` and the per-entry state vectors), all
clocked in every open cycle. At the top the gather unit's scanner and slot
masks load in every cycle at both loads. The four changes of section 4.4
of that document were made for the open check ``power.quarter`` of ``make
power`` and measured, each on its own run.

2. Changes
==========

The runs are listed below. Each went from synthesis to the clock tree
stage. S16 and T47 were rebuilt from the branch point first, by the same
commands, and reached the clock tree figures of their earlier builds
exactly.

====  =====  ===========================================================================
Run   Level  Change
====  =====  ===========================================================================
S16   slice  none, the branch point
S17   slice  2: entry state behind one load enable, the age matrix behind its own
S18   slice  2 and 3: also the gather copies loaded only with a gather valid
S19   slice  1, 2 and 3: also one clock gate per enable, the tree built behind it
T47   top    none, the branch point
T50   top    4: gather unit scanner and slot state loaded only when read
====  =====  ===========================================================================

Change 2 gives the entry flags, ``touch``, ``fresh``, the free-entry FIFO
head and pointers, ``s2_candidate`` and the drain's ``closing`` one load
enable, ``entry_update``. It is the OR of reset, ``issue``, S2 valid, S3
valid, the drain's choice, a non-zero ``closing``, a line waiting at the
channel and a register of the last cycle's release. Each register then
holds exactly the value that it held before, because none of them changes
in a cycle outside that set. The waiting line stands in for the release,
so that ``ch_ready`` stays off the enable. The age matrix is written only
in S2 cycles that allocate (``age_write``). This leaves pairs of entries
that are not both valid unwritten in the other S2 cycles, which the drain
never reads. The hold of a pair without a head entry is written into its
data, because as a per-pair enable synthesis left all 190 bits on the root
clock.

Change 3 loads ``front_gather_copy`` only with a group that carries a
gather, and ``s2_gather_line`` and ``s2_gather_hit`` only with a gather
valid in S1. Nothing reads them otherwise. ``s2_gather_hit`` was added to
the two named in the proposal, for the same reason.

Change 4 loads the scanner's ``scan_distance``, ``scan_code`` and
``scan_eligible`` and the step's slot and chunk only in active scan
cycles, and each slot's overlap and entry masks, answers and progress
flags only while the slot is busy or being allocated.

Change 1 is made in the slice's clock tree stage, not in synthesis.
Synthesis still splits each enable over ICGx1 gates of about six
registers, which the stage used to deal out by place into groups of 20 um
or less (``gate_span``). With ``gate_merge`` set, all registers of one
enable now go behind its first gate, the other gates are removed, and the
tree builder builds a tree behind each gate. Gates are grouped by the net
ahead of the buffers and inverters that placement put on their enable and
scan enable pins, and those buffers are removed where they drive nothing
more. A first version keyed on the nets themselves kept 1,264 gates, and
one that followed buffers alone kept 979. A higher limit on the registers
behind one gate in synthesis was also tried. Up to 512 it still capped
gates at 32 registers (371 gates), and at 4,096 it kept the multiplexers
of 1,014 bits whose enables it judged late, so synthesis was left as it
was. The top keeps its gates dealt out by place.

3. Method
=========

The figures of sections 4.1, 4.2 and 4.4 are from the clock tree database
(``7_cts.odb``) of each run, written out as DEF (``read_db`` and
``write_def``) beside the level's other layouts. The power flow read it
with ``POWER_STAGE_SLICE`` and ``POWER_STAGE_TOP`` naming that file and
with the placement's parasitic estimate, since the stage has no
extraction. The routed figures read the finish stage's DEF and SPEF. Each
set of runs went to a folder of its own, with ``POWER_JOBS=3``. S19's
set, for example, was run as follows.

.. code-block:: text

    make power POWER_STAGE_SLICE=cts_c1 POWER_STAGE_TOP=cts_c4 POWER_DIR=build/power_c1

The DEF files and folders of each run are listed below.

==========  ==================================  ========================
Layout      DEF in ``build/LEVEL/``             Power folder
==========  ==================================  ========================
S16         ``cts_base.def``                    ``build/power_base``
S17         ``cts_c2.def``                      ``build/power_c2``
S18         ``cts_c3.def``                      ``build/power_c3``
S19         ``cts_c1.def``                      ``build/power_c1``
S19 routed  ``final.def``                       ``build/power_c1_final``
T47         ``cts_base.def``                    ``build/power_base``
T50         ``cts_c4.def``                      ``build/power_c4``
T51         ``cts_t51.def``                     ``build/power_t51``
T51 routed  ``final_t51.def``                   ``build/power_final``
T52 routed  ``final.def``                       ``build/power_head``
==========  ==================================  ========================

The slice rows of S16 to S18 take the top of T47, those of S19 the top of
T50, and T50's rows the slices of S16, so that each level's figures change
by its own runs alone. T50 and T51 were built on the slice views of S16.
The split into clock network, sequential, combinational and leakage power
is taken from the groups of each run's power report, with the leakage of
all three groups in one column.

4. Results
==========

4.1 Power of the slices
-----------------------

The standard-cell power of the four slices together, in mW at TT, is
listed below for each run and load. The ratio is against the full load of
the same run.

====  ========  =======  ==========  =============  =======  =======  =======
Run   Load      Clock    Sequential  Combinational  Leakage  Total    Ratio
====  ========  =======  ==========  =============  =======  =======  =======
S16   full      34.12    36.23       18.35          0.48     89.18    100%
S16   quarter   30.24    18.00       10.42          0.48     59.14    66.3%
S16   idle      0.17     0.03        0.00           0.53     0.73     0.8%
S17   full      31.12    36.14       18.65          0.47     86.38    100%
S17   quarter   26.96    16.56       10.41          0.47     54.40    63.0%
S17   idle      0.23     0.03        0.00           0.51     0.77     0.9%
S18   full      30.56    35.68       18.14          0.44     84.82    100%
S18   quarter   26.54    16.31       10.31          0.44     53.60    63.2%
S18   idle      0.30     0.03        0.00           0.48     0.81     1.0%
S19   full      16.88    35.68       18.14          0.29     70.99    100%
S19   quarter   9.80     16.32       10.00          0.30     36.42    51.3%
S19   idle      0.28     0.03        0.00           0.34     0.65     0.9%
====  ========  =======  ==========  =============  =======  =======  =======

The slices at quarter load draw 11.20, 8.71, 8.20 and 8.29 mW in S19,
63.1%, 49.0%, 46.2% and 46.7% of their full load, against 75.4%, 64.5%,
62.5% and 62.8% in S16.

4.2 Power of the top
--------------------

The top's standard-cell power in mW at TT is listed below.

====  ========  =======  ==========  =============  =======  =======  =======
Run   Load      Clock    Sequential  Combinational  Leakage  Total    Ratio
====  ========  =======  ==========  =============  =======  =======  =======
T47   full      35.50    41.03       35.10          0.51     112.14   100%
T47   quarter   22.50    16.21       18.24          0.50     57.45    51.2%
T47   idle      1.94     0.93        0.00           0.57     3.44     3.1%
T50   full      37.20    40.01       34.80          0.52     112.53   100%
T50   quarter   24.00    15.20       18.20          0.52     57.92    51.5%
T50   idle      2.26     0.94        0.00           0.58     3.78     3.4%
====  ========  =======  ==========  =============  =======  =======  =======

By instance, the gather unit's registers fall from 1.93 to 0.92 mW at
quarter load and from 1.88 to 0.83 mW at full load, and the clock gate
cells of the top rise by 0.17 mW with 120 more gates. The clock buffers
of the rebuilt top came out 1.37 mW larger at quarter load, 1.47 mW at
full load and 0.32 mW at idle, which takes up the gain. The growth shows
at idle too, so it is taken to come from the new placement rather than
from the change's gates, but no second placement was run to confirm it.

4.3 Routed slice
----------------

S19 was taken on through routing, the ECO stage and the finish, and its
routed layout was measured by the power flow with its extracted
parasitics. S16's routed figures are those of section 3 of the Power and
IR drop document, split by the reports of the same runs. The four slices
together, in mW at TT, are listed below.

====  ========  =======  ==========  =============  =======  =======  =======
Run   Load      Clock    Sequential  Combinational  Leakage  Total    Ratio
====  ========  =======  ==========  =============  =======  =======  =======
S16   full      38.68    36.27       20.66          0.49     96.10    100%
S16   quarter   33.54    18.01       11.54          0.49     63.58    66.2%
S16   idle      0.18     0.03        0.00           0.54     0.76     0.8%
S19   full      20.32    35.69       21.41          0.36     77.78    100%
S19   quarter   11.55    16.34       11.61          0.36     39.85    51.2%
S19   idle      0.29     0.03        0.00           0.41     0.74     0.9%
====  ========  =======  ==========  =============  =======  =======  =======

Each routed slice draws 19.43 to 19.47 mW at full load, against 24.01 to
24.04 mW, and 12.27, 9.54, 8.97 and 9.07 mW at quarter load (63.1%,
49.0%, 46.1% and 46.7%). The routed figures are in
``build/power_c1_final``. The finish stage of S19 reports setup at
+29.5 ps at SS and hold at +2.2 ps at FF, with no pin over a limit, no
router marker and no wiring fault, against +11.6 ps and +7.5 ps for S16.

4.4 Unit, gating and timing
---------------------------

The unit's totals (``make power``), the share of flops behind a clock gate
and the stage's timing at SS are listed below for each run. The gating
share counts flops whose clock comes through buffers from any clock gate,
as the floorplan check does, and in parentheses from a gate of a load
enable, which leaves out the root gates.

====  ==========  ===========  ==========  ============  ===========  =========  =======
Run   Unit full   Unit         Unit        Flops behind  Clock gate   Setup WNS  Hold
      mW          quarter mW   quarter     gates         cells        ps         ps
====  ==========  ===========  ==========  ============  ===========  =========  =======
S16   201.37      116.63       57.9%       100% (94.2%)  1,777        +6.2       +6.6
S17   198.67      111.92       56.3%       100% (99.8%)  1,773        +0.4       +6.0
S18   197.01      111.11       56.4%       100% (99.8%)  1,746        +6.6       +5.1
S19   183.48      94.30        51.4%       100% (99.8%)  113          0.0        +6.1
T47   n/a         n/a          n/a         97.9% (82.9%) 5,957        -175.2     +5.8
T50   n/a         n/a          n/a         97.9% (85.3%) 6,133        -223.2     +1.9
====  ==========  ===========  ==========  ============  ===========  =========  =======

The unit rows of S16 to S18 take the top of T47, and that of S19 the top
of T50. Clock gate cells include the root and unit gates. The 20 slice
flops outside every enable gate are the stage valids and holds, the gather
wait's slot flags, the busy flag, the release register and the response
and credit flags on the root gate, and the wake, reset stage and channel
write registers on the free clock.

5. Timing
=========

Neither change 2 nor change 3 touches the slice's worst paths, which run
from ``lane_addr`` into the lane unit's front register at every run. The
new enables of S17 keep 64.9 ps (``entry_update``) and 202.7 ps
(``age_write``) of slack at their gates, where the slice's worst gate
enable has 15.4 ps. In S19 the gate of ``entry_update`` keeps 59.8 ps
and the worst gate enable 56.4 ps.

Change 1 moves each gate ahead of a tree of its own. A gate's clock pin
then leads its registers by the tree behind it, so a path into an enable
loses that time, while its registers' own paths are as before. The root
tree now drives 112 gates, 16 SRAM pins and the few root-clock registers
instead of 1,745 gates, so it is shallower, and the tree builder gave an
insertion delay of 214 to 232 ps at SS against 233 to 252 ps. Clock wire
grew from 17,302 to 22,402 um, since each enable's tree spans its
registers across the slice. Before repair the stage's worst setup path
was -18.6 ps against -30.0 ps in S18, both from ``ch_ready`` into
``blocked_q``. Repair then brought S18 to +6.6 ps and S19 to 0.0 ps, the
stage's margin. The stage's own summary lines were as follows.

.. code-block:: text

    S18  cts: 1745 clock gates placed among their registers, 207 of them copies
    S19  cts: 112 clock gates placed among their registers, 0 of them copies, 1426 removed

    S19  wns_ps  0.0   tns_ps  0.0   hold_ps  6.1   clock_slew_ps  56.8   utilization_pct  58.21

At global routing S19 was at -2.8 ps, from ``d1_onehot`` to a column
SRAM, with 44 pins over the slew limit on data nets, against +0.9 ps and
14 pins for S16. The repair on extracted wires closed both by the route
stage (section 4.3).

In T50 the top's worst setup paths are in the crossbar's queues and the
reset to the channel valids, as in T47, and its placement was better
(-10.2 against -39.0 ps). The gather unit's new gates keep 317 ps (slot
masks) and 398 ps (scanner) of slack at their enables, and its worst
register, ``resp_q`` from a slice's answer, is at -111.4 ps, a path that
the change does not touch.

6. Checks
=========

The testbench passed all 12 runs after each RTL change, and the four-state
reset check (``make sim-xcheck``) passed after each. The clock tree
databases of S19 and T50 were proved equal to the RTL of this branch in
17 s and 62 s (``make equivalence-slice`` and ``equivalence-top`` with
the stage set to ``7_cts``), and the routed and filled netlists of S19
and T52 in 17 s and 57 s. The scan shift check passed on S19's routed
layout, all 16 chains. The top's
activity in the power runs matched T47's on every net except the scan
chain outputs and their buffers, whose order changed with the slices'
stitching.

Not run: routing, the finish and the routed proof of T50 on S16's views,
the top's scan shift check, flat timing, the power breakdown by register
group, IR drop and sign-off. The scan shift check simulates without
delays, so hold in shift mode across the new gate trees is left to the
layout's timing. Change 1 was tried at the top (section 7) and not made.
The power figures of section 3 of the Power and IR drop document, and the
pending row ``power.quarter``, are those of the routed S16 and T47 and
were left as they are.

7. T51: one gate per enable at the top
======================================

T51 took T50's netlist and placement through the clock tree stage with
``gate_merge`` in place of ``gate_span`` in the top's settings, and on to
the finish on S16's views. It is not in this branch. The 4,116 synthesis
gates that the stage groups by enable became 229, so the top has 643 clock
gate cells against 6,133 in T50, and the same flops as before are behind a
gate (97.9%, and 85.3% behind an enable gate). The top's power in mW at TT
is listed below, from ``build/power_t51`` at the clock tree stage and
``build/power_final`` (with S19's routed slices) as routed.

=======================  =======  =======  =======  ========
Layout                   Full     Quarter  Idle     Quarter
                                                    / full
=======================  =======  =======  =======  ========
T50, clock tree          112.53   57.92    3.78     51.5%
T51, clock tree          90.05    41.82    3.50     46.4%
T47, routed              134.70   69.30    4.41     51.4%
T51, routed and ECO      107.82   50.52    4.39     46.9%
=======================  =======  =======  =======  ========

The top's clock network fell from 37.20 to 17.60 mW at full load and from
24.00 to 8.64 mW at quarter load at the clock tree stage, nearly three
times the estimate of 5.6 mW. With S19 the unit is at 48.6% at the clock
tree stage and at 48.7% routed (185.48 and 90.35 mW), against 57.6% for
S16 and T47.

T51's tree reaches the registers 456 to 730 ps after the clock port at SS,
against 325 to 607 ps in T50, since each gate now heads a tree of its own
behind the unit gates. The routed top proved equal to the RTL in 66 s.
After the ECO stage its setup is -384.5 ps against -320.0 ps for T47, on
the element queue's read as in T47, and its hold is -1.4 ps
(``u_xbar.queue[3].u_transport.lanes`` to ``lane_gather_addr``), which the
ECO stage's hold repair did not clear. The flow gate fails a layout with
negative hold, so the setting was left out. A placement of T50 differed
from T47 by 48 ps of setup at the clock tree stage with no change to the
paths, so T51's setup may well be within that spread, but only a hold
margin for the gated branches or a second placement can show that.

8. T52: the branch as routed
============================

T52 is the top of this branch, with change 4, built from synthesis to the
finish on the views of the routed S19, as continuous integration builds
it. With S19 routed, its power in mW at TT is listed below, from
``build/power_head``, against the routed S16 and T47 of section 3 of the
Power and IR drop document.

=================  =======  =======  =======  ========
Level              Full     Quarter  Idle     Quarter
                                              / full
=================  =======  =======  =======  ========
top, T47           134.50   69.30    4.41     51.5%
top, T52           133.90   70.00    4.94     52.3%
slices, S16        96.10    63.58    0.76     66.2%
slices, S19        77.78    39.85    0.74     51.2%
unit, S16 and T47  230.59   132.89   5.16     57.6%
unit, S19 and T52  211.68   109.85   5.68     51.9%
=================  =======  =======  =======  ========

The top's registers draw 15.42 mW at quarter load against 16.33 mW in T47,
and its clock network 29.20 mW against 26.90 mW, so at the top the change
is again hidden by a larger tree. The routed and filled top proved equal
to the RTL in 57 s. After the ECO stage its setup is -268.1 ps at SS,
against -320.0 ps for T47, from the input queue's ``landing_read_slot``
into the address generator's ``x0_lanes``. Its hold is -1.0 ps at FF on
one endpoint (``u_addr_gen.a2_term`` to ``a3_entry``), which the ECO
stage's hold repair left. T47 met hold at +2.6 ps, and neither path is in
a unit that this branch changed. The flow gate passes S19 and fails T52 on
that hold alone, with its setup and one unconstrained endpoint open as
pending.

9. Remaining gap
================

With all four changes the unit draws 51.4% of full load at quarter load at
the clock tree stage and 51.9% as routed, against 57.6%, so the budget of
40% is missed by 11.4 and 11.9 points. At S19's full load at the clock
tree stage the budget is 73.4 mW, 20.9 mW below the 94.30 mW measured. The
slices reach 51.3% and the top 51.5%, and slice 0, which drains in 45% of
the quarter window, stays at 63.1%.

Most of what is left follows the quarter run's load, which is 39% to 45%
of full load (section 4.1 of the Power and IR drop document). The slices'
sequential power is at 45.7% of full load and their combinational power at
55.1%. The top's is at 38.0% and 52.3%. The clock networks still miss: the
slices' at 58.1%, since the root tree runs whenever the root gate is open,
which is almost always at quarter load, and the top's at 64.5%, with its
gates still of about six registers each. Change 1 at the top would bring
the unit to 48.7% as routed (section 7). Reaching 40%
needs either traffic in the quarter run that is closer to a quarter of the
full-load work, or root gates that close in more of the quarter window.
