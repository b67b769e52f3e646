.. ---------------------------------------------------------------------------
.. verification.rst    Testbench, reference model and test plan
.. ---------------------------------------------------------------------------

===========================
Shymkent-SWB verification
===========================

1. Testbench
============

The top-level testbench (``swb_tb``) drives every port of ``swb_top`` and
checks what it sees against a reference model. It was written from the
interface specification alone, before the RTL was read. The design stands
once, as ``dut``, with no parameter override, and the bench reaches no signal
inside it.

``clk`` runs at the period given by ``+period_ns`` and ``hclk`` at 2.2222 ns
unless ``+hclk_ns`` sets another period, with its first edge 0.131 ns after
time 0 (``+hclk_phase_ns``). Inputs change 100 ps after a rising edge of
``clk`` and 300 ps after one of ``hclk``. Outputs are sampled 10 ps before
each rising edge, and a transfer is counted at that edge. Both resets start
high, fall 0.2 ns into the run so that the asynchronous resets act, and are
held for their minimum length. ``hresetn`` is released synchronously to
``hclk``, as AHB-Lite requires: just after a rising edge, or in the AHB exit
cases at a point from 0.02 to 0.93 of the cycle that follows it. ``rst_n``
may rise at any time.

Two cases of ``test=reset_ahb`` change a clock period between transfers,
with the traffic running, and restore it afterwards. The second pass of
descriptor writes runs ``clk`` at 5 ns (``+slow_clk_ns``), and the AHB exit
cases run ``hclk`` at 2.2222, 1.9, 2.7 and 3.4 ns. Every bound that the bench
derives from a period follows the current one.

The drivers are listed below.

==============  ======================================================================
Port            Driver
==============  ======================================================================
LLC             a queue of lines; a line is offered until it is taken, also through a reset
channels        ready always, at random with a set probability, in long stalls, or held low
gather          a queue of requests, each marked for the contention-free bound or not
AHB             one master process running queued transfers back to back
resets          ``rst_n`` and ``hresetn`` asserted at any time, also between clock edges
==============  ======================================================================

Every run ends with the traffic stopped and every channel ready. The bench
then waits until no write is offered, every gather is granted and the model
holds no unwritten byte, checks the counters against the model, holds every
port idle for 600 ``clk`` cycles, and prints ``BENCH PASS`` or ``BENCH
FAIL``. A watchdog ends a run that is still going after 400 us of simulated
time.

1.1 Root clock gate check
-------------------------

The root clock gates are checked by two modules of their own that are bound
into the RTL, since no port shows whether a gate is shut. They are the
project's only white-box check and are listed below.

========================  ===================================  ==============================================
Module                    Bound into                           Work
========================  ===================================  ==============================================
``swb_idle_watch``        ``swb_top``                          decides from the ports alone when the top is
                                                               idle
``swb_root_gate_check``   ``unit_clock_gate`` (every top unit  fails the run at the first rising edge of the
                          root gate) and ``swb_slice_clock``   gated clock while the top is idle
                          (every slice root gate)
========================  ===================================  ==============================================

The rule comes from the design specification, section 8: at idle, with
clocks running, only the port registers, the wake logic, the synchronizers
and the root of each tree toggle, so every root gate must be shut. The top
counts as idle once 400 ``clk`` cycles plus 8 ``hclk`` cycles have passed
with both resets high, ``scan_en`` and ``test_mode`` low, no line, gather
or channel write offered, no gather outstanding or granted, and no AHB
transfer made. The specification states no time for the gates to close after
the traffic stops, so the check waits for the command bound of section 4.5
of the interface specification without its allowance for lines waiting in
the input queue. With the 600 idle cycles at the end of each run, the check
judges about the last 180 cycles of every run, and the idle cases of
``test=idle`` give it longer windows.

The modules are compiled by ``make bench`` alone, which adds them to the
files of ``design.json`` (``tb/bench.mk``), and continuous integration runs
them with the twelve runs. They are not in the bench that sign-off builds,
because its design check fails a bench that reaches inside the design. With
them added to ``design.json`` (run ``build/signoff/design_with_gate_check``)
it reported::

    fail bench/inside: 3 places where the bench reaches inside the design: tb/swb_idle_watch.sv:73
    bind swb_top, tb/swb_root_gate_check.sv:30 bind unit_clock_gate, tb/swb_root_gate_check.sv:36
    bind swb_slice_clock

The check therefore does not run in sign-off's bench, coverage, mutant and
gate-level runs, in the slice's sign-off, or in the power simulations of the
netlists, which all take their files from ``design.json``. Since it is
compiled only with the RTL, where both bound modules exist, it needs no guard
for netlists. ``make bench-gates-broken`` shows that it fails: in a copy of
the RTL whose input queue gate has its scan enable inverted, ``test=idle``
stops at::

    [1133.000] %Error: swb_root_gate_check.sv:21: Assertion failed in swb_tb.dut.u_queue_gate.root_gate_check:
    swb_tb.dut.u_queue_gate.root_gate_check: gated clock edge at 1132.570 ns with the top idle

2. Reference model
==================

The model (``swb_ref_pkg::swb_ref_model``) holds the 128 descriptors with
their valid bits and maps each accepted line as in section 3.2 of the
interface specification. Dropped lines are counted by kind. For every DRAM
byte it keeps the values of the element writes in arrival order.

Channel writes are checked byte by byte. For each byte the model keeps the
range of positions in its value list on which the channel writes so far can
end. A written value must match a later position than the lowest of these,
which enforces the byte rule of section 3.3 without choosing between equal
values. After the final drain the last value of every byte must have been
written. A write to a line or byte with no pending element write fails, so a
write repeated after an idle period is caught.

A gather records, for every byte of its line, the position of the last
element write from lines accepted in the same cycle or earlier. At the grant
every such position must be covered by a channel write made at or before the
edge that ends the previous cycle (section 5.1). Grants must come in request
order and every gather must be granted. The latency bound of section 5.2 is
applied only where the test states that there is no contention. The model
then takes the bound as 10 when the line still has unwritten bytes at the
acceptance and as 6 otherwise, and drops it when an earlier gather is
outstanding or the line's channel is stalled during the wait.

A line accepted between the CMD write of a descriptor and the STATUS read
that shows BUSY 0 may use either descriptor (section 4.5). The model then
adds the values of both mappings as optional, which the channel may write or
skip, and keeps the counters as ranges.

3. Test plan
============

The runs of the testbench are listed below, named by their plusargs. The
findings R1 to R7, the cases S1 to S6 and the findings T1 to T10 are those
of the Shymkent-SWB design review, sections 2 to 4. The run
``test=reset_core`` adds ``+verilator+rand+reset+2 +verilator+seed+7`` for a
random start.

=========================  ==============================================================  ================
Run                        What it checks                                                  Rule or finding
=========================  ==============================================================  ================
``test=workload``          Size 4 at stride 16, a line in every cycle, channels ready.     3.3, 4.4, peak
                           Element writes per cycle over 1,200 cycles, at least 15.8.      rate, power
                           Power window.
``test=quarter``           Six regions of sizes 1 to 8, one line every four cycles,        3.3, 5.1, power
                           gathers. Power window.
``test=idle``              Burst with ``ch2_ready`` held low across a long pause, the      4.5, 5.2, 7, R4,
                           held write sent once. Idle window with nothing offered. Then a  T1, T2, T5
                           line, a gather and an AHB read in one cycle, and each port
                           alone after idle, each taken in its first cycle. A counter
                           read, a descriptor read and a descriptor write, each alone
                           after idle, within the command bound. On each slice, a line
                           whose eight 8-byte elements go to eight DRAM lines of the
                           slice in one column, so that its last group takes four
                           steps, then 600 idle cycles. Transport stage cases after
                           idle (section 3.1).
