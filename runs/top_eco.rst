.. ---------------------------------------------------------------------------
.. top_eco.rst    ECO stage on the routed top of T47
.. ---------------------------------------------------------------------------

===============================
ECO stage on the routed top T47
===============================

1. Stage
========

The flow now runs an ECO stage (``flow/eco.tcl``, ``make eco-top``)
between the detailed route and the finish. It reads ``9_route.odb`` with
the route stage's extraction at SS and FF and, where anything violates,
repairs the routed database in rounds: limits, then setup and the limits
that its repair breaks, then hold where hold fails. Pins that the limit
repair leaves over a limit, clock pins among them, get a larger driver or,
where the wire is too long for that, a copy of the driver halfway to the
pin. Cells that the repair left alone stay locked through legalization,
only the nets whose pins changed or moved lose their wires, and the
router runs with the route stage's layers and seed. Further rounds, on the
new extraction, mend limits alone, at most three rounds in all. A level
with nothing to repair, as the slice S16, goes on to the finish with its
routed database copied unchanged.

2. Run on T47
=============

The stage was run on the routed database of T47. Its log lines are
listed below.

.. code-block:: text

    eco: clkbuf_4_0__f__029865_/A driven through a new BUFx12f_ASAP7_75t_L at 255.0 184.9
    eco: round 1, setup -308.8 ps, hold 2.5 ps, 3 limit pins, 0 router markers
    eco: round 2, setup -320.0 ps, hold 2.6 ps, 0 limit pins, 0 router markers
    eco: setup_wns_ps         -348.7 -> -320.0
    eco: setup_tns_ps      -286487.9 -> -275595.0

The clock buffer's input was the one pin over a limit (308 ps of slew at
SS in the flow, 315 ps in sign-off). Its net carries 58.6 fF of wire to two
loads about 100 um either side of the driver, so a larger driver gained
little (BUFx16f 300 ps, BUFx24 294 ps), and the repeater halfway cleared
it. The first round left three data pins just over the limit, which the
second round mended at a cost of 11 ps of setup. A first version of the
stage ran hold repair in every round. With its margin it put 2,722 delay
cells on endpoints that met hold, and six of them drove their wires over
the slew limit, so hold repair now runs only on a violation.

The results before and after the stage are listed below, with the finish
run on the repaired database.

=====================  ==============  ==============
Figure                 Routed          After the ECO
=====================  ==============  ==============
setup WNS at SS        -348.7 ps       -320.0 ps
setup TNS at SS        -286,487.9 ps   -275,595.0 ps
hold WNS at FF         +2.3 ps         +2.6 ps
pins over a limit      1               0
router markers         0               0
antenna nets           0               0
cells                  151,289         151,368
utilization            66.81%          66.81%
=====================  ==============  ==============

The stage took 3 minutes 45 seconds on the top, with a peak
of 4.5 GB. The routed netlist after the finish proves equal to the RTL.
The remaining setup misses are the structural paths of the column
(``top_queue_read``), which no repair of the routed database reaches.

The stage's count of pins over a limit showed that the stage reports of
the flow count one pin too many whenever a pin violates, because their
pattern also matches the rule line under the report's header. T47's "2
pins" in the flow were one pin, as sign-off found. The count is right at
zero, which is what the flow gate judges. The fix is in
``flow/setup.tcl``, which every stage reads. It landed with the rebuild of
both levels for the clean-checkout sign-off run, and the figures of the runs
table before that run stand as the flow printed them.

Sign-off's checks of slack and electrical on the top after the stage
read -296.0 ps of setup at SS (-333.6 ps before it), +0.6 ps of hold and
no pin over a limit (one before it), ``runs/signoff_top.rst``, section 4.
