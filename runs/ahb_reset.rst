.. ---------------------------------------------------------------------------
.. ahb_reset.rst    AHB side reset faults and the top of T55 and T56
.. ---------------------------------------------------------------------------

=================================================
AHB side reset faults, and the top of T55 and T56
=================================================

1. Faults
=========

Three faults of the AHB side's reset were found on the RTL and constraints
of T54.

* STATUS reads were answered OKAY while the AHB side itself was in reset,
  because the exemption of STATUS reads covered the AHB side's reset as
  well as the core's. After a minimum-length ``hresetn`` pulse, two STATUS
  reads in the first two ``hclk`` cycles returned 0 (BUSY 0, CORE_RESET 0)
  and the DESC0 write that followed got ERROR, against section 2.5 of the
  interface specification.
* The AHB reset's asynchronous assertion reached the D inputs of the
  command registers (``cmd_req``, ``cmd_op``, ``cmd_index``, the 128
  staging bits, ``failed``, ``orphan``) through logic alone. An assertion
  inside their setup window could leave a CMD write of op 1 with part of
  its index or descriptor words cleared, which the core domain then
  wrote. In reset the staging words and CMD were also cleared two
  ``hclk`` edges after a request rose while the request stayed open, so
  with ``clk`` slower than about 1.08 GHz the core domain could sample
  cleared words. The core end of the handshake (``swb_cmd_core``) took the
  core reset in the same way.
* ``hresetn`` had the 25% input delay and then a bound of 8,888.8 ps
  with no hold check on every path from the pin, although the bus
  interface takes it as a synchronous reset. A layout in which its release
  reached ``ahb_hreadyout`` and ``ahb_hresp`` a cycle after ``read_phase``
  and ``write_phase`` would have passed sign-off.

2. Changes
==========

* ``addr_error`` takes ``~ahb_rst_n | (core_reset_seen & ~status_read)``,
  so only the core reset exempts STATUS reads (commit aea4737).
* ``ahb_rst_n`` is a register on ``hclk`` in the reset control, so the
  AHB reset reaches every register of the command path at one edge. The
  staging words and CMD are cleared in reset only while no request is
  open, and a request that the reset left open (``orphan``) has them
  cleared when it ends. ``swb_cmd_core`` takes its reset from the register
  ``core_in_reset`` (aea4737).
* ``hresetn`` has the AHB budget of 1,100 ps in functional mode, timed at
  setup and hold into the bus interface. The bound and the removed hold
  check stay only on its asynchronous clear of the AHB reset synchronizer,
  in both modes (commit a067cf0).

3. Checks before and after
==========================

Each check below was run on the RTL before the changes (commit c4fe211,
built from a scratch copy) and after them.

=====================================  =================================  ==============
Check                                  Before                             After
=====================================  =================================  ==============
``test=reset_ahb_exit``                fail, 41 mismatches                pass, 1.2 s
``test=reset_ahb_commit``              fail, 7 writes lost at clk 5 ns    pass, 1.6 s
``test=reset_ahb +hclk_ns=2.2311``     fail, 41 mismatches                pass, 3 to 4 s
``make reset-proof``, command task     fail (``cmd_req``, ``cmd_op``      pass, 4 s
                                       differ after the first edge)
=====================================  =================================  ==============

On the earlier RTL the exit case failed 16 of its first 20 trials with
lines such as::

    419.278 ns MISMATCH AHB reset exit, trial 0 (release 0.02 into hclk 2.2222 ns, no command): STATUS read at hclk 1 after hresetn rose answered OKAY (00000000) with the AHB side in reset
    419.278 ns MISMATCH AHB reset exit, trial 0 (release 0.02 into hclk 2.2222 ns, no command): write of DESC0 at hclk 3 answered ERROR after an OKAY STATUS read with BUSY 0

The four trials that passed opened with a write, whose ERROR response
moved the first STATUS read to the third cycle. With ``clk`` at 5 ns the
earlier RTL lost the descriptor writes of steps 0 to 6 (``hresetn`` 0.37
to 11.04 ns after the CMD write): the staging words and CMD were cleared
together before the core domain sampled them, so it took op 0 and never
wrote a mix. By hand, outside the runs, it lost writes with ``clk`` at
2.0 ns and slower (3, 4 and 10 of 12 steps at 2.0, 3.3 and 8 ns) and none
at 1.0 and 1.3 ns.

