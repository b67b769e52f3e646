.. ---------------------------------------------------------------------------
.. slice_route.rst    First routed slices, S11 and S12
.. ---------------------------------------------------------------------------

=================
First slice route
=================

1. Runs
=======

S11 was the first slice taken through the clock tree, global and detailed
routing and the finish stage, from the netlist of S10 with the scan enable
of the inferred clock gates joined to ``scan_en``. S12 followed with the
two changes of section 3. The figures of each stage are listed below, at
the worse of SS (setup) and FF (hold) with the 5% derates, propagated
clocks and the port budgets counted from the mean clock arrival.

=====  ==============  ========  ========  =======  ==========  =====  =====
Run    Stage           WNS ps    TNS ps    Hold ps  Congested   DRC    Util%
                                                    gcells
=====  ==============  ========  ========  =======  ==========  =====  =====
S11    placement       6.9       0.0       -4.1     n/a         n/a    60.42
S11    clock tree      -53.7     -466.8    5.9      n/a         n/a    62.66
S11    global route    -47.4     -81.6     8.1      574         n/a    63.50
S11    detailed route  -31.5     -31.5     8.9      n/a         0      63.66
S12    placement       21.7      0.0       -2.9     n/a         n/a    58.65
S12    clock tree      0.5       0.0       5.2      n/a         n/a    61.20
S12    global route    8.9       0.0       8.1      296         n/a    62.01
S12    finish          24.7      0.0       8.6      n/a         0      62.16
=====  ==============  ========  ========  =======  ==========  =====  =====

Congested gcells are the entries of the global router's congestion report,
each over its capacity by 2 or 3 tracks, all on the horizontal layers. The
detailed router cleared them in both runs, with no violation left and no
antenna fault.

2. Failing paths of S11
=======================

After the tree, every failing path of S11 started at a port. Two kinds
stood out:

::

    rst_n (in, 250.0 after 346.6 late clock)  -> AND2 -> ch_valid (out)
        arrival 729.3, required 675.6                      slack -53.7
    ch_ready (in, 330.0)  -> 3 hold buffers -> column_memory[3] ren_in
        arrival 1023.1, required 1003.7                    slack -19.4

The port budgets count from the mean clock arrival at the registers, so
after the tree the launch of ``rst_n`` takes the late derate of the whole
tree (346.6 ps) and the capture of ``ch_valid`` the early one (286.9 ps).
The one-cycle bound on that path lost 60 ps to the derates alone. The
``ch_ready`` path into the read enables of the column SRAMs carried three
hold buffers, because the port's minimum delay is 0 and the SRAMs need
hold time. The repair on extracted wires in the route stage recovered the
second kind, which ended at +7.7 ps.

3. Changes for S12
==================

The channel valid is gated by the ``rst_n`` pin only so that the
assertion forces it low. Its release meets a drain register that the reset
has cleared, so the path carries only the assertion, and no register behind
the port is cleared before the third edge after it (proved by
``checks/reset_stages.sv``). The slice constraints
now give it the same two-cycle bound (1481.4 ps) as the top.

Utilization is measured on the routed design. S11 routed at 63.66%
against 62%, because the cells grew 14.7% from synthesis (at scan area)
to routing against the 11% the core was sized for. The growth allowance
became 15%, which made the core 179.3 x 86.4 um, and S12 routed at
62.16%.

4. Unchecked
============

The figures are the flow's own. The whole sign-off run of S12 is recorded
in ``signoff_s12.rst``. The slice's clock-pin slew reads 86.2 ps at SS and
55.4 ps at TT, against the 60 ps limit at TT.
