.. ---------------------------------------------------------------------------
.. README.rst    Table of layout runs
.. ---------------------------------------------------------------------------

====
Runs
====

1. Table
========

Each run below went from synthesis at full size (48 combining entries
up to S6 and T7, 20 from then on) to the stage named. Slack is at SS with
the 5% derates, the SRAMs' 10% derate and the setup uncertainty. At
placement the clocks are ideal and the parasitics the placement's own
estimate, and hold means little. From the clock tree on, clocks are
propagated, hold is at FF, and the routed figures use extracted
parasitics. Overflow is the global placer's final overflow at placement,
and the count of congested gcells in the global router's report at the
routing stages. Area is the core area.

===  =====  ============  ========  =============  =======  ========  =====  ========  =====  =======
Run  Level  Stage         WNS ps    TNS ps         Hold ps  Overflow  DRC    Area um2  Util%  Cells
===  =====  ============  ========  =============  =======  ========  =====  ========  =====  =======
S1   slice  placement     -309.0    -959,409.4     -8.6     0.099     n/a    26,650    62.66  113,688
S2   slice  placement     -66.1     -14,807.7      -5.3     0.099     n/a    23,253    62.93  89,265
S3   slice  placement     -81.7     -9,288.8       -7.9     0.100     n/a    23,305    62.99  88,813
S4   slice  placement     -15.3     -22.6          -5.2     0.099     n/a    23,253    61.92  88,390
S5   slice  placement     5.9       0.0            -7.4     0.099     n/a    23,358    62.77  90,626
S6   slice  placement     23.7      0.0            -5.3     0.098     n/a    23,988    61.29  90,272
S7   slice  placement     16.2      0.0            -5.5     n/a       n/a    15,103    60.99  49,566
S8   slice  placement     9.1       0.0            -4.8     n/a       n/a    15,103    60.61  48,485
S9   slice  placement     -1.5      -1.5           -3.3     n/a       n/a    15,103    60.69  48,610
S10  slice  placement     8.6       0.0            -3.1     0.099     n/a    15,103    60.64  48,660
S11  slice  route         -31.5     -31.5          8.9      574       0      15,103    63.66  53,401
S12  slice  finish        24.7      0.0            8.6      296       0      15,490    62.16  52,906
S13  slice  finish        0.8       0.0            8.3      748       0      15,490    62.03  53,010
S14  slice  finish        24.0      0.0            5.8      293       0      15,490    62.03  52,661
S15  slice  finish        0.5       0.0            9.3      1,031     0      15,538    61.17  50,867
S16  slice  clock tree    6.2       0.0            6.6      n/a       n/a    15,538    60.68  49,896
S16  slice  finish        11.6      0.0            7.5      1,176     0      15,538    61.46  51,090
S17  slice  placement     24.3      0.0            1.2      n/a       n/a    15,538    58.62  47,865
S17  slice  clock tree    0.4       0.0            6.0      n/a       n/a    15,538    60.58  50,424
S18  slice  placement     16.2      0.0            -5.4     n/a       n/a    15,538    58.66  47,694
S18  slice  clock tree    6.6       0.0            5.1      n/a       n/a    15,538    60.41  49,805
S19  slice  clock tree    0.0       0.0            6.1      n/a       n/a    15,581    58.21  48,924
S19  slice  global route  -2.8      -3.7           7.2      1,136     n/a    15,581    58.98  50,311
S19  slice  finish        29.5      0.0            2.2      n/a       0      15,581    58.98  50,311
S20  slice  placement     15.3      0.0            -2.9     n/a       n/a    14,991    60.80  47,359
S20  slice  clock tree    5.5       0.0            7.4      n/a       n/a    14,991    60.31  48,499
S20  slice  global route  7.5       0.0            8.5      1,790     n/a    14,991    60.92  50,232
S20  slice  finish        0.6       0.0            9.0      n/a       0      14,991    61.24  50,897
T1   top    placement     -871.3    -346,966.9     -5.4     0.100     n/a    200,949   64.51  104,613
T2   top    placement     -638.0    -367,203.7     -5.4     0.100     n/a    200,949   64.49  104,818
T3   top    placement     -552.8    -28,567.1      -5.5     0.099     n/a    181,473   64.25  110,953
T4   top    placement     -517.3    -30,844.9      -5.5     0.099     n/a    181,473   64.25  111,606
T5   top    placement     -475.9    -39,182.9      -5.4     0.099     n/a    181,473   64.32  113,048
T6   top    placement     -478.2    -71,551.8      -5.5     0.100     n/a    182,250   64.30  112,572
T7   top    placement     -204.0    -32,411.8      -5.5     0.099     n/a    187,337   64.01  113,102
T8   top    placement     -404.6    -87,170.8      -5.5     0.099     n/a    132,270   63.87  116,643
T9   top    placement     -177.3    -41,177.5      -9.7     0.091     n/a    132,270   63.47  111,475
T10  top    placement     -36.8     -578.4         -9.5     n/a       n/a    132,270   64.40  112,881
T11  top    placement     -23.6     -164.3         -9.6     0.096     n/a    132,270   63.43  110,972
T12  top    placement     18.1      0.0            -10.1    n/a       n/a    132,270   63.21  106,069
T13  top    placement     -21.7     -94.0          -9.7     n/a       n/a    133,906   63.96  109,161
T14  top    placement     -28.5     -118.9         -9.6     n/a       n/a    133,906   63.64  105,757
T14  top    clock tree    -594.9    -256,660.9     -3.5     n/a       n/a    133,906   66.34  140,026
T14  top    global route  -672.0    -1,090,989.7   -127.0   13,085    n/a    133,906   69.36  181,151
T15  top    global route  -670.1    -1,410,294.4   -178.0   11,707    n/a    133,906   69.06  176,585
T16  top    global route  -1,858.2  -7,078,355.5   -286.7   14,638    n/a    133,906   68.84  175,993
T17  top    global route  -672.0    -1,090,989.7   -127.0   13,085    n/a    133,906   69.36  181,151
T18  top    placement     -191.0    -47,880.1      -9.5     n/a       n/a    133,906   64.02  109,821
T18  top    clock tree    -363.3    -248,830.1     0.8      n/a       n/a    133,906   66.22  139,106
T18  top    global route  -1,484.3  -4,249,721.5   -55.0    13,200    n/a    133,906   70.44  191,764
T18  top    route         n/a       n/a            n/a      n/a       2,958  133,906   n/a    n/a
T19  top    placement     -99.9     -15,414.0      -8.5     n/a       n/a    133,906   63.79  107,832
T19  top    clock tree    -378.9    -213,766.9     0.8      n/a       n/a    133,906   66.27  140,283
T19  top    global route  -1,294.5  -3,807,089.0   -34.2    11,210    n/a    133,906   69.46  184,631
T19  top    route         n/a       n/a            n/a      n/a       2,813  133,906   69.46  184,631
T20  top    global route  -1,220.2  -3,679,921.4   -402.7   3,708     n/a    133,906   68.68  171,186
T20  top    finish        -1,251.3  -3,388,793.4   -204.3   n/a       2,395  133,906   68.68  171,186
T21  top    placement     -138.0    -39,280.4      -8.9     n/a       n/a    133,906   64.03  110,307
T21  top    clock tree    -314.7    -321,474.9     0.9      n/a       n/a    133,906   66.37  139,669
T21  top    global route  -1,621.5  -3,758,587.2   -317.0   9,684     n/a    133,906   68.53  165,212
T22  top    global route  -1,512.2  -4,396,180.1   -289.3   12,628    n/a    133,906   67.97  165,109
T23  top    global route  -1,134.7  -3,562,894.0   -570.3   3,577     n/a    133,906   68.95  169,498
T24  top    placement     -522.5    -122,048.3     -9.4     n/a       n/a    133,906   65.02  122,000
T24  top    clock tree    -593.8    -703,233.4     -348.6   n/a       n/a    133,906   67.91  155,681
T25  top    placement     -812.8    -883,614.9     -9.6     n/a       n/a    133,906   65.05  122,390
T26  top    placement     -1,505.9  -3,287,246.1   -10.3    0.077     n/a    133,906   68.18  169,806
T27  top    placement     -2,315.9  -12,092,454.3  -12.0    0.078     n/a    137,094   74.14  267,079
T28  top    placement     -334.4    -20,898.5      -11.4    0.084     n/a    137,094   66.51  174,325
T29  top    placement     -225.4    -4,914.3       -11.1    0.088     n/a    137,094   66.37  172,236
T30  top    placement     -98.4     -2,643.3       -11.3    0.088     n/a    137,094   66.29  172,083
T30  top    clock tree    -218.6    -44,621.0      -12.1    n/a       n/a    137,094   67.58  191,522
T31  top    placement     -69.7     -15,902.9      -9.9     n/a       n/a    135,536   63.56  112,290
T31  top    clock tree    -233.1    -78,173.5      3.1      n/a       n/a    135,536   67.06  155,294
T31  top    global route  -1,339.3  -3,544,060.8   -138.1   5,514     n/a    135,536   69.68  186,028
T32  top    placement     -193.9    -17,231.4      -11.9    n/a       n/a    135,536   63.73  115,688
T32  top    clock tree    -346.5    -80,222.8      0.3      n/a       n/a    135,536   65.37  135,017
T33  top    placement     -417.0    -17,422.2      -10.5    n/a       n/a    135,536   63.83  117,308
T33  top    clock tree    -440.1    -42,030.2      2.0      n/a       n/a    135,536   n/a    n/a
T34  top    placement     -83.1     -1,717.4       -10.0    n/a       n/a    135,536   n/a    n/a
T34  top    clock tree    -248.8    -24,691.0      5.2      n/a       n/a    135,536   65.35  n/a
T34  top    global route  -1,096.3  -4,535,799.4   -115.9   20,000+   n/a    135,536   69.76  203,657
T35  top    placement     -8.8      -13.2          -10.3    n/a       n/a    134,903   63.97  n/a
T35  top    clock tree    -204.0    -8,554.9       4.5      n/a       n/a    134,903   n/a    n/a
T35  top    global route  -1,089.1  -3,223,100.9   -189.4   20,000+   n/a    134,903   68.67  180,318
T36  top    placement     -85.7     -619.0         -10.2    n/a       n/a    134,903   64.25  n/a
T36  top    clock tree    -119.1    -18,026.3      -8.6     n/a       n/a    134,903   n/a    n/a
T36  top    global route  -1,510.4  -9,222,006.8   -125.2   20,000+   n/a    134,903   69.67  199,640
T37  top    placement     -192.2    -76,301.9      -9.5     n/a       n/a    134,903   n/a    n/a
T37  top    clock tree    -283.9    -201,744.4     2.7      n/a       n/a    134,903   n/a    n/a
T38  top    placement     -159.9    -52,748.3      -11.7    n/a       n/a    134,903   n/a    n/a
T39  top    placement     -54.5     -8,679.9       -9.5     n/a       n/a    134,903   n/a    n/a
T39  top    clock tree    -254.4    -77,152.9      0.8      n/a       n/a    134,903   n/a    n/a
T39  top    global route  -677.8    -518,248.9     -85.0    3,850     n/a    134,903   n/a    n/a
T40  top    placement     1.1       0.0            -10.1    n/a       n/a    134,903   64.29  116,524
T40  top    clock tree    -168.3    -12,176.5      5.6      n/a       n/a    134,903   66.17  142,756
T40  top    global route  -990.8    -5,139,224.6   -179.0   20,000+   n/a    134,903   69.31  191,332
T41  top    placement     -108.0    -33,003.5      -9.2     n/a       n/a    134,903   63.72  109,715
T41  top    clock tree    -202.0    -166,501.7     0.8      n/a       n/a    134,903   66.13  140,468
T41  top    global route  -903.5    -1,153,078.3   -142.5   12,998    n/a    134,903   69.03  179,721
T42  top    placement     -39.0     -479.5         -9.5     0.092     n/a    134,903   63.57  107,479
T42  top    clock tree    -185.3    -46,548.5      4.2      n/a       n/a    134,903   66.27  139,004
T42  top    global route  -377.1    -327,722.5     -37.8    4,754     n/a    134,903   66.66  145,762
T42  top    finish        -380.6    -234,521.2     0.8      n/a       0      134,903   67.05  153,349
T45  top    finish        -379.3    -422,426.4     -1.8     n/a       0      134,903   n/a    n/a
T47  top    clock tree    -175.2    -65,219.1      5.8      n/a       n/a    134,903   65.51  132,934
T47  top    global route  -388.5    -338,405.2     -50.5    5,296     n/a    134,903   66.34  143,156
T47  top    finish        -348.7    -286,487.7     2.3      n/a       0      134,903   66.81  151,289
T47  top    ECO, finish   -320.0    -275,595.0     2.6      n/a       0      134,903   66.81  151,368
T48  top    placement     -34.4     -112.7         -10.3    n/a       n/a    134,903   63.59  107,223
T48  top    clock tree    -167.6    -20,915.1      5.4      n/a       n/a    134,903   66.11  139,961
T48  top    global route  -602.6    -473,493.2     -51.7    4,620     n/a    134,903   66.95  151,365
T49  top    placement     -126.3    -11,036.0      -9.5     0.095     n/a    134,903   63.71  113,523
T49  top    clock tree    -235.6    -78,177.2      5.9      n/a       n/a    134,903   65.60  138,703
T49  top    global route  -507.2    -361,296.4     -49.2    4,854     n/a    134,903   66.86  156,065
T50  top    placement     -10.2     -10.8          -9.6     n/a       n/a    134,903   63.63  107,303
T50  top    clock tree    -223.2    -80,629.1      1.9      n/a       n/a    134,903   65.78  135,653
T51  top    clock tree    -220.9    -54,079.7      -2.2     n/a       n/a    134,903   64.89  133,411
T51  top    global route  -420.2    -289,462.0     -71.7    3,475     n/a    134,903   65.50  142,736
T51  top    route         -381.9    -223,378.9     -1.4     n/a       0      134,903   65.90  149,580
T51  top    ECO, finish   -384.5    -232,977.2     -1.4     n/a       0      134,903   65.91  149,695
T52  top    placement     -92.0     -423.0         -9.3     n/a       n/a    135,254   63.60  107,924
T52  top    clock tree    -247.9    -36,722.1      -0.4     n/a       n/a    135,254   66.10  137,663
T52  top    global route  -347.0    -240,832.0     -34.4    3,244     n/a    135,254   66.55  145,974
T52  top    route         -340.4    -280,432.7     -1.0     n/a       0      135,254   66.97  153,142
T52  top    ECO, finish   -268.1    -270,619.8     -1.0     n/a       0      135,254   66.97  153,257
T53  top    ECO, finish   -270.8    -268,811.1     2.2      n/a       0      135,254   66.97  153,244
T54  top    placement     -98.6     -1,459.3       -9.4     n/a       n/a    134,565   62.04  106,824
T54  top    clock tree    -427.8    -76,327.1      -1.2     n/a       n/a    134,565   64.18  135,416
T54  top    global route  -375.2    -289,369.3     -54.2    3,027     n/a    134,565   65.20  149,582
T54  top    route         -302.0    -246,949.1     3.1      n/a       0      134,565   65.59  156,312
T54  top    ECO, finish   -273.2    -247,898.1     2.8      n/a       0      134,565   65.60  156,334
T55  top    placement     6.7       0.0            -11.0    n/a       n/a    135,982   61.42  107,207
T55  top    clock tree    -110.1    -26,801.5      0.9      n/a       n/a    135,982   63.83  138,064
T55  top    global route  -417.0    -165,768.3     -64.7    2,860     n/a    135,982   64.36  146,060
T55  top    route         -336.2    -186,803.3     3.5      n/a       0      135,982   64.74  152,680
T55  top    ECO, finish   -161.4    -167,260.1     3.5      n/a       0      135,982   64.75  152,734
T56  top    placement     7.1       0.0            -9.0     0.093     n/a    134,565   62.12  107,710
T56  top    clock tree    -80.1     -3,033.3       -10.2    n/a       n/a    134,565   64.63  131,121
T56  top    global route  -366.0    -153,864.6     -97.0    3,935     n/a    134,565   64.62  138,595
T56  top    route         -263.9    -93,603.1      0.5      n/a       0      134,565   65.13  147,158
T56  top    ECO, finish   -264.3    -95,437.9      0.5      n/a       0      134,565   65.13  147,199
T57  top    ECO, finish   -101.7    -76,474.8      0.5      n/a       0      134,565   65.14  147,232
===  =====  ============  ========  =============  =======  ========  =====  ========  =====  =======