``test=contiguous``        Size 4 and size 8 at a stride equal to the size, a line per     3.3, R7
                           cycle, with line-aligned bases and with bases 4, 8, 32 and 56
                           bytes into a DRAM line, where each line splits over two
                           slices. Lines per cycle over 600 cycles, at least 0.99.
``test=gather``            Misses and hits without contention (6 and 10). Gathers with an  3.3, 5.1, 5.2, 6,
                           unrelated and with a related line at quarter load. Unrelated    R1, S1, S3, S5,
                           line alone in the gather's cycle. Gather under a continuous     T6, T8, T10
                           stream to its line. On each slice, a lone line while an
                           unrelated gather arrives every 8 cycles, written within 60
                           cycles. On each slice, a gather 0 to 13 cycles behind a line
                           to its DRAM line, with the channel held low for 60 cycles (no
                           grant allowed) and with it high, and on slice 0 the same for
                           every element of a line of eight entries. On each slice, a
                           gather 0 to 14 cycles behind a line that allocates four
                           entries in each of two groups, for each line of the second
                           group. A gather 12 to 32 cycles after a one-entry line, 420
                           times on slice 0 and 63 times on the others. Stale miss with
                           channels 0 and 3 stalled. Transport stage cases on latency
                           (section 3.1).
``test=combine``           Full entries by contiguous 4-byte runs. High-water drains       3.3, 6, R2, R3
                           under interleaved 4-byte regions at stride 8. Column conflict
                           (size 8, stride 64), then a gather hit. Back-to-back groups to
                           one line. Stride 0 at every size. Then on each slice in turn,
                           with its channel held low: all 20 entries in use by lines and
                           by twins that differ in DRAM address bit 29, then rewritten;
                           chains of up to six entries of one line closed by gathers and
                           drained in arrival order; chains made by rewrites 24 cycles
                           apart; a gather to each of 20 entries as they drain, in and
                           against arrival order; 24 chains of three entries, each with
                           two gathers waiting on several entries and four allocations
                           of another line in one group between the second and third
                           entry; four groups of four allocations back to back from
                           each position of the free list; a line rewritten while its
                           first entry waits at the channel, with the channel released 0
                           to 20 cycles later; gathers to one of 16 entries while the
                           older ones drain; random traffic with the channel stopped, in
                           long stalls, at 15% and always high.
``test=ahb``               Reset values, every register, every ERROR case (size,           2.5, 4, 4.5, 6,
                           alignment, unmapped, writes under BUSY). Back-to-back, idle     8.1, S2, S6
                           and deselected transfers. Descriptor and counter reads.
                           Dropped lines by kind. Commit while lines of the region wait.
                           Descriptor writes in traffic. Reads do not hold traffic. A
                           core reset invalidates the table.
``test=backpressure``      Random ready per channel, each channel stalled for 400 cycles   2.3, 3.3, 5.1,
                           in turn, periodic long stalls. Transport stage cases with       T3, T4
                           channels held off (section 3.1).
``test=reset_core``        ``rst_n`` in traffic at five points of a ``clk`` cycle,         8.1, 8.3, R5, S4
                           outputs falling at once. Held line and gather taken on exit
                           within the bound. AHB answers during the reset. ``rst_n`` in
                           each ``hclk`` cycle of a command. Both resets at their minimum
                           length, alone and together, in four orders. On each slice,
                           ``rst_n`` at two points of a cycle while the slice holds
                           entries behind its stopped channel with gathers waiting, then
                           new traffic that must drain, have every gather granted and
                           leave the ports idle. ``rst_n`` at idle after 80 lines, at
                           two points of a cycle, with a lone gather as the first
                           transfer after it (miss bound 6). Then a gather behind a
                           line whose descriptor read waits behind 20 lines of 1-byte
                           elements, granted only after that line's write.
``test=reset_ahb``         ``hresetn`` in traffic at five points of an ``hclk`` cycle      2.5, 8.2, 8.3,
                           with transfers in flight. Transfer in the first cycle after     R6
                           the reset. Register reset values. ``hresetn`` in each of
                           the 12 ``hclk`` cycles after the CMD write of a descriptor
                           write, with ``clk`` at the run's period and then at 5 ns.
                           Every write must be made whole. ``hresetn`` 0 to 6 ns
                           after the CMD write of a descriptor read, in 40 steps, then
                           a descriptor read as the first command, which must return
                           its own descriptor. Both resets as above. AHB exit cases
                           (section 6.4). ``hclk`` at 2.2311 ns.
``test=random +seed=1``    Random regions, rates, ready patterns, gathers, commits and     all of the above
                           counter reads, with one core and one AHB reset.
``test=random +seed=2``    The same with another seed and ``hclk`` at 2.2113 ns.           all of the above
=========================  ==============================================================  ================

One further run, ``test=held_reads``, is kept out of ``design.json``,
because the current RTL fails it and the mutant check needs every run to
pass without a mutant. It stops channel 0 behind 6 to 10 lines whose
8-byte elements at a stride of 256 bytes all go to slice 0, and then sends
12 to 28 lines of a region that was never written. Once the channel is
released and the block has drained, a line of another region and a gather
of an unrelated DRAM line are taken in one cycle, and the gather must meet
the miss bound of 6 (section 5.2). The 45 trials take 0.7 s. ``make
bench-open`` runs it against its row ``bench.held_reads`` in
``signoff/pending`` (section 6.2), and the case joins ``test=gather`` once
the RTL meets the bound.

Two further runs repeat parts of ``test=reset_ahb`` alone, as sign-off
takes no more than twelve runs. ``test=reset_ahb_commit`` runs the
descriptor writes under ``hresetn`` at both ``clk`` periods (1.6 s), and
``test=reset_ahb_exit`` runs the AHB exit cases (1.2 s), both described in
section 6.4.

A lone line in an otherwise empty block is given 60 cycles from its
acceptance to its channel write: the pipeline depth of the design
specification, sections 3 and 4, plus the 16-cycle wait of section 3.3 of the
interface specification. The runs measure 29 and 30 cycles with the
transport stage (28 and 29 before it). A run ends with
``BENCH FAIL`` at its 41st mismatch, so that a broken design does not run on
to the watchdog.

The random start state comes from the simulator's random initialisation:
``test=reset_core`` runs with ``+verilator+rand+reset+2``, and the sign-off
gate-level runs repeat every run from random starts and from all ones.

A second, small testbench (``swb_xcheck_tb``) runs in the four-state
simulator from an all-unknown state with every input idle. It fails when
``llc_ready``, ``gather_req_ready``, ``gather_gnt``, ``ch0_valid`` to
``ch3_valid``, ``ahb_hreadyout`` or ``ahb_hresp`` is unknown in both resets
or in the 400 ``clk`` cycles after their exit. The make targets for the
four-state simulator are in tools/, and those for Verilator in tb/bench.mk.

3.1 Transport stage cases
-------------------------

