.. ---------------------------------------------------------------------------
.. release.rst    Clean-checkout sign-off runs of the release
.. ---------------------------------------------------------------------------

===========================================
Clean-checkout sign-off runs of the release
===========================================

1. S20 and T54 at cd154c0
=========================

1.1 Run
-------

``make signoff`` was run with ``SIGNOFF_OPTIONS=--record`` and
``SIGNOFF_JOBS=6`` on a fresh clone of commit e2e863e, with an empty
build folder and an empty HOME. Both levels were rebuilt from synthesis to
GDS and their hand-off views, and the rebuild reproduced S20 and T54 after
its ECO stage to the byte (``final.def``, ``final.v`` and ``final.spef`` of
both levels equal those of the runs in ``core_sizing.rst``).

Three things then went wrong, each on the top.

* A clean-clone CI run of the same commit failed at the check of the bump
  feed points, because the top's sign-off configuration still held the
  feed points of T53's wider die. They were written again from T54's
  routed DEF (commit f5cfd65), and CI then passed on a clean clone of
  f5cfd65 in 25 minutes. The top's run, started with the stale feed
  points, was stopped and started again on f5cfd65 in the same clone.
* That run failed its crossings check, 10 of 11 items (section 1.3). An
  entry was added for the cause (commit cd154c0), and the crossings check
  alone on T54 then passed 12 of 12 items in 358 s.
* The machine's disk filled at about 02:00, and the top's run, then past
  gatesim, and a release run of the slice both stopped with "OSError:
  [Errno 28] No space left on device". The power simulations' caches of
  two builds and the build folders of earlier runs had taken the space.
  They were removed, and the top's whole run was started again on
  cd154c0 in the same clone, with the slice's report of the first run.

1.2 Slice
---------

The slice's whole run ended in SIGNOFF PASS after about 1,500 s, with 28
checks
passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. Its figures were written to ``runs/signoff.csv`` in place of
S16's. Its main figures are listed below.

==========================  ======================================
Figure                      Value
==========================  ======================================
setup slack at SS           +10.9 ps (+0.6 ps in the flow)
hold slack                  +8.7 ps
IR drop, VDD and VSS        0.17% and 0.20% against 0.4%
port register skew          20.5 ps at SS against 37.0 ps
clock slew at TT            46.3 ps against 60 ps
mutants                     26 of 30 caught, 3 others equivalent
sign-off power              65.4 mW
die area                    15,538.3 um2 against 16,100 um2
==========================  ======================================

1.3 Top
-------

The top's whole run on cd154c0, with ``-j 6`` and ``--record``, ended
after 3 hours and 8 minutes in SIGNOFF OPEN: 26 checks passed, and slack,
mutants and placement failed only on their rows of ``signoff/pending``.
Its 38 figures were written to ``runs/signoff.csv`` in place of T47's.
The checks are listed below with the time at which each ended.

============  ========================================================  ==========  =======
Check         Result                                                    Verdict     Time s
============  ========================================================  ==========  =======
lock          2 of 2 items                                              pass        0
size          2 of 2 items                                              pass        55
structure     7 of 7 items                                              pass        88
bench         16 of 16 items                                            pass        93
design        14 of 14 items                                            pass        125
coverage      3 of 3 items                                              pass        206
equiv         6 of 6 items                                              pass        330
rtl           7 of 7 items                                              pass        1,441
gatesim       24 of 24 items                                            pass        1,668
crossings     12 of 12 items                                            pass        1,808
grid          7 of 7 items                                              pass        2,394
mutants       24 of 30 caught, 26 needed; 16 of 20 in control logic     open, tool  2,729
lvs           7 of 7 items                                              pass        4,087
electrical    19 of 19 items                                            pass        4,659
slack         setup -258.2 ps at SS (3,138 of 66,106 endpoints),        open        4,666
              ``ch0_valid`` output -99.9 ps at SS; TT and hold pass
corners       11 of 11 items                                            pass        4,666
drc           no judged marker on 278 of 1,386 windows                  pass        4,722
power         4 of 4 items, 406.9 mW                                    pass        5,048
placement     ``check_placement`` stopped with its range error          open, tool  7,605
exceptions    3 of 3 items                                              pass        9,868
clocks        16 of 16 items, port register skew 30.2 ps, clock slew    pass        9,869
              58.6 ps at TT
constrained   19 of 19 items                                            pass        9,870
sdc           21 of 21 items                                            pass        9,873
ir            0.63% on VDD and 0.89% on VSS against 2.0%                pass        10,178
macros        15 of 15 items                                            pass        10,306
routing       6 of 6 items                                              pass        11,268
levels        1 of 1 item                                               pass        0
goals         2 of 2 items, die area 136,430 um2 against 137,000 um2    pass        0
============  ========================================================  ==========  =======