The command task of the reset proof compares two copies of the AHB side
and the handshake's core end, one of which takes a chosen reset assertion
one edge late. It fails on each of three copies with one fault (the AHB
reset register bypassed, the core end reset by the core reset directly,
the staging words cleared while a request is open), which ``make
reset-proof-broken`` repeats in CI. Each step of the proof is one edge of
both clocks, so the ratio of the clocks is not searched.

4. Layout
=========

T55 was laid out from the new top netlist with the settings of T54. Its
core came out one row taller, 655.776 x 207.360 um, because the top's own
cells at scan area grew to 16,393.0 um2, and its die of 657.936 x
209.520 um (137,850 um2) was over the goal of 137,000 um2. T55 was not
signed off. T56 sizes the core with a growth allowance of 28% in place of
29%, the largest whole percent that keeps the die at 657.936 x 207.360 um.

=====  ============  ========  ===========  =======  ========  =====  =======
Run    Stage         WNS ps    TNS ps       Hold ps  Overflow  DRC    Util%
=====  ============  ========  ===========  =======  ========  =====  =======
T54    ECO, finish   -273.2    -247,898.1   2.8      n/a       0      65.60
T55    ECO, finish   -161.4    -167,260.1   3.5      n/a       0      64.75
T56    placement     7.1       0.0          -9.0     0.093     n/a    62.12
T56    clock tree    -80.1     -3,033.3     -10.2    n/a       n/a    64.63
T56    global route  -366.0    -153,864.6   -97.0    3,935     n/a    64.62
T56    route         -263.9    -93,603.1    0.5      n/a       0      65.13
T56    ECO, finish   -264.3    -95,437.9    0.5      n/a       0      65.13
=====  ============  ========  ===========  =======  ========  =====  =======

5. hresetn paths on T56
=======================

``make hresetn-paths`` reports the paths from ``hresetn`` on the routed
T56 with its extraction. The slack of each group is listed below, in ps.
In functional mode case analysis holds ``test_mode`` at 0, which cuts the
path into the AHB reset register; in shift mode that path is timed with the
tester's budget like the rest. The synchronizer's clear has the bound of
four cycles and no hold check in both modes.

=====================================  =========  =========  =========  =========
Endpoint, check                        func SS    func FF    shift SS   shift FF
=====================================  =========  =========  =========  =========
``read_phase``, setup                  734.7      895.0      7,112.5    7,272.8
``read_phase``, hold                   150.0      67.6       150.0      67.6
``write_phase``, setup                 746.0      901.2      7,123.8    7,279.0
``write_phase``, hold                  136.6      60.9       136.6      60.9
``ahb_hreadyout``, setup               783.1      921.7      7,160.9    7,299.5
``ahb_hreadyout``, hold                135.8      61.1       135.8      61.1
``ahb_hresp``, setup                   809.9      933.7      7,187.7    7,311.5
``ahb_hresp``, hold                    96.6       40.7       96.6       40.7
``ahb_rst_n`` register, setup          no path    no path    7,146.6    7,291.2
``ahb_rst_n`` register, hold           no path    no path    141.4      62.2
synchronizer clear, recovery           7,402.5    7,575.4    7,113.7    7,286.6
synchronizer clear, removal            no path    no path    no path    no path
=====================================  =========  =========  =========  =========

The functional setup path to ``read_phase`` at SS reads::

    1100.0 1306.2 ^ input external delay
       8.8 1315.0 ^ hresetn (in)
       ...
       0.4 1558.0 ^ u_ahb_slave.read_phase$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_R)
           2332.1 ^ u_ahb_slave.read_phase$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
     -39.5 2292.7   library setup time
            734.7   slack (MET)

6. Sign-off of T56
==================

The top's whole sign-off run on T56 (commit aa29140, ``signoff run
--record``, 12,675 s with six jobs) ended in SIGNOFF FAIL, with 22 checks
passed. Its lines are listed below.

