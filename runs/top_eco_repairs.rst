.. ---------------------------------------------------------------------------
.. top_eco_repairs.rst    T57: the ECO stage after T56's sign-off misses
.. ---------------------------------------------------------------------------

=================================================
The ECO stage after T56's sign-off misses (T57)
=================================================

1. Misses of T56
================

T56, the top laid out for the AHB side's reset changes, failed sign-off
checks that T54 had passed, and two listed misses grew. The figures below
are those of the whole sign-off runs (``runs/signoff.csv``) and of the
project's flat timing.

=====================================  ===================  ====================================
Check                                  T54                  T56
=====================================  ===================  ====================================
Hold at FF, both modes                 +2.5 ps              -0.4 ps, ``llc_valid`` to
                                                            ``u_llc_ingress.line_valid``
Setup at TT                            +1.1 ps              -5.1 ps at one endpoint
Slew at SS, both modes                 passed               205.2 ps against 150 ps at four pins
                                                            of one ``test_mode`` net
Setup at SS (listed miss)              -258.2 ps            -263.6 ps
Flat hold at FF (listed miss)          -11.1 ps, 4 paths    -15.3 ps, 12 paths
=====================================  ===================  ====================================

2. Causes
=========

The causes were read from T56's routed database in the router's timer,
one session per question.

* Slew. With ``test_mode`` held at 0, the timer gives the INVx1
  ``_084563_`` no slew at all and its loads 21.8 ps. Released, it reads
  216.7 ps at the INVx1 and 218.1 ps at ``_086014_/A3``, and these four
  pins are the only ones over a limit in the whole top with both mode
  ports free. Every repair of the flow ran with ``test_mode`` held, so
  none of them saw the net. The slice had no such pin.
* Hold at ``llc_valid``. The port budgets count from the registers' mean
  clock arrival as the SDC finds it when it is read. The ECO stage read
  the SDC before the SPEF, so its budgets referred to a register chosen on
  estimated wires. Read again after the SPEF, the budget of ``llc_valid``
  moved by 9.4 ps and its hold slack from +10.4 to +1.0 ps, against
  sign-off's -0.4 ps. The stage had never seen the path as close.
* Flat hold. Flat timing counts the port budgets from the mean arrival of
  every register on the die, the slices' too, which lies before the top's
  own. It read the input paths 14 to 16 ps worse than the top alone on T54
  and T56, and the top had no margin for that at its inputs.
* Setup. The worst path at SS and TT is a transport path: the
  descriptor's sequence number from ``u_desc_table.q2_seq`` to
  ``u_addr_gen.a1_seq``, about 630 ps of buffered wire, whose register
  also feeds the gather unit at the west edge. Its launch clock, behind
  the descriptor table's root gate, arrived 73 ps after the capture clock,
  while the register's own inputs had 362 ps of slack and its clock gate's
  enable 256 ps.
* Setup repair in the ECO stage ran with ``scan_en`` free, as hold repair
  needs. Free, ``scan_en`` puts its tree on paths of one functional cycle
  to every scan enable pin, which no mode has: repair saw -413 ps there
  and stopped after 20 resizes. The clock tree and global route stages
  repair setup with ``scan_en`` free in the same way; they were not
  changed here, because that lays out both levels again (section 6).

3. Changes
==========

All changes are in the ECO stage (``flow/eco.tcl``) and its settings, so
that T57 is the ECO stage rerun on T56's routed database; the slice's ECO
stage finds nothing to repair and copies S20's routed database unchanged.

* Limits are counted and repaired with ``scan_en`` and ``test_mode`` free.
  The stage's summary gives the count as ``mode_limit_pins``, and the flow
  gate fails on it (commit a5a10ce).
* The SDC is read again after each SPEF, and the SPEF once more (a5a10ce).
* A clock gate that clocks only non-port registers, on one of the 20
  worst setup paths, is moved up to two tree levels earlier, while its
  registers' inputs and its enable keep 50 ps (a5a10ce).
* Input port paths get delay cells at their endpoints up to 20 ps of hold,
  where setup leaves 60 ps of room (a5a10ce).
* Setup repair runs with both mode ports held. Up to 200 hold misses of a
  round get delay cells at their endpoints, since repair_timing's margin
  padded 5,977 endpoints for ten misses. A round whose extraction shows a
  hold miss is followed by another (commit 3ef5b28).
* A load pin over its limit behind a cell with no larger size is split by
  a repeater (a5a10ce).

4. Runs
=======

Each run below is the ECO stage on T56's routed database (setup
-263.9 ps and hold +0.5 ps as routed, read with the SDC after the SPEF).
Figures are the stage's own at SS and FF; TT was read in a session of its
own.

============================  ========  ==========  ========  =======  ===========  =====  =======
Run                           Setup SS  TNS ps      Setup TT  Hold FF  Limit pins,  Util%  Cells
                              ps                    ps        ps       modes free
============================  ========  ==========  ========  =======  ===========  =====  =======
T56 (ECO of commit aa29140)   -264.3    -95,437.9   -2.9      +0.5     4            65.13  147,199
Trial of commit a5a10ce       -200.3    -92,878.2   +31.7     +0.5     0            65.38  153,193
T57 (commit 3ef5b28)          -101.7    -76,474.8   +36.9     +0.5     0            65.14  147,232
============================  ========  ==========  ========  =======  ===========  =====  =======