The cases below cover the findings T1 to T10 of the review of the transport
stage. They were written from the interface specification and test only the
ports, so they apply with and without the transport register stage. Sign-off
allows no more than twelve runs, so the cases run at the end of three of the
existing runs, and ``+test=transport`` runs all of them alone. Each case
starts from an empty block with every channel ready, and uses regions 80 to
85 with DRAM bases from 0xA0_0000_0000, which no other case reaches.

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - Finding
     - Run
     - Stimulus
     - Checked
   * - T1, T5
     - ``test=idle``
     - After 200 idle cycles, a gather to an unrelated DRAM line, once with
       each slice as its home.
     - Each gather is a miss granted in cycle 6 at the latest.
   * - T2
     - ``test=idle``
     - Ten lines of 4-byte elements at stride 16, each sending one group to
       every slice and followed by 40 idle cycles. Three lone gathers, 40 idle
       cycles apart. Then a line in every cycle.
     - Each gather is granted in cycle 6 at the latest. At least 15.8 element
       writes per cycle over 600 cycles after the first 100 lines.
   * - T3
     - ``test=backpressure``
     - Every channel held low for 400 cycles while 100 lines of 8-byte
       elements at stride 72 are offered. Every 50 cycles, a gather to a DRAM
       line of an accepted line, the newest and an older one in turn.
     - Each gather taken in the stall has an older write to its line pending
       in the model, so the model's ordering check applies to it. No grant
       comes in the stall. Every gather is granted within 3,000 cycles of the
       release. The lines accepted in the stall are reported.
   * - T4
     - ``test=backpressure``
     - On each slice with its channel held low, a line of 8-byte elements at
       stride 264, which sends one element to each of eight DRAM lines of the
       slice. A gather to one of them (G) is taken 0 to 14 cycles after the
       line, with and without an earlier line three cycles ahead that leaves
       an open entry for G. Slice k tries elements k and k + 4, in 240
       trials.
     - The gather is taken at the intended distance behind the line and has
       an older write to wait for. No grant comes in the 30 cycles after it
       while the channel is held. After the release the grant must follow
       the channel write of G (model).
   * - T6
     - ``test=gather``
     - Four lines of 1-byte elements of another region, and a gather to an
       unrelated line taken 0 to 4 lines behind them, once with each slice as
       its home.
     - The gather is taken at the intended place in the line stream. Taken
       with the first line, while the input queue is empty, it is granted in
       cycle 6 at the latest. Its latency behind four queued lines is
       reported.
   * - T8
     - ``test=gather``
     - On each slice, a line that half fills two DRAM lines, one of them on
       the slice, and a gather to that one 5 to 13 cycles before the measured
       time of the line's channel write, in five steps.
     - At least one gather on each slice hits an entry. Each hit is granted in
       cycle 10 at the latest. The latency is reported.
   * - T10
     - ``test=gather``
     - On each slice, a line of 8-byte elements at stride 512, whose eight
       elements fall in one column of eight entries, and a gather to an
       unrelated line of the slice 0 to 19 cycles after it.
     - The latency is reported. The interface counts the column hold as
       contention, so no bound applies.

4. Readings of the specification
================================

Where the specification leaves room, or where the bench checks a figure of
it with a limit of its own, the bench takes the reading below and checks it.

* Gather latency is counted in rising edges of ``clk``. The accepting edge
  ends cycle 0, and a grant sampled at the edge that ends cycle n has
  latency n.
* A command racing a core reset may complete or fail (section 8.1). A
  failed one must leave the staging words untouched, and a completed one must
  be whole.
* After ``rst_n`` falls, a write must get ERROR and STATUS.CORE_RESET must
  read 1 after three ``hclk`` cycles, against 3 ``clk`` plus 3 ``hclk``
  cycles in section 8.1. The difference covers synchronizers that resolve
  late, which never happens in simulation.
* A transfer in the first two ``hclk`` cycles after ``hresetn`` rises must
  get ERROR, because the AHB side leaves reset through a two-flop
  synchronizer (integration notes, section 3). Once the AHB side has
  answered OKAY no STATUS read gets ERROR, and once STATUS has shown BUSY 0
  no staging write is refused, until the next reset or command. While only
  the core is in reset a STATUS read is answered OKAY.
* ``ahb_hreadyout`` and ``ahb_hresp`` are checked in every AHB reset, as
  section 8.2 states them.
* After ``hresetn`` STATUS.BUSY may read 1 until a command that was in
  progress at the reset ends its handshake (section 8.2). The bench polls it
  to 0.
* A descriptor write whose CMD write completed before ``hresetn`` fell must
  be made (section 8.2).
* Each command is checked, only while every channel is ready, against 400
  ``clk`` cycles plus 8 ``hclk`` cycles, the bound of section 4.5 without
  its allowance for lines waiting in the input queue.
* A counter read in traffic is checked against the model's count at the CMD
  write and at the BUSY 0 read (section 4.4). For LINES_OUTSIDE,
  LINES_INVALID and ELEMENTS the lower bound is the previous reading instead,
  since lines still in the input queue at the CMD write are not yet counted.
* A write with op 0 leaves BUSY 0 for the next STATUS read.

5. Not covered
==============

The following is not checked by the testbench.

* A difference between simulation and synthesis semantics in the RTL. A
  static function called from two places simulated correctly but became a
  net with two drivers in the netlist that the sign-off tool reads, and the
  bench failed only there. Every function is now declared ``automatic``;
  no check of the project's own looks for such nets.

* Counter wrap at 2^32.
* The order of channel writes to one DRAM line that share no byte (section
  3.3). The model checks the order byte by byte.
* Which of the two descriptors a line accepted during a commit used. Its
  values are only required to come from one of the two mappings, in order,
  and the unused mapping can hide a wrong value equal to one of its own.
* The 16-cycle wait of section 3.3 is not measured, because the arrival of an
  element write in a slice is not seen at the ports. Every line must still be
  written within 6,000 cycles of the traffic stopping.
* Descriptors that break the alignment rule of section 3.1, and windows that
  cross the end of the shadow address space.
* Scan shift (``scan_en`` and ``test_mode`` stay 0) and ``scan_out``, which
  section 7 covers on the placed netlists.
* An ``hresetn`` or ``rst_n`` that falls close to a clock edge, which
  zero-delay simulation cannot show. That no register of the command path
  takes such an assertion at the first edge after it is proved instead
  (``make reset-proof``, command task).
* Idle and quarter-load power, which come from the activity of the runs
  ``test=idle`` and ``test=quarter`` between their window figures.
* Clock gating in sign-off's runs and on netlists. The root clock gate check
  of section 1.1 runs only in ``make bench``, on the RTL, and the gates
  inferred by synthesis are not checked at idle.

6. Results
==========

The runs below were made with Verilator 5.046 with ``make -f tb/bench.mk
bench`` on the RTL of the commit that added the testbench. The runs took
16.4 s together. With the slice cases of section 3 on every slice, all
twelve runs pass on the current RTL and take 10.8 s together, of which
``test=combine`` takes 2.7 s. Their figures are those of the table, apart
from the cycle counts, on the RTL with the transport stage. The last row
is a case of ``test=gather`` that also runs alone; it is not among the
twelve.

==========================================  ======  ==========================================================
Run                                         Result  Figures
==========================================  ======  ==========================================================
``test=workload``                           pass    16.000 element writes per cycle; 2,098 cycles
``test=quarter``                            pass    0.250 lines per cycle
``test=idle``                               pass    miss latency after idle 6 on every slice, lone gathers 6
``test=contiguous``                         pass    1.000 lines per cycle at size 4 and at size 8
``test=gather``                             pass    miss 6, hit 10, related line 26, line to channel 29 cycles
``test=combine``                            pass
``test=ahb``                                pass
``test=backpressure``                       pass    83 of 100 lines taken in the stall of every channel
``test=reset_core ...``                     pass    BUSY falls 15.6 ns after a counter read's CMD write
``test=reset_ahb ...``                      pass
``test=random +seed=1``                     pass
``test=random +seed=2 ...``                 pass
``test=held_reads`` (section 6.2)           pass    0 of 45 gathers over the miss bound 6; before the RTL change,
                                                    13 of 45 in cycle 9
