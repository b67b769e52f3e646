.. ---------------------------------------------------------------------------
.. signoff_slice.rst    Whole sign-off runs of the slice
.. ---------------------------------------------------------------------------

==========================
Slice sign-off, S12 to S14
==========================

1. Runs
=======

The whole sign-off command was run on three routed slices, one at a time
with four jobs, each in about 40 minutes. The results are listed below.

=====  ============================================================  ====================================
Run    Failed checks                                                 Change that followed
=====  ============================================================  ====================================
S12    design (the reset checker bound into the design), ir (0.60%   reset proof in place of the checker,
       on VDD at the column SRAMs against 0.4%), drc (V0.M1.AUX.3,   SRAM M5 straps
       one marker), mutants (could not build once the checker was
       removed)
S13    drc (V0.M1.AUX.3, one marker at an AOI21x1 pin)               routing from M2
S14    mutants (the pending row had to go: the slice now catches     row removed, run with ``--record``
       enough), record (no row in ``runs/signoff.csv`` yet)
=====  ============================================================  ====================================

The DRC marker in S12 and S13 sat where the router had widened a cell's
M1 pin, so that the cell's own V0 cut no longer matched the M1 width. With
signal routing from M2 the router leaves the cells' M1 alone, and S14 has
no marker in the 36 windows that the deck ran on. The SRAMs' own M5
straps took the static drop from 0.60% to 0.29% of the supply.

2. Verdicts of S14
==================

The check lines of the S14 run are copied below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 25 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  structure    6 of 6 items passed, 29 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 96 s
    PASS  crossings    2 of 2 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  lvs          7 of 7 items passed, 230 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  rtl          6 of 6 items passed, 389 s
    PASS  macros       7 of 7 items passed, 442 s
    PASS  coverage     3 of 3 items passed, 574 s
    PASS  parasitics   3 of 3 items passed, 784 s
    PASS  electrical   19 of 19 items passed, 784 s
    PASS  slack        36 of 36 items passed, 786 s
    PASS  corners      11 of 11 items passed, 786 s
    PASS  bench        15 of 15 items passed, 899 s
    PASS  routing      6 of 6 items passed, 957 s
    PASS  power        3 of 3 items passed, 1162 s
    PASS  ir           2 of 2 items passed, 1790 s
    PASS  exceptions   3 of 3 items passed, 2015 s
    PASS  constrained  19 of 19 items passed, 2015 s
    PASS  clocks       10 of 10 items passed, 2016 s
    PASS  sdc          20 of 20 items passed, 2016 s
    PASS  drc          3 of 3 items passed, 2049 s
    PASS  gatesim      24 of 24 items passed, 2200 s
    FAIL  mutants      2 of 3 items passed, 2348 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL swb_slice (not signed off): 26 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The main figures of that run were 35.3 ps of setup slack and 5.7 ps of
hold slack over both modes and the SS, TT and FF corners, 81.3 mW of power
in sign-off's own estimate, 0.29% of static drop, and 27 of 30 mutants
caught over all modules (19 of 20 in control logic).

3. Recorded run of S14
======================

With the obsolete pending row removed, the same layout was run again with
``--record``, which wrote the run's 31 main figures to ``runs/signoff.csv``
(that file is written by the sign-off command, not by hand). It ended in
SIGNOFF PASS:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 33 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  crossings    2 of 2 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 178 s
    PASS  rtl          6 of 6 items passed, 390 s
    PASS  grid         7 of 7 items passed, 408 s
    PASS  coverage     3 of 3 items passed, 637 s
    PASS  parasitics   3 of 3 items passed, 726 s
    PASS  electrical   19 of 19 items passed, 726 s
    PASS  corners      11 of 11 items passed, 727 s
    PASS  slack        36 of 36 items passed, 728 s
    PASS  routing      6 of 6 items passed, 868 s
    PASS  bench        15 of 15 items passed, 869 s
    PASS  macros       7 of 7 items passed, 885 s
    PASS  power        3 of 3 items passed, 1074 s
    PASS  ir           2 of 2 items passed, 1233 s
    PASS  exceptions   3 of 3 items passed, 1700 s
    PASS  constrained  19 of 19 items passed, 1700 s
    PASS  clocks       10 of 10 items passed, 1700 s
    PASS  sdc          20 of 20 items passed, 1701 s
    PASS  drc          3 of 3 items passed, 1742 s
    PASS  gatesim      24 of 24 items passed, 2008 s
    PASS  mutants      2 of 2 items passed, 2136 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Later runs of the slice are held within 2% of those figures by the record
check.

4. Unchecked
============

The DRC deck ran on 36 of the slice's 171 windows, as the command draws
them, and treats the SRAMs as black boxes with their LEF pins. The kit has
no LVS deck, so LVS traced the GDS's metal to the cells' pins without
extracting devices, and no antenna rule exists to check.
