.. ---------------------------------------------------------------------------
.. design_review.rst    Faults found in the plan and their cover
.. ---------------------------------------------------------------------------

==========================
Shymkent-SWB design review
==========================

1. Method
=========

The plan was reviewed against the statement of work before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own ordering hazards. Each fault below was shown with
a failing case. The plan was then fixed, and no requirement was eased. A
second review of the fixed plan, also by reading, gave the cases of section 3.
Changes to the architecture get the same review.

2. First review
===============

The findings of the first review are listed below with the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A gather held behind every older line waits until that line reaches
       the slices, 12 or more stages. At quarter load a miss took 12 to 15
       cycles against 6 and a hit 16 or more against 10.
     - high
     - Span record per line in flight; the gather searches at once and is
       checked against older lines' spans, searching again only behind a
       line that may write its DRAM line; the empty queue is bypassed.
     - Message model; bench run ``test=gather`` (same-cycle related and
       unrelated lines at quarter load, latency asserted)
   * - R2
     - A write merges into an entry after D1 has read it (close for the
       high-water mark), or the write that fills an entry lands in S3 on the
       edge of the D1 read: bytes are lost or stale bytes go out under a full
       mask.
     - high
     - Write-pending flag per entry, set in S2 and cleared after the last S3
       write; D0 never chooses a flagged entry; D0's close goes to S1 and S2.
     - Pipeline model; bench run ``test=combine`` (full entry, high-water
       drain at stride 8, column conflict then gather hit)
   * - R3
     - The search and allocate bypass covered one of the two cycles, so a
       second open entry for one line could form and a later write merge into
       the wrong one.
     - high
     - Searched in cycle n, allocated in n+1, in the tags from n+2; S1
       compares with the lanes in S2; free-entry FIFO filled a cycle ahead.
     - Pipeline model; bench run ``test=combine`` (back-to-back groups to
       one line)
   * - R4
     - Root clock gates: in reset a closed gate stops synchronous resets;
       an idle slice holding entries is never drained; port registers miss
       an unannounced transfer; the slice gate's enable had less than a cycle.
     - high
     - Enable is wake, busy or reset; busy covers all state that must move;
       port registers gated by their own valid or ungated; wake register
       beside the gate.
     - Four-state simulation from an all-unknown start; bench runs
       ``test=idle`` (first transfer on each port after idle) and
       ``test=backpressure`` (end-of-burst drain with ``ch_ready`` low, then
       high)
   * - R5
     - ``llc_ready`` and ``gather_req_ready`` stayed high until the next edge
       after ``rst_n`` fell, so a transfer was completed that the resetting
       logic dropped.
     - high
     - Handshake outputs forced low by the asynchronous assertion.
     - Bench run ``test=reset_core`` (reset asserted at several points within
       a cycle)
   * - R6
     - A transfer in the first cycle after ``hresetn`` rose completed OKAY and
       was discarded.
     - medium
     - Bus interface reset by ``hresetn`` directly, ERROR until both sides are
       out of reset.
     - Bench run ``test=reset_ahb`` (access in the first cycle after the
       reset)
   * - R7
     - Contiguous regions ran below line rate: size 8 stride 8 at one line per
       two cycles, size 4 stride 4 at one per four.
     - medium
     - Per-slice element queues of at least 32 elements; S3 serializes only
       different entries in one column.
     - Bench run ``test=contiguous``
   * - R8
     - Scan flops swapped in after sizing the core took utilization from 62%
       to 64.8% before repair.
     - medium
     - Cores sized with every flop at scan-flop area plus the first
       placement's tree and repair buffers.
     - Floorplan check script; utilization in the run records
   * - R9
     - The first IR split (0.6% slice, 1.8% top) gave the margin to the wrong
       level.
     - medium
     - 0.4% in the slice, 2.0% from the bumps to the slice pins and the top's
       cells; bumps modelled as pad footprints on M9.
     - Sign-off IR check at each level; the project's IR map

One budget was recomputed without a fault: a one-stage multiply and add in
the address generator takes about 930 ps at RVT, so the plan pipelines it
over two stages.

3. Second review
================

