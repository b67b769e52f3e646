.. ---------------------------------------------------------------------------
.. top_queue_read.rst    T48 and T49: the element queue read
.. ---------------------------------------------------------------------------

==========================================
T48 and T49: two changes to the queue read
==========================================

1. Cause
========

T47 routes to -348.7 ps of setup at SS. Its worst path runs from an
element queue's ``bank_index`` register through the 8:1 bank select and the
rotation into ``out_register`` (X1). Each queue's 3,424 row flops lie along
the lane bus, from x = 142 to 523 um for queue 0 at placement (10th to 90th
percentile), because every row bit is loaded from the address
generator's lane register of the same bit. Of the 960 ps from the select
flop to the output register, about 450 ps are buffers on the select's
wires to the rows and about 460 ps buffers on the data's way back.

Two changes were run to global routing on the RTL of T47, each from
synthesis, with the floorplan and settings of T47. Neither is in the RTL
of this commit, and both runs are kept in this record only.

2. T48: one-hot select at each row position
===========================================

The 3-bit bank index was replaced by a one-hot select of 32 positions,
each registered for the next cycle from the next start, so that each
select flop drives only the 107 bits of its own position and the bank
output becomes an AND-OR. The function is unchanged and the testbench
passed all 12 runs (16.0 element writes a cycle, contiguous regions at one
line a cycle, gathers within 6 and 10 cycles).

The select flops were placed across the middle of the rows (queue 0 from
x = 200 to 347 um), but the 107 bits of one position are spread as widely
as the rows, because the lane bits that load them are. The worst path at
global routing is a select flop through ten buffers (about 470 ps) to the
AND-OR and twenty more (about 650 ps) to the output register.

.. code-block:: text

    Startpoint: u_xbar.queue[3].u_queue.position_select[22]$_DFF_P_
    Endpoint: u_xbar.queue[3].u_queue.out_register[0][92]$_DFFE_PP_
                            1899.7   data arrival time
                            1297.1   data required time
                            -602.6   slack (VIOLATED)

3. T49: a register stage in the read
====================================

T49 splits the read over two cycles: the four banks' 8:1 selects load a
bank register of 428 bits, and the rotation loads the output register in
the next cycle. The group's valid bits, the queue's wake to the slice and
the sent-sequence report move by one cycle with it, and the loop of a lane
credit grows from 6 to 7 cycles, which the 7 lane credits still cover at
one group a cycle. The testbench passed all 12 runs with the same figures,
except that a line reaches its channel one cycle later (30 cycles against
29 in ``line_to_channel_cycles``). This changes the pipeline of the
specification (sections 3.1 and 3.2) and has not had the design review
that such a change needs.

No path of the queue read is among the 72 paths of T49's global-routing
report. The paths that remain are other paths of the column, each of them
near -400 ps in T47 already or now.

3.1 Figures
-----------

The worst path of each class at global routing, with the run's summary,
is listed below.

===============================================================  ========  ========  ========
Path class (start to end)                                        T47 ps    T48 ps    T49 ps
===============================================================  ========  ========  ========
queue read (select to ``out_register``)                          -388.5    -602.6    none
descriptor Q2 (``q2_seq``, ``q2_high``) to A1 of the generator   -385.6    -556.1    -507.2
queue forecast (``first_lane``) to the bank select               above     above     -403.4
lane register of the generator (``x0_lanes``)                    -359.7    above     -374.6
worst negative slack                                             -388.5    -602.6    -507.2
total negative slack                                             -338,405  -473,493  -361,296
hold at FF                                                       -50.5     -51.7     -49.2
congested gcells                                                 5,296     4,620     4,854
cells                                                            143,156   151,365   156,065
===============================================================  ========  ========  ========

"above" means that no path of the class is among the failing paths that the
report lists.

4. Diagnosis
============

Both runs show that the read is one of several paths of the column that
miss by 350 to 550 ps, and that which of them is worst changes from run to
run with the placement. The specification places the stages from Q0 to X1
in one column in the middle of the die, so that every path between them is
short (section 3.1), but the placement spreads the address generator over
400 um (x = 199 to 603 um, 10th to 90th percentile, in T47) and the queues
with it, since the lanes reach all four slices and the descriptor SRAMs
stand at the east end. A register stage in one path therefore moves the
worst slack to the next path of the column. The change that follows from
this is to hold the column together with room for its wiring. The queue
boxes of T32 to T41 held it together but ran out of horizontal tracks where
the lane bus runs the length of the boxes under the data SRAMs (record
``top_transport``, section 2), so the column needs more width or more
routing layers than those boxes had. Only then can it be judged whether the
read still needs its second cycle.