.. code-block:: text

    OPEN  slack        37 of 42 items passed
          fail setup/func/SS: -0.26362 ns, u_desc_table.q2_seq[1]$_DFFE_PP_/QN to u_addr_gen.a1_seq[1]$_DFFE_PP_/D; 1802 of 66270 endpoints miss
          fail output_setup/func/SS: -0.024962 ns, slice_reset[2].u_sync.second_q$_DFF_PN0_/QN to ch2_valid; 3 of 2571 endpoints miss
          fail setup/func/TT: -0.005087 ns, 1 of 66270 endpoints miss
          fail hold/func/FF: -0.000444 ns, llc_valid to u_llc_ingress.line_valid$_DFF_P_/D; 1 of 66122 endpoints miss
          fail hold/shift/FF: -0.000444 ns, the same path
    FAIL  electrical   17 of 19 items passed
          fail slew/func/SS: 4 pins over; worst _086014_/A3 0.2052 ns (at most 0.15), load_slew52729/A 0.2051 ns (at most 0.15)
          fail slew/shift/SS: the same pins
    PASS  clocks       16 of 16 items passed
    PASS  crossings    11 of 11 items passed
    OPEN  mutants      1 of 2 items passed (25 of 30 caught, 16 of 20 in control logic)
    OPEN  placement    3 of 4 items passed (check_placement range error, tool row)
    ERROR power        error run: macro.report: there is no file build/signoff/swb_slice/report.json
    ERROR ir           the same
    ERROR levels       the same

Clocks passed with 30.7 ps of port register skew against 37.0 ps and
58.7 ps of clock slew at TT against 60 ps. DRC, LVS, routing, equivalence,
the RTL check, gate-level simulation, crossings, exceptions, constraints,
the SDC check, macros and the die goal (136,430 um2) passed.

Power, IR and levels read the slice's own whole sign-off report, which was
not on the replaced build machine: the slice's run had been made on the
earlier machine, and the top's run was started before the slice's was
repeated here. These three were then run again alone (section 7).

The slew miss is one net of the ``test_mode`` fanout. An INVx1
(``_084563_``) at the end of a chain of repair buffers drives three loads
over about 90 um of wire, 14 fF, and sign-off reads 205 ps of slew at SS
in both modes. The flow holds ``test_mode`` by case analysis while it
repairs, because releasing it put the reset tree on paths of a whole cycle,
and its timer then gives a net behind a constant no slew (21.8 ps at that
pin), so neither the repair nor the ECO stage saw the net. T54's layout
had no such net. The fix, a repair of the limits with ``test_mode`` free
before the ECO stage's timing repair, needs a new layout and was not made
in this run. The item stands in ``signoff/pending``.

The hold miss of 0.4 ps at ``llc_valid`` is the input path that the flat
timing also reads as the worst hold path (-15.3 ps flat). The flow read
+0.5 ps on the same layout.

7. Slice run and the top's power, IR and levels
===============================================

The slice's whole sign-off run on the present build (the files of commit
aa29140, S20 rebuilt to the same figures) passed 28 checks and failed its
record check alone, on one testbench figure that the AHB reset cases
moved::

    FAIL  record       39 of 40 items passed
          fail bench_window_start_ns: 308.95, recorded as 300.07 (within 6)

The run with ``--record`` then ended in SIGNOFF PASS with 28 checks passed
(setup +10.9 ps, hold +8.7 ps, IR drop 0.20%, mutants 26 of 30 and 15 of
20 in control logic), and wrote the slice's figures to
``runs/signoff.csv``. The top's power, IR and levels checks were then run
alone (``--only power,ir,levels``) against the first of these slice
reports, in 1,997 s.

.. code-block:: text

    PASS  power        4 of 4 items passed (405.26 mW, each swb_slice with the 65.23 mW of its own run)
    PASS  ir           2 of 2 items passed (0.886% at worst, 6.2 mV; VDD at 741 feed points, VSS at 780)
    FAIL  levels       fail swb_slice: build/signoff/swb_slice/report.json says FAIL

Levels read the report of the slice's first run, whose only failure was
the record check, because the run with ``--record`` was written to a
folder of its own (``build/signoff/swb_slice_record``) so as not to
empty the slice report that the top's run was reading. Levels was not
run again against a passing slice report in this session.