==========================================  ======  ==========================================================

A first version of the bench failed ``test=reset_core`` and
``test=reset_ahb``. It read section 8.1 as requiring FAILED for a command
still BUSY when the core reset came, and section 8.2 as clearing BUSY with
``hresetn``. Both sections now state the outcomes that a crossing allows
(either outcome for a command racing a core reset; BUSY held until a
command in progress at the AHB reset ends its handshake), and the bench
checks those.

The slice reset cases on slices 1 to 3 first failed ``test=reset_core`` in
the traffic that follows them: a gather was granted 15 cycles before an
older write to its DRAM line reached channel 1. The gather unit keeps its
notes of older lines by record index, and a newer line that reused the index
of a noted line, before the gather had searched again, erased the note. The
gather unit now holds such a gather for one more search (specification,
section 5), and the run passes with the miss and hit bounds unchanged. Ten
further seeds of ``test=random`` pass on the fixed RTL.

Two copies of the RTL, each broken on purpose, show that the model's checks
fail on a bad design. With one data bit of ``ch0_data`` inverted,
``test=combine`` fails on the first write to that byte (``test=workload``
passes, since its masks never enable that byte). With the span check of the
gather unit switched off, ``test=gather`` and ``test=quarter`` fail on grants
given before an older write was on its channel.

The four-state reset check passes on the RTL. It fails, as it must, on a copy
whose input-queue occupancy register has lost its reset: ``llc_ready`` is
unknown in all 400 samples.

6.1 Mutant check
----------------

The sign-off mutant check was run on the slice, whose mutants sit in the
instance of slice 0, and on the top, with the default draw of 30 mutants
over all modules and 20 in control logic. The bar is 26 caught over all
modules and 14 in control logic, and a hung run counts as caught. The counts
of each round are given below. Rows 5 to 8 come from the runs
``build/signoff/top_mutants_before``, ``slice_mutants_before``,
``top_mutants_after`` and ``slice_mutants_after``, each made with
``--only mutants -j 4``, and the next two from ``build/signoff/fn_top``
and ``fn_slice``, made with ``--only bench,mutants,coverage -j 4``. The
last three rows come from ``build/signoff/mut_slice_base``,
``mut_top_idle`` and ``mut_slice_idle``, each made with ``--only
bench,mutants -j 4``.

==============================  =====  ==========  ==========  ===============
Bench                           Level  All caught  Equivalent  Control caught
==============================  =====  ==========  ==========  ===============
before the slice 0 cases        slice  20 of 30    3           17 of 20
first round                     slice  22 of 30    3           19 of 20
second and third round          slice  23 of 30    3           19 of 20
second round                    top    20 of 30    0           16 of 20
slice cases on every slice      top    23 of 30    0           16 of 20
slice cases on every slice      slice  27 of 30    3           19 of 20
core reset at idle              top    23 of 30    0           17 of 20
core reset at idle              slice  27 of 30    3           19 of 20
survivors tried again           top    23 of 30    0           17 of 20
survivors tried again           slice  27 of 30    3           19 of 20
transport stage RTL             top    23 of 30    0           17 of 20
transport stage RTL             slice  26 of 30    3           18 of 20
idle at every run end           top    23 of 30    0           17 of 20
idle at every run end           slice  26 of 30    3           18 of 20
AHB reset cases, T56            top    25 of 30    0           16 of 20
==============================  =====  ==========  ==========  ===============

The first round (full buffer, chains closed by gathers, gathers behind
their line, resets with entries pending) caught 13 (tail of a line), 21
(pending flags reset), 93 and 103 (filling a gather wait slot). In the
second round the twins of region 44 caught 22, a tag compare on lane 0 of
entry 11, because only lane 0 of a group reaches that compare. With the
slice cases on every slice, the offset contiguous regions and the lone line
under gathers, the earlier slice survivors 4, 17, 23 and 27 are caught in
``test=combine`` and ``test=reset_ahb``, and the slice meets both bars. Its
row in ``signoff/pending`` was removed, and the slice check then passes
(run ``build/signoff/slice_mutants_final``).

The case of ``rst_n`` at idle in ``test=reset_core`` catches control mutant
100, which keeps the gather unit's clock gate shut in reset. The unit then
leaves reset with the sequence numbers of the lines before it, and the lone
gather after the reset is held far past its bound::

    25679.950 ns MISMATCH gather not granted within 100 cycles
    25700.560 ns MISMATCH gather miss for 1fd8a19cf accepted at edge 34604 granted in cycle 127, bound 6

The top stays below its bar over all modules. Its report notes that
"survivors were not tried for differences that no output uses: the design
is too large", so a mutant that no input can expose counts there as a
survivor and is not replaced. In the earlier rounds each survivor of both
levels was run in all twelve runs on the mutant netlist of its check, with
the mutant on and off, in a copy of the bench that records every output at
every rising edge of ``clk`` and ``hclk``, and the two records were
compared. On the RTL with the transport stage the top was drawn again (run
``build/signoff/mut_top``). Each survivor was then written into a scratch
copy of the RTL, in its own instance only, and run in the twelve runs in a
copy of the bench that records every output at each falling edge of ``clk``
and ``hclk``. Neither copy is part of the project. The survivors at the top
are listed below.

=======  ==================================================  ===========================================================
Mutant   Change                                              Why sign-off's bench does not catch it
=======  ==================================================  ===========================================================
9        SE of the input queue's root gate inverted, so the  The record room, the one outside signal that the queue
         gate stays open                                     registers, now wakes the gate while it is out (section
                                                             6.2). On the added edges every register of the queue keeps
                                                             its value, and no output differs in any run. The root gate
                                                             check fails all twelve runs on a copy.
10       gather valid inverted in the port busy term of      The slice's gate stays open while the slice is idle, and a
         slice 1                                             lone search no longer sets the busy flag. The transport
                                                             register raises the slice's wake in every cycle in which it
                                                             presents lanes or a search, and the wake opens the gate for
                                                             the same edge as the busy flag, so no output differs. The
                                                             root gate check fails 11 runs on a copy. In ``test=ahb``
                                                             no group or search reaches slice 1 after the last core
                                                             reset, so the flag stays clear and the gate shut.
22       core wake register takes the inverse of its next    The wake toggles in every cycle out of reset, and a
         value                                               descriptor command reaches the table up to a cycle later.
                                                             ``llc_ready`` then rises one cycle later after a descriptor
                                                             write, and in some runs the channel writes that follow
                                                             move. Section 4.5 ends the hold at the table write, which
                                                             is not seen at the ports, and bounds only the time of a
                                                             whole command, which every command meets.
                                                             The toggling wake opens the descriptor table's gate at
                                                             idle, and the root gate check fails all twelve runs on a
                                                             copy.
23       AHB hold flop cleared instead of set in reset       The AHB side leaves reset two ``hclk`` edges after
                                                             ``hresetn`` rises instead of three, and does not wait for
                                                             the acknowledge to fall. BUSY still reads 1, and CMD and
                                                             staging writes still get ERROR, until the handshake ends.
                                                             A read of the staging words or CMD in the third cycle
                                                             would get OKAY instead of ERROR, which section 8.2 allows,
                                                             since it bounds the exit from above only. No run differs.
26       first stage of slice 3's reset synchronizer stuck   ``rst_n`` still clears the second stage at once. On release
         at 1                                                the slice reset is the AND of the synchronizer and a
                                                             register that follows the core reset, which rises at the
                                                             fourth edge after ``rst_n`` at the earliest, later than
                                                             the synchronizer (second edge) and the mutant (first). The
                                                             slice's ``rst_n`` is unchanged for every reset of at least
                                                             the minimum length, so no check within the specification
                                                             can see it.