The cases of the second review are listed below. Each held for the plan as
it then stood.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Stale miss. With channels 0 and 3 stalled and slice 3 backed up, a
       gather for line D, accepted a cycle after line L that writes D in slice
       0, was granted on slice 3's late miss after L's span record had ended,
       while L's data still sat in slice 0.
     - high
     - The gather notes at acceptance every older line that may write its
       line, and counts a slice's answer only if its search entered the slice
       after all of them; otherwise it searches again.
     - Message model (fix switched off fails); bench run ``test=gather``
       (stale-miss case)
   * - S2
     - A descriptor commit changed the mapping of lines already accepted and
       waiting in the input queue, so dirty data was dropped or written to the
       new base.
     - high
     - Commits are ordered with the line stream: ``llc_ready`` held, earlier
       lines read the old descriptor, then the table is written and the
       command acknowledged.
     - Bench run ``test=ahb`` (commit while lines of the region wait, channels
       stalled)
   * - S3
     - Writes to one DRAM line in every cycle (stride 0, or one line written
       back repeatedly) kept the hit entry's write-pending flag set, so it never
       drained and the gather, and every later gather, waited.
     - high
     - An entry named by a gather hit closes to new merges at once; later
       writes open a new entry.
     - Message model; bench run ``test=gather`` (gather under a continuous
       stream to its line)
   * - S4
     - A core reset during a command never ended: the AHB request waited for
       an acknowledge and the reset release waited for the request to end.
     - high
     - The AHB side withdraws an open request when it sees the core in reset,
       ends the command as failed and answers ERROR.
     - Bench run ``test=reset_core`` (``rst_n`` in each cycle of a command's
       handshake)
   * - S5
     - With the queue empty, an unrelated line accepted with a gather had its
       span computed only in cycle 6, so the miss grant came in cycle 7 or
       later.
     - medium
     - Each region's DRAM extent, rounded up to a power of two, is computed at
       commit; right after the descriptor read the gather is released from
       lines whose region cannot hold its line.
     - Bench run ``test=gather`` (unrelated line of another region with the
       gather)
   * - S6
     - Descriptors never written could read as valid after power-up, since the
       SRAM has no reset.
     - medium
     - Valid bits in core-domain flops cleared by ``rst_n``; a core reset
       invalidates every descriptor.
     - Bench run ``test=ahb`` (line to an unwritten region dropped and
       counted); gate-level simulation from random starts

The architecture change that followed the first placements is reviewed in
the same way below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S7
     - The fix of R5 bounded the path from the ``rst_n`` pin to the seven
       handshake outputs by one cycle. With the input budget (185 ps) and the
       output budgets (296 to 370 ps), 185 to 260 ps remain for the wire,
       while the pins lie on three edges up to 600 um apart. The top placed
       at -177 ps on these paths (run T9), and no pin position reaches
       ``gather_gnt`` at the west edge and ``ch3_valid`` under slice 3 in time.
     - high
     - Two plain register stages after the reset synchronizers, in the top
       and in each slice, so that no register behind a handshake port is
       cleared at the first or second edge after ``rst_n`` falls. The pin's
       gates keep forcing the outputs low at once, and the constraints bound
       the path by two cycles.
     - Constraint ``set_max_delay`` of two cycles from ``rst_n`` to every
       output; proof (``make reset-proof``) that no unit reset of the top or
       the slice falls at the first or second edge after ``rst_n`` falls
   * - S8
     - A gather notes an older line whose region is known late (a backlog in
       the queue). That line drains and frees its record, and a newer line
       takes the same record index before the gather searches again. The
       newer line's miss overwrites the note, so the gather is granted on
       its first answer, 15 cycles before the older line's write to its DRAM
       line reaches channel 1 (slice reset case on slice 1, then typical
       traffic).
     - high
     - The gather unit holds such a gather for one more search of its home
       slice, which covers the older line, since that line has sent all its
       elements by the time its index is reused (specification, section 5).
     - Bench run ``test=reset_core`` (slice reset cases on every slice and
       the traffic after them); ten further seeds of ``test=random``

4. Review of the transport stage
================================