The trial of a5a10ce held ``scan_en`` free for setup repair, which did
nothing on the real paths, and its hold repair put 5,977 delay cells in
for ten misses on shift paths; the utilization rose to 65.38%. T57's first round left one shift-path miss of -4.0 ps,
from ``q2_seq[1]`` into the next scan flop, and its second round mended
it with one delay cell. In T57 the eight clock gate moves gave the
descriptor's Q2 registers 62 to 80 ps of earlier launch, and setup repair
with both mode ports held took the rest. The worst path at SS is now an
element queue's read (``u_xbar.queue[2].u_queue.bank_index``), at
-101.7 ps.

Input hold: 19 delay cells went in, and nine input paths stay under
20 ps, all of them ``gather_req_addr`` into the gather unit's search
register, from 10.4 to 19.9 ps, because the register's D pin also ends a
path from the slot addresses with under 60 ps of setup slack
(``u_gather_unit.search_addr[27]`` misses setup by 31.7 ps there). The
``llc_valid`` path went from +1.0 to +28.1 ps.

A trial with ``repair_timing -recover_power`` after setup repair resized
no cell for power (its report lists a setup table with nothing changed),
ended at -102.6 ps, and was dropped.

5. Sign-off of T57
==================

The slice's whole sign-off run was made first, on S20 (commit 584dbd6,
whose slice layout the ECO stage's changes leave as it was), into the
folder that the top's power, IR and levels checks read. It ended in
SIGNOFF PASS with 29 checks passed and its record compared (setup
+10.9 ps, hold +8.7 ps). The top's whole run on T57 (commit 3ef5b28,
``signoff run --record``, 10,463 s with eight jobs) followed and ended in
SIGNOFF FAIL with 25 checks passed.

.. code-block:: text

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row swb_top:electrical: remove the row
    OPEN  slack        40 of 42 items passed
          fail setup/func/SS: -0.095998 ns (at least 0), llc_valid to clockgate$_342/ENA; 1692 of 66270 endpoints miss
          fail output_setup/func/SS: -0.026286 ns (at least 0), slice_reset[2].u_sync.second_q$_DFF_PN0_/QN to ch2_valid; 3 of 2571 endpoints miss
    PASS  clocks       16 of 16 items passed
    OPEN  mutants      1 of 2 items passed (25 of 30 caught)
    OPEN  placement    3 of 4 items passed (check_placement range error, tool row)
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL swb_top (not signed off): 25 passed; failed: electrical; open: mutants, placement, slack

Electrical passed every item of slew, capacitance and fanout in both
modes and failed only on T56's pending row, which is removed. The check
was then run alone on the same layout with the row removed (section 5.1).
The figures of the whole run against T56's are listed below.

=================================  ===================  ===================
Figure                             T56                  T57
=================================  ===================  ===================
Setup at SS                        -263.6 ps, 1,802     -96.0 ps, 1,692
                                   endpoints            endpoints
Setup at TT                        -5.1 ps              +34.9 ps
Hold at FF, func and shift         -0.4 ps              +1.6 ps
Channel valid output bound at SS   -25.0 ps             -26.3 ps
Slew at SS, both modes             205.2 ps at 4 pins   within 150 ps
Port register skew                 30.7 ps              31.3 ps
Clock slew at TT                   58.7 ps              58.8 ps
Power                              405.3 mW (alone)     405.25 mW
IR drop                            0.89% (alone)        0.89%
Levels                             failed (alone)       passed
=================================  ===================  ===================

5.1 Electrical alone
--------------------

With T56's row removed from ``signoff/pending``, the electrical check was
run alone on the same layout (``signoff run --only electrical``, its own
output folder, 2,470 s)::

    PASS  electrical   19 of 19 items passed
    SIGNOFF PARTIAL swb_top (not signed off): 1 passed

5.2 Channel valid output bound
------------------------------

The channel valid outputs' bound, one item of the pending slack row, is
1.3 ps worse than on T56. Its path runs from a slice reset synchronizer
through the ``test_mode`` bypass into the slice's forced ``ch_valid``; the
flow's own timer reads it 66 ps worse than sign-off does, through the
slice's timing view, so the stage had no figure to hold it to, and the
cause was not diagnosed further.

5.3 Project checks
------------------

The project's checks on S20 and T57 (``make checks``): reset proof 3 of 3
tasks, scan shift 16 of 16 and 98 of 98 chains, flat setup -118.0 ps at
1,839 endpoints, flat hold -5.6 ps at six input paths in both modes (was
-15.3 ps at 12), power at full load 203.85 mW with quarter load at 51.9%
and idle at 2.5%, IR drop 0.39% in the slice, 1.36% at the top and 1.45%
flat, SLVT 8.2% and 21.8%, flops behind gates 100.0% and 98.3%. A
clean-clone run of ``make ci`` at commit 3ef5b28 passed in 1,873 s, its
ECO and finish figures equal to these, and both final netlists proved
equal to the RTL.

6. Left open
============

* The clock tree and global route stages still repair setup with
  ``scan_en`` free. The fix is the same as in the ECO stage, but it lays
  out both levels again and was not made here.
* T57's utilization, 65.14%, is 0.01 points above T56's 65.13%, from the
  cells of setup repair and the delay cells.
* Flat hold still misses at six ``gather_req_addr`` paths into the gather
  unit's search register (-5.6 ps at worst), whose D pins take no delay
  cell because the slot address path into the same pin has too little
  setup slack. A delay cell on the input's own branch, ahead of the mux
  that the two paths share, would mend it; the ECO stage places its cells
  at endpoints only.
