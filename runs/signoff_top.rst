.. ---------------------------------------------------------------------------
.. signoff_top.rst    Sign-off runs of the top
.. ---------------------------------------------------------------------------

=====================
Top sign-off, T20
=====================

1. Run
======

The whole sign-off command was run once on the routed top of T20, with
four jobs, while other layout and check runs shared the machine, after the
slice's own run on the rebuilt S14 had passed (its report is the top's
view of the slices). It ran for more than three and a half hours, most of
it in the gate-level simulation, the mutants and the DRC deck, which ran
on 274 of the die's 1,368 windows.
The checks that failed are listed below with their cause.

===========  ==================================================================  ==========================================
Check        Result                                                              Cause and what followed
===========  ==================================================================  ==========================================
structure    8 constant outputs (``ch0_addr[1:0]`` to ``ch3_addr[1:0]``) and     both follow the specification: entries
             the unread input ``ahb_htrans[0]``                                  under ``[[allow]]`` with their reasons
placement    no verdict: ``check_placement`` stopped with                        tool fault, pending row ``tool:``; the
             ``vector::_M_range_check: __n (which is 346) >= this->size()``     flow's own check at the finish stands in
crossings    138 crossings without an entry (command operation, index and        four entries added: the core reset state's
             read result); the raw ``hresetn`` into the bus interface            synchronizer, the command and result
             registers taken as a reset synchronizer                             words as qualified, hresetn as synchronous
lvs          288 shorts, such as ``llc_data[146]`` to ``net104408``               the router's markers (T20), pending
electrical   199 pins over the slew limit at SS, worst 461 ps                    congested window, pending
slack        setup -1,232.6 ps at SS, hold -208.6 ps, pulse width -15.3 ps       structural paths, pending
             at the lane registers' clock, ``gather_req_ready`` output -284 ps
mutants      23 of 30 caught                                                     pending as before
drc          518 markers in nine judged rules: 296 spacings on M2, M4 to M7     the router's markers (T20), pending;
             and V4 to V6 around (205, 146) um, and 222 of M4.W.3 (an M4         M4.W.3 not traced yet
             width an even multiple of the least) in a row at y = 35.04 um,
             x = 369 to 372 um
===========  ==================================================================  ==========================================

The placement check's stop was traced in OpenROAD 26Q2 on the database
that sign-off made from the DEF. Every cell of the 20 placement groups
(the spine and slice reset regions) lies inside its region's boxes. With
the cells taken out of their groups, ``check_placement`` passes on the same
layout, and with only the single-box or only the multi-box groups left, it
stops with the same error. The flow's finish stage runs its own
``check_placement`` on the layout with its groups, and it passes.

2. Check lines
==============

