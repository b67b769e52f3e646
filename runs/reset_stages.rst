.. ---------------------------------------------------------------------------
.. reset_stages.rst    Reset stages, lane budgets and scan flop sizing
.. ---------------------------------------------------------------------------

==========================================
Reset stages, lane budgets and flop sizing
==========================================

1. Cause
========

T9 missed the clock by 177.3 ps on two groups of paths that the floorplan
could not mend. The one-cycle bound from the ``rst_n`` pin to the seven
handshake outputs left 185 to 260 ps for wire to pins up to 600 um apart
(design review finding S7), and each ``chK_ready`` port drove both its
slice and a counter tap 88 um above it, while the slice needed the pin
370 ps before the clock.

2. Changes
==========

The changes below went in one after the other. Each run started from
synthesis.

=====  ======  =================================================================  ========  ==========
Run    Level   Change                                                             WNS ps    TNS ps
=====  ======  =================================================================  ========  ==========
S8     slice   two reset stages in the slice, ``channel_write`` pin                9.1       0.0
T10    top     two reset stages in the top, bound of two cycles on ``rst_n`` to   -36.8     -578.4
               the outputs, counter taps removed, views of S9
S9     slice   lane data and masks at 250 ps, their spine registers free          -1.5      -1.5
S10    slice   scan flops may be sized and change threshold after the swap        8.6       0.0
T11    top     as T10, views of S10, scan flop sizing, x-free array reads         -23.6     -164.3
=====  ======  =================================================================  ========  ==========

With the reset stages, no register behind a handshake port is cleared at
the first two edges after the assertion, so the bound became two cycles
(1481.4 ps) and the reset paths left the failing list. A checker bound
into the top and every slice asserted the stages in every bench run. It
failed at edge 2 of ``test=reset_core`` on a copy of the RTL with one top
stage removed. Sign-off's design check then failed the bench for reaching
inside the design, so a proof (``checks/reset_stages.sv``, ``make
reset-proof``) replaced the checker. It proves both levels in about 6 s
and fails on a copy of the slice with one stage removed.

In T10 the worst paths were the spine registers of the search keys into
the slices' ``lane_addr`` pins (-36.8 ps). The spine flop was an SDFHx1
with 97.6 ps of clock-to-output and an INVx1 behind it, because the scan
swap puts SDFHx1 everywhere and the list of cells that repair may not use
held every scan flop. From S10 on, repair may size scan flops and change
their threshold voltage, and the key paths met in T11.

::

    T10  spine_lane[1][16] SDFHx1 QN 97.6, INVx1 49.3, pin at 150.6,
         required 113.8 (slice setup 604.9 ps)             slack -36.8

3. Paths after the changes
==========================

The worst paths of T11 are listed below. 19 endpoints fail.

=======================================================================  ========  =================================
Path                                                                     Slack ps  Cause
=======================================================================  ========  =================================
``gather_req_valid`` to ``u_gather_unit.ready_q``                        -23.6     port to the outstanding count,
                                                                                   three buffers of wire
``llc_valid`` to ``u_llc_ingress.occupancy``                             -19.4     port to the queue count
``u_xbar.queue[K].first_lane`` to ``bank_index``                         -19.0     head forecast to the bank rows
``u_xbar.queue[K].row_busy`` to ``head_will_empty``                      -7.9      forecast of the next head row
=======================================================================  ========  =================================

T11 is within the goal of -37 ps (5% of the period) at SS after
placement, with ideal clocks. Slice S10 meets the clock at +8.6 ps.

4. What was not checked
=======================

Only one seed was placed. No clock tree was built and nothing was routed,
so hold (-3.1 ps slice, -9.6 ps top) still rests on ideal clocks. The slice
aspect is still 2.1 to 1.