The RTL changed between S1 and S2, S4 and S5, S5 and S6, S7 and S8, T2
and T3, between each of T5, T6 and T7, and between T9, T10 and T11, so
those pairs compare flows on different netlists. S8 to S10 and T10 and T11
follow the reset stages of design review finding S7 (record
``reset_stages``). S6 and T7 are the latest slice and the last top before 20
combining entries, with the growth allowances measured on the earlier
placements (11% in the slice, 15% at the top). T8 and T9 were placed at
20 entries, from one top netlist and the views of the 20-entry slice
placement S7, so they compare the floorplans alone. At 20 entries the
slice core is 179.3 x 84.2 um, 2.1 to 1, because the row of eight column
SRAMs with a tapped channel each sets its width; the plan's 1.6 to 1 is
not met.
S11 to S14 are the first slices taken through the clock tree and routing
(record ``slice_route``): S13 added the SRAMs' own M5 straps for IR drop,
S14 routes from M2 so that the router leaves the cells' M1 alone. S15
and S16 (record ``slice_outline``) bring the slice to 158.544 x 101.520 um,
1.56 to 1 at the locked die area, with narrower SRAM channels, the slice's
clock pin insertion cut from 331 to about 230 ps with the clock gates among
their registers, legal M4 pads on the SRAM vias and a denser M5 grid. T12 is
T11's netlist with the scan enable of the inferred clock gates on
``scan_en``, with the placed slice views; T13 and T14 use the views of the
routed slices S12 and S14, whose clock pins carry 331 ps of insertion
delay, which the placement with ideal clocks counts against the top's
paths into and out of the slices. T13 stopped in its clock tree stage and
T14 reached global routing with the settings of record
``top_clock_tree``. T15 and T16 tried root gate copies per core column and
were dropped for the equivalence proof, and T17 repeated T14 with the SRAM
clock hookup fixed, to the same figures.
T18 to T21 are the first tops taken through detailed routing (record
``top_route``): T18 put the slices on the M5 track grid over a strip of
port rows, T19 moved the descriptor SRAMs and the clock pin, T20 dropped
hold repair on the global routes and reached the finish and GDS with 2,395
router markers, T21 tried regions for the SRAM landing registers and
was dropped at global routing, and T22 to T25 tried the order of repairs
on the global routes, wider rules for late nets and regions for the
element queues, each with four threads, and were dropped. The route rows give the markers that
``check_drc`` counted; T18 and T19 wrote no timing there, since the
router's extraction refused their shorts. T20's placement and clock tree
are T19's, to the figure, and S14 was rebuilt from its committed files on
a new build machine to the same figures. Both S14 and T20 were rebuilt
from the committed files once more on a replaced build machine, again to
the same figures.
T26 to T30 put the line path into one column in the middle of the strip
(record ``top_floorplan_rework``). T27 to T30 ran with a stand-in for the
transport stage in the working copy of the constraints, which synthesis
read too, so they compare floorplans on a netlist of 107,566 cells; T30's
global route had not ended when it was recorded, since its column ran out
of tracks. T31 to T44 ran on the RTL with the transport stage (record
``top_transport``): T31 to T34 with the slice of S14, T35 on with the slice
of S16 and the top grid of record ``ir_reconcile``. Boxes for the element
queues, for their output registers and for the descriptor table were tried
and dropped at global routing, and T42, with the gather unit boxed at the
west edge and the rest placed freely, routed clean; its routed netlist
gave the equivalence proof no answer, and so did T45 without the LLC port
gate's copies. T46 without any gate copies was stopped in detailed
routing. T47 deals each enable's registers out among its gates as the
slice does, proves equal to the RTL and is the routed top of this commit.
T48 and T49 tried two changes to the element queue's read on T47's
floorplan, a one-hot select at each row position and a second cycle for
the read, and were stopped at global routing (record ``top_queue_read``);
neither is in the RTL. The ECO stage, added after T47's route, repairs
the routed database before the finish (record ``top_eco``).
S17 to S19 and T50 measured the four changes for quarter-load power on
S16 and T47 (record ``quarter_power``): S17 puts the slice's entry state
and age matrix behind load enables, S18 adds the gather copies, S19 keeps
one clock gate per enable with the tree built behind it, and T50 loads the
gather unit's scanner and slot state only when they are read. T51 tried
one gate per enable at the top as well and was left out for its hold at
the finish. T52 is the top of that branch on the routed S19's views, to
the finish. S16's clock tree row is from its rebuild for that record.
The branch was then merged. T53 is T52's route with the ECO stage's
repair of hold on the extracted wires and of port register clocks
(record ``top_eco``, section 3). S20 and T54 size both cores from the
growth measured on S19 and T53 (record ``core_sizing``). The slice core of
the S19 rows was given as S16's in an earlier version of this table, and
T52's as T47's; both are corrected. T55 and T56 are laid out from the
top RTL with the AHB side's reset changes and ``hresetn`` timed as an AHB
input (record ``ahb_reset``). T55's core came out one row taller and its
die over the goal, and T56 sizes the core with 28% of growth in place of
29%. T57 is T56's route taken through the reworked ECO stage (record
``top_eco_repairs``): its limits with the mode ports free, its port
budgets read on the extracted wires, useful skew at the worst launch
registers, setup repair with both mode ports held and hold margin at the
input ports. S20, rebuilt on a replaced build machine to the same
figures, and T57 are the layouts of this commit.
Each top run used the slice views of the slice run before it, but T50
and T51, which used those of S16. A run of
``make ci`` on a clean clone of the commit that reworked the top floorplan
reproduced S7 and T9 to the figure, since the thread counts are pinned;
the layout part of it took 21 minutes and both placed netlists proved
equal to the RTL. The
records below give the causes.

