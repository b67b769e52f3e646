.. ---------------------------------------------------------------------------
.. top_eco.rst    ECO stage on the routed tops of T47 and T53
.. ---------------------------------------------------------------------------

=========================================
ECO stage on the routed tops T47 and T53
=========================================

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

3. Run on T53
=============

T52's route, the top of the merged quarter-load power changes, left hold
at -1.0 ps after the stage, at the address generator's A3 register
(``u_addr_gen.a2_term[1][0]`` to ``u_addr_gen.a3_entry[0]``, FF), and
the stage had not repaired it. The stage read the miss on the extracted
wires, but each round starts with an incremental global route whose
estimates take the extraction's place, and on those the path met hold,
so hold repair never ran. Port register skew, which failed sign-off on
T47 (43.2 ps against 37.0 ps), was not looked at by the flow at all.
On T52 the flow read 17 port registers more than 30 ps from the mean of
all registers, the worst 38.3 ps late, and nine of the LLC port's control
registers 37.2 to 37.4 ps late. The flow's offsets agree with sign-off's
to about 1.2 ps: on T47 the flow read -42.0 ps at the register where
sign-off read -43.2 ps, with a mean of 521.4 against 522.1 ps.

The stage now takes three readings on the extracted wires before the
first round: endpoints that miss hold, pins over a limit, and port
registers whose clock arrival lies more than 30 ps from the mean of their
clock's registers at SS or FF. In the first round, before the other
repairs, an early port register gets a BUFx2 at its clock pin, and the
clock driver of late ones is replaced by a buffer of at least twice its
drive; where the driver is already the largest buffer, the late register
is moved to that driver's input net. A hold miss from the extracted wires
gets one HB1xp67 at its endpoint when the endpoint has at least 100 ps of
setup slack (it had 423 ps). Later rounds mend only the pins that the
extraction shows over a limit. A first version ran repair_design in the
second round as well, on the estimates: it buffered 19 nets that met
their limits, and one of those buffers took 46 ps from the worst setup
path (-263.8 to -309.7 ps). The same version sized one clock driver up
once for each of its late registers, from BUFx4 to BUFx24, which is why a
driver is now sized once.

The log lines of the run are listed below.

.. code-block:: text

    eco: clock driver clkbuf_leaf_81_clk of 3 late port registers from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
    eco: clock driver clkbuf_leaf_87_clk of 11 late port registers from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
    eco: clock of u_xbar.queue[2].u_transport.lane_gather_addr[19]$_DFFE_PP_/CLK 37.3 ps from the mean, moved ahead of clkbuf_0__029525_ (BUFx24_ASAP7_75t_L)
    eco: clock driver clkbuf_leaf_0__029530_ of 1 late port registers from BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    eco: hold at u_addr_gen.a3_entry[0]$_DFFE_PP_/D given a HB1xp67_ASAP7_75t_R
    eco: round 1, setup -262.8 ps, hold 2.2 ps, 5 limit pins, 0 router markers
    eco: round 2, setup -270.8 ps, hold 2.2 ps, 0 limit pins, 0 router markers

The figures before and after the stage are listed below, with T52's
earlier stage for comparison. Port register offsets are the worst over
SS, TT and FF, from the flow's extraction.

==============================  ==============  ==============  ==============
Figure                          T52 routed      T52 old stage   T53
==============================  ==============  ==============  ==============
setup WNS at SS                 -340.4 ps       -268.1 ps       -270.8 ps
setup TNS at SS                 -280,432.8 ps   -270,619.8 ps   -268,811.1 ps
hold WNS at FF                  -1.0 ps         -1.0 ps         +2.2 ps
port registers over 30 ps       17              not read        13
worst port register offset      38.3 ps         not read        32.6 ps
pins over a limit               0               0               0
router markers                  0               0               0
==============================  ==============  ==============  ==============

The registers still over 30 ps at SS are LLC port control registers at
31.1 to 31.3 ps behind their new BUFx8, a transport register at 32.6 ps
behind its new BUFx16f, and one register whose clock driver is a clock
gate, at 31.0 ps. All are within the 37.0 ps limit. T54
(``core_sizing.rst``) was routed after this change and left one port
register over 30 ps (31.1 ps) after its stage.
