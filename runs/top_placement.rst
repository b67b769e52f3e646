.. ---------------------------------------------------------------------------
.. top_placement.rst    First top placements, T1 to T5
.. ---------------------------------------------------------------------------

=============
Top placement
=============

1. T1 and T2, reset bounds
==========================

The first top RTL synthesized to 69,369 cells of its own (25,930 flops)
and was placed with the slice as a hardened block, timed by the Liberty
view of the placed slice S1. T1 reached -871.3 ps. Nearly every failing
path started at ``rst_n``. The constraints then bounded every path from
the raw reset by one clock period, and the raw reset reaches thousands of
synchronous-reset flops in the top's own logic and through each slice's
``rst_n`` pin.

The assertion of a reset is asynchronous, the release comes through the
synchronizer and is timed by the clock, and each reset is held for at
least 16 ``clk`` cycles. The bound on the raw reset was therefore set to
four cycles of its own clock for registers, and kept at one cycle for the
output ports, which the assertion must force low at once. T2 (-638.0 ps)
shows the remaining misses, all on the way to the output ports:

::

    rst_n -> slices[0].u_slice/ch_valid -> ch0_valid (out)   -638.0
    Startpoint rst_n 199.0, slice pin 677.5, slice arc 245.3, port 1316.0,
    required 444.7 (740.7 bound less 296 output delay)

The path crosses half the die to slice 0, goes through the slice's own
reset gate on ``ch_valid`` (245 ps in the slice's view), and comes back to
the top's gate at the port. Even a direct wire from the reset pin to the
channel pins leaves 259 ps for about 600 um, so the one-cycle bound on
the assertion is out of reach as the RTL stands.

2. T3 to T5, floorplan changes
==============================

The RTL changed again before T3 (76,100 cells, 27,120 flops), and the
slice views came from S4. Two floorplan changes followed.

=====  =====================================================  ========  ==========
Run    Change                                                 WNS ps    TNS ps
=====  =====================================================  ========  ==========
T3     new RTL, slice views of S4, SLVT in repair              -552.8    -28,567.1
T4     each channel pin right under the slice's own pin        -517.3    -30,844.9
T5     spine registers held in a region above their slice     -475.9    -39,182.9
=====  =====================================================  ========  ==========

In T3 ``ch0_ready`` went through 300 ps of buffers and wire to the slice,
whose view needs the pin 396 ps before the clock; T4 placed every channel
pin by query at the x of the slice's pin. In T4
``u_xbar.queue[3].u_queue.lane_gather_valid`` sat 350 um from slice 3;
T5 holds the 471 flops that drive or take each slice's north pins in a
16.2 um band above it. The RTL changed between these runs too, so TNS is
not comparable.

3. T6 and T7, later RTL
=======================

T6 (-478.2 ps) had the same groups as T5. Before T7 the RTL gained a
reset synchronizer for each slice, and the top also took the growth
allowance measured on T6 (15%). T7 reached -204.0 ps, TNS -32.4 ns, at
64.0% and 12.4% SLVT cells. Its worst paths are listed below.

=======================================================================  ========  =================================
Path                                                                     Slack ps  Cause
=======================================================================  ========  =================================
``rst_n`` to ``ch0_valid`` and ``ch3_valid``                             -204.0    raw reset across the die, through
                                                                                   the slice's ``rst_n`` to
                                                                                   ``ch_valid`` arc (131 ps)
``chK_ready`` to ``slices[K].u_slice``                                   -187.3    the port also feeds the status
                                                                                   counters (108 ps buffer, 26 fF)
``rst_n`` to ``gather_req_ready``, ``gather_gnt``, ``ch1_valid``         -135.9    raw reset to the ports
``u_xbar.queue[3].u_queue.spine_lane``, ``lane_valid``,                  -119.3    spine registers to slice 3
``lane_gather_addr`` to ``slices[3].u_slice``
=======================================================================  ========  =================================

4. Open paths in T5
===================

The remaining misses fall in three groups.

=======================================================================  ========  =================================
Path                                                                     Slack ps  Cause
=======================================================================  ========  =================================
``rst_n`` to ``ch0_valid`` to ``ch3_valid``, ``gather_gnt``,             -475.9    raw reset to the ports through
``gather_req_ready``, ``llc_ready``                                                the slices' own output gates
``u_reset_control.core_hold``, ``u_core_reset_sync.second_q`` to         -363.2    reset release through the slices'
``u_xbar.queue[*].credits``, ``head_will_empty``, ``status_counters``,             combinational ``rst_n`` arcs
``ch*_valid``
``ch3_ready`` to ``slices[3].u_slice``                                   -272.3    the port also feeds the status
                                                                                   counters in the middle of the die
``u_xbar.queue[3].u_queue.lane_gather_valid`` to ``slices[3]``           -260.9    one register feeds two places
=======================================================================  ========  =================================

The first two groups need the RTL to take the slices' outputs off their
``rst_n`` input (the top already gates the channel valids) and to give
each slice a local copy of the synchronized reset. The other two need a
register per destination. The slices' views are written from the placed
slice with ideal clocks, so the top's figures do not yet include the
slices' clock insertion delay.