Against T47's run, setup at SS improved from -296.0 to -258.2 ps, setup at
TT now passes (+1.1 ps, -36.6 ps before), hold is +2.5 ps (+0.6 ps), and
the clocks check passes, its worst port register 30.2 ps from the mean
(43.2 ps before), after the ECO stage's repair of port register clocks.
The channel valid outputs' bound from ``slice_hold_n`` misses by 99.9 ps
(57.3 ps before), and
the element queue's read remains the worst setup path.

The crossings check of the first top run failed on ten registers that
take the core reset: ``slice_hold_n[0]`` to ``[3]``, five registers of
``u_cmd_core`` and ``u_reset_control.core_in_reset``.

.. code-block:: text

    FAIL  crossings    10 of 11 items passed, 1511 s
            fail reset/rst_n: rst_n to slice_hold_n[0]: stage 1 of 2 (slice_hold_n[0]) must feed one
            flip-flop of its own clock and nothing else, and feeds ch0_valid, scan_out[67],
            slices[0].u_slice.rst_n, ...

The core reset is ``test_mode ? rst_n : (core_sync_n & ~core_hold)``.
In T47 synthesis mapped that select so that ``test_mode`` at 0 cut
``rst_n`` off, and the check saw no such crossing. In T54, whose top was
synthesized again for the gather unit's load enables, the select is
folded into each register's input logic: ``slice_hold_n[0]`` takes
OA21(test_mode, !test_mode, OA222(...)), whose term C1 of
``Y = X & (rst_n | X)`` still carries ``rst_n`` when ``test_mode`` is 0.
The term has no effect, and the routed netlist proves equal to the RTL,
but case analysis does not cut it, so the check takes each register for
the first stage of a synchronizer. The configuration now lists the path
as an ``other`` crossing in functional mode, with that reason. A
synthesis that keeps the test-mode select as one cell, as the reset
synchronizers are kept, would remove the structure itself, and is left
for the next rebuild of the top.

1.4 Project checks
------------------

``make checks`` ran in full on the same clone and build folder, beside
the sign-off runs, and passed, with the rows below open against their
entries in ``signoff/pending``.

==============================  ==========================================  ==========
Check                           Result                                      Verdict
==============================  ==========================================  ==========
reset stage proof               both levels                                 pass
scan shift                      slice 16 of 16 chains, top 98 of 98         pass
flat timing, func, SS setup     -273.2 ps, 3,236 of 144,272 endpoints       open
flat timing, FF hold            -11.1 ps at 4 endpoints in both modes       open
flat timing, shift, SS setup    +3,305.1 ps                                 pass
SLVT share                      slice 8.2%, top 21.7%                       pass
flops behind clock gates        slice 100.0%, top 97.9%                     pass
utilization                     slice 61.24%, top 65.60%                    open
routing layers, channels        as specified, 9.94 to 10.32 um              pass
SRAMs selected while idle       none of 43                                  pass
idle power                      2.7% of full load                           pass
quarter-load power              51.7% of full load                          open
IR drop at 1.25 times           slice 0.39%, top 1.24%, flat 1.45%          pass
==============================  ==========================================  ==========

The flat hold rows are new with S20 and T54. The port budgets count from
the mean clock arrival of all registers, and in the flat design that mean
takes in the slices' registers, whose gated branches now spread from 87
to 152 ps at FF behind one gate per enable. The whole die's mean then lies
about 49 ps before the top's own, against which the top's flow and
sign-off repair hold, and four input paths (``gather_req_valid`` to three
registers of the gather unit, ``llc_data[34]``) miss by up to 11.1 ps.

1.5 Release runs
----------------

``signoff run --release`` was made on the slice after its whole run, in
the same clone and build folder with its own output folder. It ended in
SIGNOFF PASS with 29 checks passed, the record check among them (40 of
40 figures within their tolerance of those written by the whole run). It
was first stopped by the full disk and then run again. The top's release
run was not made: it cannot pass while rows of ``signoff/pending`` are
open, and its whole run above took the time left.


2. Earlier run: S16 and T47 at 28b57d8
======================================

2.1 Run
-------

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

2.2 Slice
---------

The slice's whole run ended in SIGNOFF PASS after 1,700 s, with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. Its figures were written to ``runs/signoff.csv``. Against the
figures recorded from S16 before, the setup slack (23.7 ps), hold slack
(7.3 ps), cell area and power are unchanged, and the testbench figures
added since then were recorded for the first time.

2.3 Top
-------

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

2.4 Project checks
------------------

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

2.5 Release runs
----------------

``signoff run --release`` was not made at either level. The slice's would
compare its figures with the record that its run above wrote, and the
top's cannot pass while items of ``signoff/pending`` are open. Both are
left for the rebuild that merges the quarter-load power changes of
``quarter_power.rst``, since that rebuild replaces both layouts.