The check lines of the run are copied below, failure lines shortened.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 116 s
    FAIL  structure    4 of 6 items passed, 156 s
            fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": ch0_addr[0], ...
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
    PASS  design       14 of 14 items passed, 169 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 224 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 499 s
    ERROR placement    3 of 4 items passed, 544 s
            error legal: check_placement gave no verdict; see build/signoff/swb_top/placement/legal.log
    PASS  rtl          7 of 7 items passed, 2435 s
    PASS  gatesim      24 of 24 items passed, 3150 s
    FAIL  crossings    4 of 6 items passed, 3487 s
            fail unlisted/func: 138 crossings with no [[crossing]] entry: u_ahb_slave.cmd_index[6] (hclk) to u_cmd_core...
            fail reset/rst_n: hresetn to u_ahb_slave.ahb_hreadyout: stage 1 of 2 (u_ahb_slave.ahb_hreadyout) must feed ...
    PASS  grid         7 of 7 items passed, 6057 s
    FAIL  lvs          6 of 7 items passed, 6778 s
            fail shorts: 288 shorts: llc_data[146] to net104408, clknet_0__029590_ to llc_data[186] to net37952, _07114...
    PASS  parasitics   3 of 3 items passed, 7807 s
    FAIL  electrical   13 of 19 items passed, 7808 s
            fail slew/func/SS: 199 pins over; worst load_slew115644/A 0.4612 ns (at most 0.15), load_slew118787/A 0.450...
            fail slew/func/TT: 138 pins over; worst load_slew118787/A 0.4088 ns (at most 0.15), u_xbar.queue[0].u_queue...
            fail slew/func/FF: 122 pins over; worst load_slew118787/A 0.3874 ns (at most 0.15), u_xbar.queue[0].u_queue...
            fail slew/shift/SS: 199 pins over; worst load_slew115644/A 0.4612 ns (at most 0.15), load_slew118787/A 0.45...
            fail slew/shift/TT: 138 pins over; worst load_slew118787/A 0.4088 ns (at most 0.15), u_xbar.queue[0].u_queu...
            fail slew/shift/FF: 122 pins over; worst load_slew118787/A 0.3874 ns (at most 0.15), u_xbar.queue[0].u_queu...
    FAIL  slack        30 of 42 items passed, 7815 s
            fail output_setup/func/SS: -0.28416 ns (at least 0), u_gather_unit.ready_q$_DFF_P_/QN to gather_req_ready; ...
            fail setup/func/SS: -1.2326 ns (at least 0), u_addr_gen.line_size[0]$_DFFE_PP_/QN to u_addr_gen.x0_lanes[31...
            fail hold/func/SS: -0.20321 ns (at least 0), u_xbar.queue[2].u_queue.row_lanes[0][1251]$_DFFE_PP_/QN to u_a...
            fail pulse_width/func/SS: -0.015338 ns (at least 0), u_addr_gen.x0_lanes[1678]$_DFFE_PP_/CLK; 6 of 27501 en...
            fail output_setup/func/TT: -0.10468 ns (at least 0), u_gather_unit.ready_q$_DFF_P_/QN to gather_req_ready; ...
            fail setup/func/TT: -0.62898 ns (at least 0), u_addr_gen.line_size[0]$_DFFE_PP_/QN to u_addr_gen.x0_lanes[3...
            fail hold/func/TT: -0.20298 ns (at least 0), u_xbar.queue[3].u_queue.row_lanes[1][856]$_DFFE_PP_/QN to u_ad...
            fail setup/func/FF: -0.33662 ns (at least 0), gather_req_addr[19] to u_gather_unit.port_addr[19]$_DFF_P_/D;...
            fail hold/func/FF: -0.20857 ns (at least 0), u_xbar.queue[3].u_queue.row_lanes[1][856]$_DFFE_PP_/QN to u_ad...
            fail hold/shift/SS: -0.20321 ns (at least 0), u_xbar.queue[2].u_queue.row_lanes[0][1251]$_DFFE_PP_/QN to u_...
            fail hold/shift/TT: -0.20298 ns (at least 0), u_xbar.queue[3].u_queue.row_lanes[1][856]$_DFFE_PP_/QN to u_a...
            fail hold/shift/FF: -0.20857 ns (at least 0), u_xbar.queue[3].u_queue.row_lanes[1][856]$_DFFE_PP_/QN to u_a...
    PASS  corners      11 of 11 items passed, 7816 s
    OPEN  mutants      1 of 2 items passed, 9956 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent); see build/si...
    PASS  macros       15 of 15 items passed, 11914 s
    FAIL  drc          3 of 12 items passed, 12465 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (200.33, 143.16) in swb_top...
            fail rule/M4.S.2: 220 of 'Min. horizontal spacing between M4 : 40nm' at (205.95, 149.39) in swb_top, (205.9...
            fail rule/M4.W.3: 222 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (3...
            fail rule/M5.S.2: 20 of 'Min. vertical spacing between M5 : 40nm' at (206.41, 146.81) in swb_top, (206.41, ...
            fail rule/M6.S.2: 26 of 'Min. horizontal spacing between M6 : 40nm' at (206.38, 146.83) in swb_top, (206.39...
            fail rule/M7.S.2: 4 of 'Min. vertical spacing between M7 : 40nm' at (197.65, 147.76) in swb_top, (197.65, 1...
            fail rule/V4.S.1-2-3: 8 of 'Min. spacing between V4 : 33nm' at (209.48, 146.92) in swb_top, (204.13, 140.80...
            fail rule/V5.S.1-2-3: 12 of 'Min. spacing between V5 : 33nm' at (203.68, 140.59) in swb_top, (204.78, 145.6...
            fail rule/V6.S.1-2-3: 5 of 'Min. spacing between V6 : 45nm' at (205.10, 141.39) in swb_top, (197.42, 161.17...

3. Second whole run
===================

The whole run was repeated on T20 rebuilt from the committed files on a
replaced build machine, with six jobs and the crossing and structure
entries in place, and ended after 5.3 hours in SIGNOFF FAIL: 20 checks
passed; routing, ir and clocks failed; mutants, placement, drc, lvs, slack
and electrical failed only on pending rows. Its figures were written to
``runs/signoff.csv`` (the record check compares them from the next run
on). Structure (7 of 7) and crossings (11 of 11) passed, and the slack,
electrical, drc and lvs figures equal those of the first run. The
placement check stopped with the same range error under sign-off 1.6d.
Its new failing lines are shortened below.

::

    FAIL  clocks       11 of 16 items passed, 16005 s
            fail port_skew/func/SS/clk: 0.087479 ns (at most 0.037035), u_addr_gen.x0_lanes[1613]$_DFFE_PP_/CLK ...; 277 of 669 port registers over
            fail slew/func/TT: 246.08 ps (at most 60), u_addr_gen.x0_lanes[1678]$_DFFE_PP_/CLK; 143 of 27497 pins over
    FAIL  ir           0 of 2 items passed, 17103 s
            fail drop/VDD: 11.3 % (at most 2), 79.1 mV at slices[1].u_slice (283.2, 47.337)
            fail drop/VSS: 9.5156 % (at most 2), 66.6 mV at slices[3].u_slice (666.336, 46.953)
    FAIL  routing      4 of 40 items passed, 19108 s
            fail rules/Lef58EolKeepOut/M2: 903 in .../routing/violations.txt: ...
    SIGNOFF FAIL swb_top (not signed off): 20 passed; failed: routing, ir, clocks; open: mutants, placement, drc, lvs, slack, electrical

Routing reports the router's own markers, nearly all in the congested
window west of the queue SRAM of data column 2. The clock slew and port
skew come from the lane registers of the address generator behind the
inferred clock gate whose net reaches 381 ps of slew at SS. The IR drop
is worst inside slices 1 and 3 with the full-load power, against 5.01%
by the project's check; the two were not reconciled. Each of the three
now has a pending row.

The 222 markers of M4.W.3 were traced to the slice's M4 pads of its M4
to M5 power vias over column SRAM 7 (slice x = 176 to 180 um). In the
slice's own run the SRAM is taken as its LEF pins, which these pads
overlap. In the top's windows the SRAM inside the slice's layout is an
empty cell without its pins, so the bare pads, 0.096 um high (four times
the least M4 width), break the rule. The top's own SRAMs are taken as
their LEF pins. This part of the drc row is a tool limit rather than a
layout fault, but it stays under the same pending row, since the other
markers of that check are the router's.

4. Checks run alone on T47
==========================

The checks of slack and electrical, and of placement, routing and LVS, were
run on their own on the routed top of T47 as routed, before the ECO stage
existed, while the rest of the checks were left for the whole run. Their
lines are listed below (``[open: ...]`` notes cut).

::

    OPEN  electrical   13 of 19 items passed, 2717 s
            fail slew/func/SS: 1 pins over; worst clkbuf_4_0__f__029865_/A 0.3154 ns (at most 0.15)
    OPEN  slack        39 of 42 items passed, 2720 s
            fail setup/func/SS: -0.33364 ns (at least 0), u_xbar.queue[3].u_queue.bank_index[2][2]$_DFF_P_/QN
                 to u_xbar.queue[3].u_queue.out_register[1][78]$_DFFE_PP_/D; 2582 of 66226 endpoints miss
            fail output_setup/func/SS: -0.060869 ns (at least 0), slice_hold_n[1]$_DFF_P_/QN to ch1_valid
            fail setup/func/TT: -0.060448 ns (at least 0), u_desc_table.q2_seq[0]$_DFFE_PP_/QN
                 to u_addr_gen.a1_seq[0]$_DFFE_PP_/D; 49 of 66226 endpoints miss
    figures: period_ns=0.7407 setup_slack_ns=-0.33364 hold_slack_ns=0.000407
    OPEN  placement    3 of 4 items passed, 182 s
            error legal: check_placement gave no verdict
    FAIL  lvs          7 of 8 items passed, 1003 s
            fail pending/*: nothing fails under the pending row swb_top:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 2423 s
            fail pending/*: nothing fails under the pending row swb_top:routing: remove the row

Routing and LVS pass on T47, which routed with no router markers, and
their rows were removed. The slew item is the clock buffer input that the
ECO stage now repairs (``top_eco``). Setup misses on the element queue's
read at SS and on the descriptor table's Q2 path at TT, and the output
bound of ``ch1_valid`` from the slice hold register misses by 60.9 ps at
SS. Hold passes at every corner by 0.4 ps or more. The placement check
stopped with the same range error as on T20 (``__n (which is 395) >=
this->size() (which is 374)``). DRC, the power grid, IR drop, clocks and
the checks of function and equivalence were not run on T47.

The checks of slack and electrical were run again on T47 after its ECO
stage, from the same committed files:

::

    FAIL  electrical   19 of 20 items passed, 2778 s
            fail pending/*: nothing fails under the pending row swb_top:electrical: remove the row
    OPEN  slack        39 of 42 items passed, 2782 s
            fail setup/func/SS: -0.29596 ns (at least 0), u_xbar.queue[0].u_queue.bank_index[2][1]$_DFF_P_/QN
                 to u_xbar.queue[0].u_queue.out_register[0][52]$_DFFE_PP_/D; 2619 of 66226 endpoints miss
            fail output_setup/func/SS: -0.057261 ns (at least 0), slice_hold_n[1]$_DFF_P_/QN to ch1_valid
            fail setup/func/TT: -0.036567 ns (at least 0), u_desc_table.q2_seq[0]$_DFFE_PP_/QN
                 to u_addr_gen.a1_seq[0]$_DFFE_PP_/D; 43 of 66226 endpoints miss
    figures: period_ns=0.7407 setup_slack_ns=-0.29596 hold_slack_ns=0.000597

Electrical now passes, and its row was removed. Setup at SS improved from
-333.6 to -296.0 ps, and hold still passes at every corner.

The IR drop check was run alone on T47 after its ECO stage, with the
grid and feed points of the floorplan document:

::

    OPEN  ir           0 of 2 items passed, 1808 s
            fail drop/VDD: 4.2164 % (at most 2), 29.5 mV at slices[3].u_slice (586.2, 53.817)
            fail drop/VSS: 3.6474 % (at most 2), 25.5 mV at slices[2].u_slice (417.336, 53.433)

The drop fell from 11.3% and 9.5% on T20, but stays over the top's 2.0%.
Sign-off's power analysis gives 0.511 W in all, against 0.423 W in the
project's check at 1.25 times full load with the SRAMs, and the project's
check reads 1.30% and 1.36% on the same layout, with its worst point also
at slice 3's node. The remaining difference was not traced in this run.