28       accumulated write mask of slice 2, column 0, bit 1  Live lanes of one column always write in different steps,
         of a byte, stuck at 0                               so the mutated input is 0 whenever it is used. The unit is
                                                             unchanged since the earlier rounds, where no output
                                                             differed, and the mutant was not simulated again.
29       step 3 read as 0 in slice 3's last-step select      After a four-step group S3 stays valid with no step set
                                                             until the next group. Its valid only keeps the slice's
                                                             clock gate open, and no step writes, so no output differs.
                                                             The root gate check fails ``test=idle``, after the
                                                             four-step line on slice 3, and ``test=combine`` on a copy.
91       X1 output register of element queue 2 loaded on     ``out_valid`` takes the same send condition at the same
         every edge of its gated clock (control)             edge, so whenever the transport register loads the lanes,
                                                             the output register holds the group that the RTL holds.
                                                             The other loads are never read, and the slice's ports see
                                                             the same values. No output differs.
92       run-on hold of element queue 2 never set (control)  A run that ends at lane 15 is sent short. The queue falls
                                                             one group behind, and later runs join the next row without
                                                             the hold. Channel writes move in eight runs (in
                                                             ``test=idle`` those of channel 2 by one cycle), and the
                                                             interface sets no bound on them. Contiguous regions of 4-
                                                             and 8-byte elements at all 24 base offsets run at 1.000
                                                             lines per cycle, as on the RTL, and at 1 and 2 bytes the
                                                             mutant takes as many lines as the RTL or more. A copy with
                                                             the hold never set in all four queues keeps the rules of
                                                             the slice boundary (below).
99       five-lane test of queue 0's forecast inverted for   The wrong forecast only applies when the written row
         a newly written row (control)                       becomes the head, and the other row is then free, so
                                                             neither the row-free flag nor the hold changes. No output
                                                             differs in any run, and a copy with the change in all four
                                                             queues keeps the rules of the slice boundary.
105      lane valids dropped from the port busy term of      The wake from the transport register covers every cycle
         slice 1 (control)                                   with lanes at the port, as for mutant 10. On a copy the
                                                             enable of slice 1's root gate is the same as on the RTL in
                                                             every cycle of the twelve runs, so only the registered busy
                                                             flag changes, in cycles where the wake holds the gate open
                                                             anyway. No check of the gate or of the ports can see it.
=======  ==================================================  ===========================================================

The slice survivors are listed below. Mutants 7, 31 and 91 change no output
in any run, and 3 changes the time of channel writes in 11 runs. Mutants 27
and 98, which earlier draws caught, already survive on the RTL with the
transport stage before this round's bench changes (run
``build/signoff/mut_slice_base``).

=======  ==================================================  ===========================================================
Mutant   Change                                              Why the bench does not catch it
=======  ==================================================  ===========================================================
3        gather mark of entry 13 stuck at 1 (drain)          Entry 13 is drained as soon as it is eligible. Entries of
                                                             one line still drain in age order, so writes only come
                                                             earlier or in more parts, which section 3.3 allows.
7        busy flag of the slice clock not reset              The flag follows the slice's busy, which is 0 after the
                                                             first reset edge, and the gate is open in reset anyway.
31       touch[2] bit 8 stuck at 0 (merge with the last S2   The drain would have to choose an entry that lane 2 of the
         group)                                              last group has just allocated while S2 holds a group that
                                                             merges into it. Such an entry is the youngest and cannot be
                                                             full, and a gather that names it also closes it to merges,
                                                             so no case has reached it.
27       entry 13 kept in a gather wait slot filled in the   A gather whose slot is filled in the cycle in which entry
         cycle of its release                                13 is released keeps that entry in its wait set, and is
                                                             answered only when entry 13 is released again. Earlier
                                                             rounds caught it in ``test=combine``. On the current RTL
                                                             no gather of the twelve runs meets that cycle on slice 0,
                                                             and no case was added in this round.
91       ``s3_valid`` set in reset (control)                 The write it adds lands in an entry whose mask is cleared
                                                             when it is next allocated.
98       port busy inverted in the busy term of the slice    The slice's gate stays open at idle, and the wake covers
         clock (control)                                     the cycles with lanes at the port. Earlier rounds caught
                                                             it. The root gate check fails 11 runs on a copy with the
                                                             change in slice 0.
=======  ==================================================  ===========================================================

With the new case the twelve runs take 13.6 s together on a loaded machine,
of which ``test=reset_core`` takes 1.7 s, against 12.3 s and 1.3 s before it.

On the RTL with the transport stage the draw gives the same verdicts as
before this round (run ``build/signoff/mut_top``), and none of the
survivors at the top can be caught by a check that the RTL passes. Eight
change no output in any run, and 22 and 92 move outputs only where the
interface specification leaves them free. Mutants 9, 10 and 29 only add
clock edges, so a case that exposes one of them would have to be one that
the RTL fails, as the held reads were for the open queue gate of the
earlier draw (section 6.2). The gathers after idle on every slice and the
first transfers after each reset, in ``test=idle``, ``test=reset_core``
and ``test=reset_ahb``, give the same records on the RTL and on these
three. Mutant 92 was also run in a copy of the bench on contiguous regions
of every element size at every base offset within a DRAM line, 120 regions
of 300 cycles each after 50 lines, with the results given in the table. No
fault of the RTL was found, and no case was added. The counts stay at 23
of 30 over all modules, below the bar of 26, and 17 of 20 in control logic
at the top. The slice was not run again and stays at 27 of 30 and 19 of 20.

In the latest round every run was made to end with 600 idle cycles, and
``test=idle`` gained a line on each slice whose last group takes four
steps, followed by idle (section 3). The root clock gate check of section
1.1 was added to ``make bench``. The draw of the top on the unchanged bench
(run ``build/signoff/mut_top_base``) gave the counts of the transport stage
row and the same survivors, and the slice on the unchanged bench gave 26 of
30 and 18 of 20 (``mut_slice_base``). After the changes the counts are the
same at both levels (``mut_top_idle`` and ``mut_slice_idle``), since the
idle time changes no output and the gate check is not in the bench that
sign-off builds. The slice still meets both bars, and the top stays below
its bar of 26 over all modules.

