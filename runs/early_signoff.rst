.. ---------------------------------------------------------------------------
.. early_signoff.rst    Early sign-off runs on the placed DEFs
.. ---------------------------------------------------------------------------

=================
Early sign-off
=================

``signoff run --early`` was run on the placed DEF of each level. The
levels' design descriptions did not exist yet, so each run used a copy of
the level's configuration that named a stand-in description with the
level's top, RTL files, clocks and resets, kept in the build folder. The
results are listed below.

=====  =========  ==============================================  =========  ========
Level  DEF        Result                                          Verdict    Time
=====  =========  ==============================================  =========  ========
slice  S1         lock, placement (taps), exceptions,             PARTIAL    5.8 min
                  constrained and sdc passed
top    T5         exceptions failed: one set_max_delay matched    FAIL       9.2 min
                  no path
top    T6         lock, placement (taps), exceptions,             PARTIAL    7.0 min
                  constrained and sdc passed
slice  S5         lock, placement (taps), exceptions,             PARTIAL    6.7 min
                  constrained and sdc passed
=====  =========  ==============================================  =========  ========

The failing bound of T5 was the one-cycle bound from ``hresetn`` to the
output ports:

::

    FAIL  exceptions   2 of 3 items passed, 547 s
          fail paths: 1 of 19 exceptions match no path in any mode:
          set_max_delay at constraints/swb_top.func.sdc:75

The AHB outputs are registered, so no path runs from ``hresetn`` to a port,
and the bound was removed. The same run noted that scan bits 96 and 97 were
timed by the crossing bounds alone, because their delays counted from
``clk`` while their chains run on ``hclk``. They now count from ``hclk``.
T6 then passed with the note that ``rst_n`` and ``hresetn`` are timed by
their bounds alone, as intended.

The early runs judge neither slack nor the crossings, and the taps were
judged on placed cells only. S6 and T7 were not run through the early
check.