The RTL was frozen after S14 and T14, with line and branch coverage
passing at both levels and run in CI from then on. Every RTL change after
the freeze must name the report, review finding or failing test that calls
for it, in a record below.

2. Records
==========

============================  ==============================================================
Record                        Subject
============================  ==============================================================
``slice_placement.rst``       S1 to S4: the first slice placements and the SLVT repair
``top_placement.rst``         T1 to T5: reset bounds, channel pins and spine regions
``top_floorplan.rst``         T8 and T9: region groups through the scan swap, reset pin
``floorplan_check.rst``       the floorplan and scan check, seen to fail on a moved pin
``early_signoff.rst``         ``signoff run --early`` on the placed slice and top
``sizing.rst``                S6 and S7: the choice of 20 combining entries
``reset_stages.rst``          S8 to S10, T10 and T11: reset stages, lane budgets, scan flop sizing
``slice_route.rst``           S11 and S12: the first routed slices, reset bound, growth allowance
``top_clock_tree.rst``        T13 and T14: the top's first clock trees and global routes
``top_route.rst``             T18 to T25: the top's detailed routes, finish and GDS, and
                              where its time goes
``top_floorplan_rework.rst``  T26 to T30: the middle column, clock gate copies and bump rows
``signoff_top.rst``           the first whole sign-off run of the top and its verdicts
``signoff_slice.rst``         S12 to S14: whole sign-off runs of the slice and their verdicts
``slice_outline.rst``         S15 and S16: the slice at 1.6 to 1, its clock tree and grid
``ir_reconcile.rst``          why the IR check and sign-off disagreed, and the top's new grid
``top_transport.rst``         T31 to T44: the top with the transport stage, routed in T42
``top_queue_read.rst``        T48 and T49: the element queue's read, changed twice
``top_eco.rst``               the ECO stage on the routed tops of T47 and T53
``quarter_power.rst``         S17 to S19 and T50 to T52: the changes for quarter-load power
``core_sizing.rst``           S20 and T54: both cores sized from the measured growth
``release.rst``               the clean-checkout rebuild and sign-off runs of the release
``ahb_reset.rst``             T55 and T56: the AHB side's reset faults, their checks and layout
``top_eco_repairs.rst``       T57: the ECO stage after T56's sign-off misses
``signoff.csv``               figures of the recorded sign-off runs, written by ``signoff run --record``
============================  ==============================================================