Each survivor that could hold a gate open was written into a copy of the
RTL, in its own instance (mutant 9 by its instance's scan enable), and run
in the twelve runs with the root gate check. Mutants 92 and 99 were run with
the change in all four element queues, together with a probe of the rules
of the slice boundary (interface specification, section 9): lanes packed
from lane 0, ``wake`` high in the cycle before each group or search, and at
most 8 groups in flight, of which the RTL reaches 8. The copies and the
probe are not part of the project. The results are listed below.

=======  =====  ===================================================  ==================================
Mutant   Level  Runs that fail on the copy                           Check
=======  =====  ===================================================  ==================================
9        top    all twelve                                           root gate check
10       top    11, all but ``test=ahb``                             root gate check
22       top    all twelve                                           root gate check
29       top    ``test=idle`` and ``test=combine``                   root gate check
98       slice  11, all but ``test=ahb``                             root gate check
105      top    none; slice 1's gate enable equal in every cycle     root gate check
92       top    none                                                 slice boundary rules
99       top    none                                                 slice boundary rules
=======  =====  ===================================================  ==================================

The root gate check thus catches four of the seven survivors at the top
over all modules, which would bring the top to 27 of 30, and one control
survivor of the slice. In the whole sign-off runs of T56 and T57, with the AHB
reset cases of section 6.4 in the bench, mutant 23 was caught as well
(by ``test=reset_ahb``). The top's survivors over all modules are 9, 10, 22, 26 and 28, and
with the root gate check's three of them the count would be 28 of 30. Sign-off cannot count these, because its bench may
not reach inside the design, and the proof that would replace 9, 10 and 29
as changing no output does not run at the top. Mutants 26 and 28 over
all modules and 91, 92, 99 and 105 in control logic remain without a check
that the specification supports.

The times of the runs are listed below. The mutant check repeats the
twelve runs for each mutant, and the top's took 541 s alone in
``build/signoff/mutants_top``.

=================================  =========  ============  ========  =========
Run                                Bench      Twelve runs   Mutants   Wall time
=================================  =========  ============  ========  =========
``fn_top``                         77 s       9.5 s         602 s     605 s
``fn_slice``                       60 s       11.7 s        293 s     294 s
``make bench``                     n/a        17.7 s        n/a       n/a
``mut_top`` (transport stage)      128 s      n/a           608 s     n/a
``make bench`` (transport stage)   n/a        21.3 s        n/a       n/a
``mut_top_base``                   42 s       n/a           567 s     n/a
``mut_slice_base``                 54 s       n/a           246 s     n/a
``mut_top_idle``                   40 s       n/a           556 s     n/a
``mut_slice_idle``                 59 s       n/a           267 s     n/a
``make bench`` (idle run ends)     n/a        16.2 s        n/a       n/a
=================================  =========  ============  ========  =========

The bench column is the sign-off bench check with its build, and the
twelve runs are the sum of their simulation times. The run ``mut_top`` was
made with ``--only lock,design,bench,mutants,coverage -j 4``, and its
coverage check took a further 146 s. The twelve runs of the transport stage
RTL were timed on a loaded machine. The last row includes the root gate
check and was timed at a load of 11 on 15 cores, where the same runs
before the round took 17.3 s.

6.2 Gathers after held descriptor reads
---------------------------------------

The search for an input that shows survivor 8 at the ports found a case
that the RTL fails. The input queue keeps a copy of the gather unit's
record room, which is low while more than 20 lines past the descriptor
check have not yet sent all their elements out of the element queue of
some slice, and it registers that copy on its own gated clock. When the
room runs out just as the queue empties, the queue's gate closes with the
copy at 0, and the copy stays at 0 after the slices have drained. The next
line then cannot take the bypass of an empty queue. It is written into the
queue and read back, so it reads its descriptor three cycles later than a
line after idle should. A gather taken in the same cycle waits for that
line's region and is granted in cycle 9, although nothing else is in the
block and the miss bound of section 5.2 is 6 cycles.

The case (``gather_after_held_reads``, run in ``test=gather`` and alone as
``test=held_reads``) builds that state. Its results on three designs are
listed below. The RTL was then changed as in the third row: the wake of the
input queue's root gate in ``swb_top`` also takes the inverted record room,
so that the gate stays open while the room is 0 and closes only after the
copy has seen it return.

============================================  =============  ============  ======
Design                                        Trials over 6  Longest miss  Result
============================================  =============  ============  ======
RTL before the change                         13 of 45       9             fail
RTL with mutant 8 (queue gate always open)    0 of 45        6             pass
RTL with the queue gate woken by the room     0 of 45        6             pass
============================================  =============  ============  ======

The trials over the bound were those with 7 to 10 lines held in slice 0
and 20 to 24 dropped lines (also 26 with 7 lines). The first mismatch of
the RTL before the change read::

    3318.520 ns MISMATCH gather miss for 1fd1ba26f accepted at edge 4476 granted in cycle 9, bound 6

``make bench-open`` runs the cases that the RTL fails while each has a row
``bench.NAME`` in ``signoff/pending``, and fails once such a case passes
with its row still listed. It runs no case at present. The hit bound after
held reads, and the same state reached through lines of valid regions
instead of dropped ones, were not checked.

6.3 Transport stage cases
-------------------------

The cases of section 3.1 passed on the RTL before the transport stage and
pass on the RTL with it. Their figures on the RTL with the transport stage
(``make bench``) are listed below.

=========================================  =====================  =========  ======================
Figure                                     Run                    Value      Bound or count
=========================================  =====================  =========  ======================
``idle_miss_latency_max``                  ``test=idle``          6          at most 6
``lone_gather_latency_max``                ``test=idle``          6          at most 6
``lone_groups_element_writes_per_cycle``   ``test=idle``          16.000     at least 15.8
``stalled_lines_accepted``                 ``test=backpressure``  83 of 100  reported
``queued_lines_gather_latency_max``        ``test=gather``        6          about 14 in the review
``slice_hit_latency_max``                  ``test=gather``        10         at most 10
``column_hold_gather_latency_max``         ``test=gather``        12         9 in the review
=========================================  =====================  =========  ======================

In the stall of every channel four gathers were taken, each behind an older
write to its line, and none was granted before the release. With the
transport stage four queued lines of 1-byte elements still do not delay a
gather, and the column hold still delays a miss to cycle 12.

Each new check was seen to fail once in a copy of the bench, which is not
part of the project. A plusarg of the copy chooses one bad input in one case
only: the bench sees ``gather_gnt`` one cycle late, the bench sees an extra
grant pulse, the element queue of slice 0 drops the credits that its slice
returns, or the stimulus is shifted. The results are listed below.

=====================================  ==============================================  ==============================================
Check                                  Bad input                                       Failure seen
=====================================  ==============================================  ==============================================
miss after idle by cycle 6             grant one cycle late                            cycle 7 on every slice
lone gathers by cycle 6                grant one cycle late                            cycle 7 for each of the three
full load after lone groups            credits of slice 0 dropped in the lone groups   0.000 element writes per cycle, lone gathers
                                                                                       never granted, block never drained
gathers in the stall checked           gather to a line not yet accepted               no older write for five gathers
no grant in the stall                  grant pulse in cycle 200 of the stall           grant in the stall, and the model's ordering
                                                                                       check on byte 16 of the gathered line
gathers granted after the release      channels kept low                               8 gathers still waiting after 3,000 cycles
gather at its distance behind a line   gather one cycle late in one trial              taken 8 cycles after its line, meant 7
no grant with the channel held         grant pulse 10 cycles after the gather          grant with channel 1 held, and the model's
                                                                                       ordering check on byte 8
gather behind the queued lines         gather one cycle late behind two lines          behind 3 lines, meant 2, on every slice
miss by cycle 6 with the queue empty   grant one cycle late                            cycle 7 on every slice
hit by cycle 10 on each slice          grant one cycle late                            cycle 11 for every hit
a hit on each slice                    gathers 20 cycles later                         no hit on any of the four slices
=====================================  ==============================================  ==============================================

In the first build of the copy the late grant left the idle case unchanged,
because the copy's selector, written from the bench's class, did not reach
its continuous assignment. With the selector also read in a clocked process
the case failed as listed.

The cases add about 30,000 cycles to the twelve runs, 274,211 against
244,097. On a machine with a load of 17 to 19, ``make bench`` took 13.7 s
before the cases and 16.2 to 18.6 s with them, and the two benches run in
turn took 12.1 to 14.5 s and 12.7 to 16.5 s. The sign-off bench check passed
every run with the cases in 30 s, its build included (run
``build/signoff/bench_top``).

Some parts of the findings are not seen at the ports and remain unchecked.

* The cases have run only on the current RTL.
* T6 behind queued lines and T10 report a latency without a bound, since
  the interface counts both as contention.
* Seven lane credits over the 6-cycle loop leave one to spare, so the
  full-load rate only shows the loss of two credits or more of one slice.
* The open entry for G in T4 is made by an earlier line three cycles ahead.
  Whether it is still open when the element arrives is not seen.
* The wake of T5 is seen only through the miss bound after idle.

6.4 AHB reset cases
-------------------

Two cases of ``test=reset_ahb`` cover the release of the AHB side's reset
and descriptor writes that an AHB reset meets.

The descriptor write case writes descriptor 7 with a new random value and
asserts ``hresetn``, at its minimum length, 0.37 ns plus 0.8 ``hclk``
cycles times j after the CMD write ends (j = 0 to 11). Once the AHB side
answers and STATUS.BUSY reads 0, every register must read its reset
value and a descriptor read must return the new value. Traffic runs
throughout. The case runs with ``clk`` at the run's period and again at
5 ns, where a request takes several ``hclk`` cycles to cross to the core
domain.

The AHB exit case makes 36 trials, each an AHB reset at its minimum length
in traffic. They cover ``hclk`` at 2.2222, 2.5, 2.9 and 3.4 ns with
``clk`` at the run's period, a release 0.02 to 0.93 of an ``hclk`` cycle
after a rising edge (three of six points in each group), and three states
of the command handshake: idle, a counter read in flight and a descriptor
read in flight. A command in flight is cut by ``hresetn`` 0.37 to 19.87 ns
after its CMD write. From the first cycle after the release the master
runs 20 transfers back to back, STATUS reads and writes of DESC0 to DESC3
in random order. Every fourth trial opens with two STATUS reads and two
writes. The checks are as follows:

* Every transfer is answered, with zero-wait OKAY or the two-cycle ERROR.
* A transfer whose address phase falls in the first or second cycle gets
  ERROR, and an erroneous read returns 0.
* After the first OKAY no STATUS read gets ERROR, and the first OKAY comes
  within 8 ``hclk`` plus 6 ``clk`` cycles of the release, with 2 ``hclk``
  cycles allowed for an ERROR response in progress.
* STATUS shows FAILED and CORE_RESET at 0, and BUSY at 0 without a command
  in flight. After an OKAY write or a STATUS read with BUSY 0, BUSY stays 0
  and no write gets ERROR.
* Once BUSY reads 0, DESC0 to DESC3 hold the writes answered OKAY, or 0,
  and CMD and STATUS read 0, so the cut command's result is dropped.

The following remains unchecked.

* A descriptor write torn by an ``hresetn`` close to an ``hclk`` edge, which
  zero-delay simulation cannot produce. The reset proof covers it
  (``make reset-proof``, command task).
* The exact cycle in which the AHB side leaves reset. ERROR responses take
  two cycles, so the address phases before the first OKAY fall on cycles
  1, 3 and 5, and the cases cannot tell an exit at edge 4 from one at edge 5.
* ``clk`` periods between 0.7407 and 5 ns in the runs, and a slow ``clk``
  in the exit case. ``+slow_clk_ns`` sets the slow period of
  ``test=reset_ahb_commit`` for runs by hand.
* ``hresetn`` asserted during the CMD write's data phase.
* Reads of DESC0 to DESC3 and CMD while BUSY still reads 1 after the reset,
  which no rule fixes.

7. Scan shift simulation
========================

Every chain of each level is shifted on the level's placed netlist in the
four-state simulator, with the kit's cell models. The top is simulated with
the slice netlist in each of its four slice instances, so the 64 slice
chains are shifted through the top's own scan ports.

``checks/scan_chains.tcl`` reads the chains from the layout. It follows
each ``scan_in`` port through buffers and inverters to the next scan input,
and at the top through a slice from its ``scan_in`` pin to the same bit of
its ``scan_out``, up to a scan output port. It writes each chain's flops,
the parity of its inversions (every SDFHx1 inverts, as it has only QN), the
clock ports behind its flops and its last flop. ``checks/scan_bench.py``
turns these tables into the bench inputs: the kit's RVT cell models, also
under the LVT and SLVT names, a wrapper that holds every other input of the
level at 0, and each chain's length and polarity. ``tb/swb_scan_tb.sv``
then holds ``scan_en`` and ``test_mode`` at 1 and both resets inactive, runs
``clk`` and ``hclk`` at 10 ns, shifts 96 random bits into every chain and
samples every ``scan_out`` between the rising edges.

A chain passes when all of the following hold:

* its 96 bits come out after exactly its length in cycles, inverted when
  the count of its flops and inverters is odd;
* it ends on the scan output of its own bit;
* its flops belong to one clock (``clk`` or ``hclk``);
* it lies wholly in the top or wholly in one slice;
* it has at most 1,200 flops;
* its last flop is no synchronizer's first stage, by name (``*sync*first_q*``)
  or by a data input from a flop of the other clock.

A failed chain fails ``scan-shift-slice`` or ``scan-shift-top`` unless
``scan.LEVEL.shift`` stands in ``signoff/pending``, which makes it open. A
simulation that ends without its verdict line, reports fewer chains than
the layout holds, or runs past the time-out fails in any case. The results
of each level are written to ``build/LEVEL/scan/bench/scan_shift.txt``.

7.1 Results
-----------

The runs below were made on the placed slice (S7) and top (T9). The
second line of each level comes from ``SCAN_OPEN_GATES=1``, which joins to
``scan_en`` in a copy of the netlists every clock gate whose SE pin a tie
cell holds low, directly or through buffers.

=====================  ======  ==================================  ============  ========
Netlist                Chains  Flops per chain                     Chains pass   Run time
=====================  ======  ==================================  ============  ========
slice as placed        16      566 (15 chains), 567                0             10 s
slice, gates joined    16      566 (15 chains), 567                16            2 s
top as placed          98      566 or 567 (64), 854 (32), 77, 78   1 (bit 96)    51 s
top, gates joined      98      566 or 567 (64), 854 (32), 77, 78   98            30 s
=====================  ======  ==================================  ============  ========

Every chain meets the structural rules at both levels. The shift failed
because synthesis ties the SE pin of each clock gate that it infers for a
load enable (1,451 in the slice, 4,209 at the top) low, and the scan swap
joins only the flops' SE pins to ``scan_en``. In shift mode a gated flop
then gets a clock only where its functional enable is high, and from an
unknown start every such chain shows an unknown output. The root and port
gates do see ``scan_en``, and chain 96 passes because none of its 77 flops
is gated (chain 97 fails on 3 gated flops). Once those pins are joined to
``scan_en`` every chain of both levels shifts after exactly its length
with the expected polarity, so the stitching itself is sound. The scan
swap now joins those pins to ``scan_en``. On the routed slice (S14) and the
placed top (T14) with the routed slice netlist inside, all 16 slice chains
and all 98 top chains shift, each after exactly its length with the
expected polarity, with the netlists as the flow wrote them.

``make scan-shift-broken`` runs the slice with the gates joined and the
scan inputs of flops 284 and 285 of chain 5 exchanged, which shortens that
chain by one flop and flips its polarity. It must fail on chain 5 alone.
It did, with chain 5 seen after 565 cycles, inverted, and 15 of 16 chains
passing. A run with the simulator missing failed with exit 127 and no
verdict line, although the slice's miss is listed as pending.

The bench checks shift only. Capture, the timing of the shift paths (the
cells run without delays) and the structural rules on a bad input were not
checked. No chain in either layout breaks a structural rule, so those
verdicts have not yet been seen to fail. The cell models are the kit's
typical RVT models, used for all three flavors.

8. Flat timing
==============

The whole die is timed flat by ``checks/flat_timing.tcl`` with OpenROAD's
commands. Each session reads the top's netlist and the slice netlist,
links the top with the slice netlist (never with the slice's Liberty view),
reads the top's parasitics and the slice's once for each of the four
instances (``read_spef -path slices[K].u_slice``), and then the top's SDC of
one mode. Setup is reported at SS and hold at FF. Each session loads the
libraries of one corner only, because with several corners loaded the
latencies and views mix the slow and fast figures. Four sessions cover
``func`` and ``shift`` at both corners.

Until the levels are routed the parasitics are the placement estimate of
each placed level, written by ``checks/placed_views.tcl`` together with
its netlist, and every report says so. The estimate uses the platform's
layer values, so the same files serve both corners. With
``CHECK_STAGE=final`` the checks read ``final.v`` and ``final.spef``, and
``FLAT_TOP_SPEF`` and ``FLAT_SLICE_SPEF`` may name one file a corner with
the word ``CORNER`` in its name. ``FLAT_CLOCK_TREE=1`` then propagates the
clocks.

``checks/flat_summary.py`` writes ``build/flat/summary.txt`` and fails on a
negative worst slack unless its key (``flat.func.setup``,
``flat.func.hold``, ``flat.shift.setup``, ``flat.shift.hold``) stands in
``signoff/pending``. A session that fails or leaves no result fails the
check, and so does a pending key under which nothing fails.

8.1 Results
-----------

The sessions on the placed slice (S7) and top (T9), with ideal clocks, gave
the results below.

======  ======  =====  ==========  ============  =========  =========
Mode    Corner  Check  Worst ps    Total ps      Violating  Endpoints
======  ======  =====  ==========  ============  =========  =========
func    SS      setup  -177.6      -87,982.6     1,946      145,445
func    FF      hold   -10.7       -2,828.8      752        145,445
shift   SS      setup  4,164.5     0.0           0          145,449
shift   FF      hold   -10.7       -2,828.8      752        145,449
======  ======  =====  ==========  ============  =========  =========

The worst setup path is the one-cycle bound from ``rst_n`` to
``ch0_valid``, as in the top's own placement report (-177.3 ps there). The
worst hold paths run from the top's ``scan_in`` ports into the first flops
of its chains, and are left to the hold repair after the clock tree. Paths
through the slice pins have at least 34.7 ps of hold. These three misses
stand in ``signoff/pending``. Each session took about 10 s.

Apart from tie cells, 196 drivers have no parasitics. They drive nets
without loads: unused macro outputs and the 16 cells in each slice that
still drive the nets once tied to ``scan_out`` before the chains were
stitched.

The sessions were repeated on the routed slice (S14, its netlist and
extracted parasitics in each of the four instances) inside the placed top
(T14, ideal clocks and the placement estimate), which is as far as the top
has been taken with a netlist written out. They gave the results below.

======  ======  =====  ==========  ============  =========  =========
Mode    Corner  Check  Worst ps    Total ps      Violating  Endpoints
======  ======  =====  ==========  ============  =========  =========
func    SS      setup  -28.4       -156.9        8          145,455
func    FF      hold   -10.7       -2,819.8      762        145,455
shift   SS      setup  4,172.0     0.0           0          145,459
shift   FF      hold   -10.7       -2,819.8      762        145,459
======  ======  =====  ==========  ============  =========  =========

The setup misses are those of the placed top alone, and the hold misses
are again the scan inputs into the top's chains. The flat timing of the
routed die, with the top's clock tree, is open until the top is routed.

``make flat-timing-broken`` repeats the sessions with every capacitance of
the slice's parasitics a thousand times too large. It must fail on
``flat.shift.setup``, which is not pending. It did, at -1,748,489 ps, which
also shows that the slice parasitics reach all four instances. A run with
the timing tool missing failed on all four keys.

9. Layout figures
=================

The figures below are not measured by the sign-off command. The floorplan
check (``flow/check_floorplan.tcl``) measures them on each level's layout
and writes them to ``build/figures/LEVEL.txt``, and ``checks/figures.py``
judges them against the specification's targets in
``build/figures/figures.txt``. A target that is missed fails ``make
figures`` unless its key (``figures.LEVEL.ITEM``) stands in
``signoff/pending``. A missing or unreadable figure fails the check.

The items are judged as follows.

===============  ===========================================================  ======================
Item             Measure                                                      Target
===============  ===========================================================  ======================
``cells``        standard cells without fill and decap, taps included         reported
``slvt``         SLVT cells over standard cells without taps                  at most 25%
``gating``       flops whose clock comes through buffers from a clock gate    at least 95%
``utilization``  cells and macros, slices included, over the core, no fill    rounds to 62% or 64%
``layers``       highest metal of signal pins and wires, and of supplies      M6 and M6, M7 and M9
``channels``     gaps between neighbouring slices at the top                  at most 12 um
===============  ===========================================================  ======================

On the placed slice (S7) and top (T9) the check gave the figures below.

============  ============  ==========  ======  ===========  ===========  ================
Level         Cells         SLVT        Gated   Utilization  Layers       Channels
============  ============  ==========  ======  ===========  ===========  ================
swb_slice     49,558        12.9%       100.0%  60.99%       M6, M6       n/a
swb_top       111,460       16.7%       98.2%   63.47%       M6, M9       9.94, 9.94, 10.37
all           309,692       n/a         n/a     n/a          n/a          n/a
============  ============  ==========  ======  ===========  ===========  ================

The total counts the top's own cells and four times the slice's. Both
utilizations were below their targets before the clock tree and hold
buffers were placed. On the routed slice (S14) and the placed top (T14)
the figures were as follows, and every verdict passed.

============  ============  ==========  ======  ===========  ===========  ================
Level         Cells         SLVT        Gated   Utilization  Layers       Channels
============  ============  ==========  ======  ===========  ===========  ================
swb_slice     52,653        8.5%        100.0%  62.03%       M6, M6       n/a
swb_top       105,742       14.3%       98.2%   63.64%       M6, M9       9.94, 9.94, 10.37
all           316,354       n/a         n/a     n/a          n/a          n/a
============  ============  ==========  ======  ===========  ===========  ================

The slice's layers are those of its routed wires, the top's those of its
pins, since the top is not routed. In the slice every flop but one
is behind the root gate, so its gating figure says little about the gates
of the load enables.

``make figures-broken`` measures a copy of the top's layout with the east
slice moved 10 um further east. It must fail on
``figures.swb_top.channels``. It did, with the last channel at 20.37 um.
A run with ``CHECK_STAGE=final``, whose files do not exist yet, stopped at
the missing ``final.def``.

10. Reset stage proof
=====================

The two-cycle bound from ``rst_n`` to the handshake outputs rests on the
reset stages of the top and of each slice: no register behind a port is
cleared at the first or second ``clk`` edge after ``rst_n`` is asserted.
``checks/reset_stages.sv`` states this for the eleven unit resets of the top
and for the slice's own reset, and ``make reset-proof`` proves it with
SymbiYosys (IC3 on the design read by Yosys). Each step of the proof is one
``clk`` edge, with ``scan_en`` and ``test_mode`` held low and ``rst_n`` low
for the first two edges, so that every state searched is one that a reset
reaches. Every unit other than the reset logic is cut loose with free
outputs, which can only add behaviour. Both proofs passed, in about 6 s
together. ``make reset-proof-broken`` repeats the proof on a copy of the
slice whose reset skips its first stage, and passes only if the slice's
proof fails, which it did.

A bench checker bound into the design stated the same property before, and
was replaced because sign-off's design check does not let the bench reach
inside the design.