The transport stage X2 between the element queues in the middle column and
the slices (specification, sections 3.1, 3.2 and 5) changed the
architecture after the RTL freeze, because the routed top could not close
with one-cycle paths across the die. It was reviewed by reading, from the
statement of work and the two specifications alone, before the RTL was
changed. The cases worked through without a fault were full load and
contiguous 4- and 8-byte regions against 7 lane credits over the 6-cycle
loop, a held lane input, every interleaving of lane and gather slots
against the 8 slots, the sorting of returned credits, the miss bound
counted stage by stage, a gather accepted with a related and with an
unrelated line, a second gather within five cycles, a gather with no group
in the queue's output register, the report delayed by one register,
repeated searches, arrival order per DRAM line, each reset in mid-transport
and the first transfer after it, and the minimum reset lengths. The faults
found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The transport stage behind the crossbar's root gate, which opens one
       cycle after its wake. A gather after idle reaches the search bus with
       the gate closed, X2 does not load, and the gather is never granted.
     - high
     - The transport stage runs on the free clock; its data registers are
       gated by their own load enable (specification, section 3.2).
     - Bench: a miss gather after 200 idle cycles for each slice as home,
       granted by cycle 6
   * - T2
     - Credits in flight outlive the unit's busy flag. After one lone group
       the crossbar gate closes before ``lane_credit`` returns, the credit
       is lost, and after seven such episodes the slice starves; a lone
       gather loses the gather credit and every later gather hangs.
     - high
     - Slot list, pointers and credit registers on the free clock; the
       gather unit's gather credits too (section 3.2).
     - Bench: ten lone groups each followed by 40 idle cycles, then full
       load at 15.8 element writes a cycle or more; three gathers 40 idle
       cycles apart, each granted by cycle 6
   * - T3
     - The plan kept a span record from acceptance, 32 records against a
       64-line queue, so a line 32 places younger could take over a queued
       line's record and erase a gather's note.
     - high (text only)
     - The specification now says what the design does: a record is taken
       at the descriptor check, a gather waits until every older line has
       been checked, and the check holds while the oldest live line is 30
       lines behind (section 5).
     - Bench: every channel held off for 400 cycles under 100 lines of one
       region with a gather to its lines every 50 cycles, no grant before
       every older write to that line reaches the channel
   * - T4
     - The slice pipeline table did not say that a gather is compared with
       the lanes of its own group, which the interface promises.
     - medium
     - Stated in the slice pipeline table (section 4).
     - Bench: one element to line G with ``ch_ready`` low and a gather to G
       0 to 14 cycles after the line, with and without an open entry for G
   * - T5
     - A one-cycle wake lets the slice's gate close while the transport
       register still holds a search after idle, so the answer slips a
       cycle.
     - medium
     - The wake stays high while the transport register holds a group or a
       search (section 3.2).
     - The bench case of T1
   * - T6
     - Lines queued before their descriptor read hold a gather of another
       region until they are checked (four 1-byte lines: grant in about
       cycle 14). The interface said that lines of other regions never
       delay a grant.
     - medium
     - Outside the change. The interface now counts a line waiting for its
       descriptor read as contention, as the plan's no-backlog condition
       does (interface, section 5.2).
     - Bench: the sequence above, with its grant latency reported and the
       bound asserted only when the queue is empty
   * - T7
     - Four crossings with logic were not budgeted: the report register, the
       credit sort with its wire and adder, the list push from the far end
       of the bus, and the search bus into the slice's wake register on the
       slice's early clock.
     - medium
     - Report register in the column, credits sorted into registers beside
       the slice pins, list pushed from X2's own valid bits, wire table with
       every crossing (section 3.1); the wake path is named in the timing
       records.
     - Flat timing of the routed top on these paths
   * - T8
     - The latency count put a hit grant in cycle 8; the drain cannot choose
       in the search cycle, and the grant comes in cycle 10.
     - low
     - Section 11 gives the measured cycle 10, the bound itself.
     - Bench ``test=gather``: hit latency reported and asserted at most 10
   * - T9
     - The fan-out figure of the element size copies read 424 bits; one
       copy selects 428.
     - low
     - Figure corrected (section 3.1).
     - Synthesis: the copies are kept apart in the netlist
   * - T10
     - A column-write hold in S3 (8-byte elements, stride 512, one column)
       holds a gather-only group, so a miss is granted in cycle 9.
     - medium
     - Outside the change. The interface counts a lane input held for a
       column write as contention (section 5.2).
     - Bench: the sequence above, with its grant latency reported
