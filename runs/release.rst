.. ---------------------------------------------------------------------------
.. release.rst    Clean-checkout sign-off of S16 and T47
.. ---------------------------------------------------------------------------

=====================================
Clean-checkout sign-off of S16 and T47
=====================================

1. Run
======

``make signoff`` was run on a fresh clone of commit 28b57d8, with an empty
build folder and an empty HOME, and the two levels were rebuilt from
synthesis to GDS and their hand-off views. The rebuild reproduced S16 and
T47 after its ECO stage to the byte (``final.def``, ``final.v`` and
``final.spef`` of both levels equal those of the earlier builds), so every
figure of the run table for those two layouts stands.

The target was started with ``SIGNOFF_OPTIONS="--release --record"``.
Sign-off refuses that pair ("CI and releases compare figures with the
record; write it in a run of your own"), so both sign-off runs stopped at
once with SIGNOFF ERROR, and the target went on to the project's checks,
which ran in full. The two sign-off runs were then made by hand in the
same clone and build folder with ``--record`` alone and ``-j 6``, the
slice first, since the top's configuration reads the slice's report. The
Makefile comment now says that the two options go one at a time.

The first run of the top stopped after 20 minutes, when the machine's disk
filled during its mutant step ("OSError: [Errno 28] No space left on
device"). It was started again from the beginning.

2. Slice
========

The slice's whole run ended in SIGNOFF PASS after 1,700 s, with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. Its figures were written to ``runs/signoff.csv``. Against the
figures recorded from S16 before, the setup slack (23.7 ps), hold slack
(7.3 ps), cell area and power are unchanged, and the testbench figures
added since then were recorded for the first time.

3. Top
======

The top's whole run was made with the slice's abstract of that commit,
before its supply pins were written in pieces. The checks are listed below
with the time at which each ended.

============  ========================================================  ==========  =======
Check         Result                                                    Verdict     Time s
============  ========================================================  ==========  =======
lock          2 of 2 items                                              pass        0
size          2 of 2 items                                              pass        62
structure     7 of 7 items, 8 constant outputs and 1 unread input       pass        85
              listed
bench         16 of 16 items                                            pass        107
design        14 of 14 items                                            pass        124
coverage      3 of 3 items                                              pass        222
equiv         6 of 6 items                                              pass        375
placement     ``check_placement`` stopped with its range error          open, tool  942
grid          7 of 7 items                                              pass        1,096
gatesim       24 of 24 items                                            pass        1,268
rtl           7 of 7 items                                              pass        1,458
lvs           7 of 7 items                                              pass        1,586
crossings     11 of 11 items                                            pass        1,844
mutants       23 of 30 caught, 26 needed                                open        2,622
drc           no judged marker on 282 of 1,407 windows; the pending     fail        4,747
              row of T20's markers had nothing under it
electrical    19 of 19 items                                            pass        5,203
parasitics    3 of 3 items                                              pass        5,207
slack         setup -296.0 ps at SS, -36.6 ps at TT, ``ch1_valid``      open        5,214
              output -57.3 ps; hold passes
corners       11 of 11 items                                            pass        5,214
power         4 of 4 items                                              pass        5,592
ir            4.22% on VDD and 3.65% on VSS against 2.0%                open        8,574
exceptions    3 of 3 items                                              pass        10,651
constrained   19 of 19 items                                            pass        10,652
clocks        port register skew 43.2 ps against 37.0 ps at one of 708  fail        10,652
              port registers, the other 15 items pass
sdc           21 of 21 items                                            pass        10,654
macros        15 of 15 items                                            pass        10,823
routing       6 of 6 items                                              pass        11,624
levels        1 of 1 item                                               pass        0
goals         2 of 2 items, die area 136,781 um2 against 137,000 um2    pass        0
============  ========================================================  ==========  =======

The run ended after 3 hours and 13 minutes in SIGNOFF FAIL: 23 checks
passed, DRC and clocks failed, and mutants, placement, IR drop and slack
failed only on their pending rows. Its 38 figures for the top (setup
slack -296.0 ps, hold slack +0.6 ps, die area 136,781 um2, sign-off power
511.3 mW among them) were written to ``runs/signoff.csv`` in place of
T20's.

The DRC item fails because its pending row, written for T20's 518
markers, had nothing left under it. The row was removed after the run.
The IR figures are those of the slice's earlier abstract. With its supply
pins in pieces the same layout reads 0.77% and 0.87% in sign-off's checks
of IR drop and macros, run alone (``ir_reconcile.rst``, section 4.5), and
that pending row was removed too. The clock skew item is now a pending
row of its own. With both rows removed and that one added, the same
layout would end in SIGNOFF OPEN, every failure on the pending list, which
has not been shown by a run.

4. Project checks
=================

The checks of ``make checks`` ran on the rebuilt layouts and passed, with
the rows below open against their entries in ``signoff/pending``.

==============================  ==========================================  ==========
Check                           Result                                      Verdict
==============================  ==========================================  ==========
reset stage proof               both levels                                 pass
scan shift                      slice 16 of 16 chains, top 98 of 98         pass
flat timing, func, SS setup     -320.0 ps, 2,979 of 151,039 endpoints       open
flat timing, func, FF hold      +2.6 ps                                     pass
flat timing, shift              +3,690.6 ps setup, +2.6 ps hold             pass
SLVT share                      slice 10.3%, top 20.5%                      pass
flops behind clock gates        slice 100.0%, top 97.9%                     pass
utilization                     slice 61.46%, top 66.81%                    open
routing layers, channels        as specified, 9.94 to 10.32 um              pass
SRAMs selected while idle       none of 43                                  pass
idle power                      2.2% of full load                           pass
quarter-load power              57.6% of full load                          open
IR drop at 1.25 times           slice 0.28%, top 1.30%, flat 1.58%          pass
==============================  ==========================================  ==========

5. Release runs
===============

``signoff run --release`` was not made at either level. The slice's would
compare its figures with the record that its run above wrote, and the
top's cannot pass while items of ``signoff/pending`` are open. Both are
left for the rebuild that merges the quarter-load power changes of
``quarter_power.rst``, since that rebuild replaces both layouts.
