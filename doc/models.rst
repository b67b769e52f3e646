.. ---------------------------------------------------------------------------
.. models.rst    Ordering models of the combining slices
.. ---------------------------------------------------------------------------

============================
Shymkent-SWB ordering models
============================

1. Design
=========

Element writes of one DRAM line meet in a combining entry of one slice, and
gathers search every slice for that line. Two rules must hold throughout: no
gather is granted while an older partial write to its DRAM line has not
reached the channel, and the writes to one DRAM line reach the channel in
arrival order. Both rules rest on a short list of mechanisms: the span
records and gather notes at the top, the S1 to S2 bypass, the close of an
entry by D0 or by a gather hit, the write-pending flags and the column stall.
Two Murphi models check these mechanisms before the slice RTL is written,
with Rumur as the model checker.

=================================  ========================================
File                               Content
=================================  ========================================
``model/swb_messages.m``           message model: lines, elements, entries,
                                   drains, gathers, span check
``model/swb_slice_pipeline.m``     cycle model of one slice, S0 to D2
``model/run_model.sh``             builds, runs and judges one model run
``model/model.mk``                 targets ``model`` and ``model-faults``
=================================  ========================================

``make model`` runs the six checks of section 4, one after the other on four
threads, and fails on any error, on a run that exceeds 300 s and on a missing
rumur or compiler. ``make model-faults`` runs the seven fault runs of section
5 and passes only when each of them fails with its own expected message.
Neither target is part of CI. Build products go to ``build/model/``, where each
run leaves its model, the generated C, the verifier's log and a short trace.

2. Message model
================

The message model has no clock. Every rule is one message or one step of a
unit, taken in any order that the units allow. Its contents are listed below.

==============================  =============================================
Part                            Content
==============================  =============================================
LLC port                        lines accepted in order and numbered
address generator               splits the head line; the span (bytes per
                                DRAM line) is chosen at the split, so it is
                                unknown before
slice S0                        FIFO of elements and gather searches; a split
                                line's elements enter behind searches already
                                queued
slice S2                        merges an element into the open entry of its
                                line, or allocates one
combining entries               kept in age order; state open, closed or
                                draining; byte mask, data, gathers naming the
                                entry
drain                           any entry may be chosen if it is the oldest
                                of its line and the slice's drain is free;
                                the channel accepts in any later step
gather unit                     accepts a gather, notes the older lines that
                                may write its line, searches every slice,
                                collects the results, searches again, grants
                                in request order
==============================  =============================================

The sizes of the default run are listed below. Two other runs change one
size each (section 4).

==================  =====  =================================================
Constant            Value  Meaning
==================  =====  =================================================
``LINE_COUNT``      2      LLC lines in one run
``GATHER_COUNT``    2      gathers in one run
``DRAM_LINES``      2      DRAM lines
``BYTE_COUNT``      2      bytes per DRAM line
``SLICE_COUNT``     1      slices; DRAM line d belongs to slice d mod count
``ENTRY_COUNT``     2      combining entries per slice
``S0_DEPTH``        2      messages in one slice's S0
==================  =====  =================================================

A message that arrives in a state that does not expect it is an error: an
element in the wrong slice, a search of a gather that is not searching, and a
search result for a gather that waits for none. The model checks the
following properties.

=====================================  ======================================
Property                               Check
=====================================  ======================================
gather after older writes              at each grant, no line accepted before
                                       the gather still holds a write to its
                                       DRAM line outside the channel (a line
                                       not yet split counts as writing every
                                       line)
arrival order                          each byte that the channel receives
                                       is newer than the last one it received
no write lost                          at the end of a run, each byte on the
                                       channel is the last write to it
one open entry                         at most one open entry per DRAM line
gather waits only for older writes     no line accepted after a gather merges
                                       into an entry that the gather waits
                                       for
no deadlock                            every state without an enabled rule
                                       is the finished state
every write drained and every gather   from every reachable state, a state
granted                                with all work done can be reached
                                       (liveness run only)
=====================================  ======================================

The last but one property stands in for starvation. Murphi cannot state that
a gather is granted while writes to its line never stop, so the model checks
instead that a gather never waits for a write younger than itself. Its wait
then covers a fixed set of writes.

The model leaves out the element queues, their output registers and the
transport registers between the address generator and S0, so that a split
line's elements enter S0 at once. Gathers joining at the transport
registers change no message of the model: the gather unit's check counts
a line's elements from the point where a gather joins them.
A gather still overtakes every line not yet split, which is the case that
matters. Each line writes at most one element per DRAM line, with a mask of
one or both bytes. The drain priorities, the high-water mark and the idle
timer are replaced by a free choice of any entry that may drain, which
includes every order that they can give. Grant latency, credits, dropped
lines, the four-gather limit and reset are not modelled.

3. Pipeline model
=================

The pipeline model is one slice, cycle by cycle. Every rule is one clock
cycle, and its parameters are the inputs of that cycle: two lane writes, one
gather, the entry that D0 chooses (or none) and ``ch_ready``. The stages and
tables are listed below. The model has only the stalls and bypasses that the
specification states, and one more that it found (section 6, rule P5).

=========  ==================================================================
Stage      Model
=========  ==================================================================
S0         one group register: two lanes and the gather; the lane port
           accepts only when S0 is empty or moving
S1         lane keys against the open tags, against the lanes in S2 (with
           their final entry numbers) and against the entry that D0 closes;
           the gather against every occupied tag and the lanes in S2
S2         merge or allocate from the free-entry FIFO; tags, masks, age order
           and write-pending flags written at the end of the cycle; lanes of
           one line share one entry, the later lane winning on a byte
S3         per column a write slot and a deferred slot; lanes of one entry
           share a write, different entries in one column take two cycles
D0         closes the chosen entry (state draining)
D1         reads row data and byte mask in the cycle it moves to D2
D2         holds the line until ``ch_ready``; acceptance frees the entry
=========  ==================================================================

The tables are tags (line, state free, open, closed or draining), byte
masks, the age matrix, write-pending flags, the gather's named flags, the
row data of the column SRAMs and the free-entry FIFO. Every field of a free
entry, of an empty register and of an unused slot is undefined. The sizes of
the default run are listed below.

===================  =====  ================================================
Constant             Value  Meaning
===================  =====  ================================================
``LANE_COUNT``       2      lanes
``ENTRY_COUNT``      2      combining entries (3 in one run)
``DRAM_LINES``       2      DRAM lines
``COLUMN_COUNT``     2      columns, one byte each
``WRITE_COUNT``      4      element writes in one run (3 in the liveness run)
``GATHER_ENABLE``    1      one gather in the run
===================  =====  ================================================

Each write carries its arrival number as data, and the row of a newly
allocated entry reads as 0 until a column write reaches it. The properties
are listed below.

=================================  ==========================================
Property                           Check
=================================  ==========================================
one open entry                     at most one open entry per DRAM line
no byte lost                       at channel acceptance the mask equals the
                                   entry's mask, and every byte equals the
                                   last write merged into the entry in S2;
                                   at the end of a run each channel byte is
                                   the last write to it
arrival order                      each byte on the channel is newer than
                                   the last one of that byte
gather after older writes          a miss is answered from S1 and a hit once
                                   its named entries are freed; at the answer
                                   no write that entered S0 before the gather
                                   is in S0 to S2 or in an occupied entry
no deadlock                        from every reachable state, a state with
                                   all writes drained and the gather answered
                                   can be reached (liveness run)
=================================  ==========================================

The model leaves out the top (span records and gather notes, covered by the
message model), the skid FIFO of S0 and its credits, the drain priorities
(free choice, as in section 2), the gather's grant latency and reset. With
two lanes, a column holds at most two writes of different entries, so the
three-cycle case of four lanes is not covered.

4. Runs
=======

Each run was made with ``make model`` on the 15-core machine, four threads
per run, with the sizes of sections 2 and 3 and the changes listed. The state
counts are exact. The times are wall-clock times of a shared machine.

=====================  ===========================================  ==========  ======
Run                    Change from the default                      States      Time
=====================  ===========================================  ==========  ======
``messages``           none                                         6,542,814   31 s
``messages-lines3``    3 lines, 1 gather                            6,317,338   32 s
``messages-live``      1 gather, 2 slices, liveness                 959,034     23 s
``pipeline``           none                                         1,098,355   41 s
``pipeline-entries3``  3 entries                                    1,371,695   70 s
``pipeline-live``      3 writes, liveness                           93,859      18 s
=====================  ===========================================  ==========  ======

Liveness is checked only at the smaller sizes because Rumur's liveness pass
took 210 s at 1.1 million states, against 43 s for the search alone. The
message model's default runs catch deadlock as a state without an enabled
rule. Larger sizes were tried and cut: an earlier version of the message
model, with two gathers and two slices, passed 49 million states in 300 s
without finishing.

5. Fault runs
=============

Each fix that the models check can be switched off by a constant. With the
fix off, the run must fail with the message listed below, and the trace of
each failure is a testbench case of section 7.

======================  ========================  ================================  =========  =====
Run                     Constant set to 0         Expected message                  States     Steps
======================  ========================  ================================  =========  =====
``fault-stale-miss``    ``FIX_STALE_MISS``        gather granted ahead of an older  17,706     8
                                                  write
``fault-close-on-hit``  ``FIX_CLOSE_ON_HIT``      younger write merged into an      14,440     8
                                                  entry a gather waits for
``fault-r2-close``      ``FIX_R2_CLOSE``          stale byte sent to the channel    433,026    8
``fault-r2-pending``    ``FIX_R2_PENDING``        stale byte sent to the channel    445,213    7
``fault-r3-bypass``     ``FIX_R3_BYPASS``         gather missed an older write      15,576     4
``fault-r3-entries``    ``FIX_R3_BYPASS``, and    one open entry per DRAM line      6,414      5
                        no gather
``fault-hold-close``    ``FIX_HOLD_CLOSE``        stale byte sent to the channel    416,496    8
======================  ========================  ================================  =========  =====

Fault runs use one thread, so that each trace is a shortest one. The other
properties were each seen to fail once on a model changed by hand for the
purpose, and these changes were not kept: arrival order (drain ignoring age
order, in both models), no write lost (a byte dropped at the channel),
one open entry in the message model (no merge), the byte-mask compare (D1
reading a partial mask), the answer of a gather hit (not waiting for its
entries), the pipeline's liveness and the message model's deadlock check
(drain never choosing a closed entry). The error checks for unexpected
messages, for an allocation without a free entry, for a merge into a free
entry and for a write into a busy S3 were never seen to fail.

6. Rules for the specification
==============================

The models had to decide the points below. Each is a rule that the
specification must state, and rule P5 is a fault that the pipeline model
found in the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - No.
     - Rule
   * - M1
     - A gather notes at acceptance every older line still ahead of the lane
       input whose span is unknown or contains its DRAM line. Lines whose
       elements are all in the lane inputs need no note, because the search
       enters behind them.
   * - M2
     - When a noted line's span becomes known and misses the gather's line,
       the note is dropped. Otherwise the note stays until the gather is
       granted, also after the line's span record has ended.
   * - M3
     - A slice's answer counts only if its search entered that slice after
       every noted line had sent its last element there, in a later cycle
       than that element. A slice whose
       answer does not count is searched again once every noted line has
       sent all its elements, not before, because an earlier search would
       not count either.
   * - M4
     - The check waits for the answers of every slice of the current search.
       Answers carry no search number, so a slice is searched again only
       after its previous answer has returned.
   * - M5
     - A search hit closes every entry that it names to new merges, and later
       writes to the line allocate a new entry. A gather waits only for the
       entries named by its own searches, including searches whose answers
       did not count. Those entries stay closed.
   * - M6
     - Gathers are granted in request order, a later hit waiting for an
       earlier miss.
   * - P1
     - The S1 hit of a lane is, in this order: the entry of an S2 lane of the
       same line (its final number, after D0's close), else the open tag of
       the line unless D0 closes it in this cycle, else a new entry.
   * - P2
     - A gather that enters S0 in the same cycle as lanes is older than
       those lanes. It does not see them, and the entries that it names are
       closed to them. The top's note of M1 covers lines whose elements
       enter with the gather, since they have not entered the lane input
       before the search.
   * - P3
     - A gather names every occupied entry of its line (open, closed or
       draining, the one D0 closes in this cycle included) and the entries
       of the S2 lanes of its line, new ones included. The names and the
       close take effect at the end of the gather's S1 cycle, and the lanes
       then in S2, which are older, still merge into the named entries.
       When D0 and a gather close one entry in one cycle, the entry is
       draining.
   * - P4
     - In S2, lanes of one line share lane 0's entry. Allocations take the
       free-entry FIFO's head in lane order, and lane 0's new entry is older
       than lane 1's. A new entry is younger than every occupied entry.
   * - P5
     - S2 holds, with S1, S0 and the lane port, while its allocations exceed
       the free entries. If D0 closes the hit entry of a held lane, that lane
       becomes an allocation and stays one for the rest of the hold. Without
       this, the hold ends in a merge into the draining entry after D1 has
       read it (section 7, case ``hold_close``).
   * - P6
     - Two lanes of different lines in one column are a column conflict,
       found in S2. S1 then holds for exactly one cycle, so S2 is empty
       while S3 makes the deferred write.
   * - P7
     - The write-pending flag is set at the end of the entry's S2 cycle and
       cleared at the end of the cycle of its last S3 write. A set in the same
       cycle wins.
   * - P8
     - D0 chooses only an open or closed entry whose flag is clear, when no
       older open or closed entry of its line exists and D1 is empty or
       moving on.
   * - P9
     - D1 reads the row and the byte mask in the cycle it moves to D2. A row
       read in the cycle of a write to that row returns the old data, and
       the flag of P7 keeps every drain clear of that case.
   * - P10
     - Channel acceptance frees the entry, and it can be allocated from the
       next cycle.

7. Testbench cases
==================

Each counterexample becomes a testbench case, named below with its bench
run. Cycles are counted from the first cycle of the stimulus. A write
offered in cycle n is in S0 in cycle n+1, in S1 in n+2, in S2 in n+3 and in
S3 in n+4. The model traces use two lanes and two entries, and the cases
scale them to the full slice by filling the other entries or lanes as
stated.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Case
     - Stimulus
     - Expected outcome
   * - ``stale_miss`` (``test=gather``)
     - Line L, writing DRAM line X of slice 0, is accepted while the queue
       is backed up, and a gather for X is accepted in the next cycle. The
       gather's search enters slice 0 before L has been split, and another
       slice's answer is delayed (its lane input held by ``ch_ready`` low)
       until L's elements have passed S2 and L's span record has ended.
     - ``gather_gnt`` only after the channel write of X that carries L's
       bytes. In the model without the fix the gather was granted on the
       stale miss in step 8.
   * - ``close_on_hit`` (``test=gather``)
     - Line L0 writes X, then a gather for X is accepted, then line L1
       writes X, its element reaching S2 after the gather's hit. The run
       repeats with a write to X in every cycle for at least 100 cycles.
     - L1 and every later write go to a new entry. The gather is granted
       after the channel write of L0's entry, within the hit bound when the
       channel is free, while the stream goes on.
   * - ``r2_close_in_s1`` (``test=ordering``)
     - Write A to X, column 0, in cycle 1. Write B to X, column 0, in cycle
       4. The drain chooses A's entry in cycle 6, while B is in S1 (force it
       with the high-water mark, other lines holding the occupancy there).
       Sweep B from cycle 2 to 7.
     - Two channel writes of X: A, then B. The last value of byte 0 is B.
       Without the fix, one write with A's byte went out and B was lost.
   * - ``r2_pending_conflict`` (``test=ordering``)
     - Writes A to X and B to Y, both column 0, in cycle 1 (size 8, stride
       64), and a gather for Y in cycle 2, so that the drain wants Y's entry
       from cycle 5. S3 writes A in cycle 5 and B, deferred, in cycle 6.
     - D0 does not choose Y's entry before cycle 7, and Y's channel write
       carries B. Without the fix D0 chose it in cycle 5, D1 read the row in
       cycle 6 during B's write, and Y went out in cycle 7 with the row's old
       contents under a set mask.
   * - ``r3_gather_behind_write`` (``test=ordering``)
     - Write A to X in cycle 1 (a new entry), gather for X in cycle 2. Sweep
       the gather from cycle 1 to 4.
     - The gather hits A's entry and is answered only after A's channel
       write. Without the bypass it was answered as a miss in cycle 4, with
       A in S2.
   * - ``r3_back_to_back`` (``test=ordering``)
     - Writes A and B to X, same column, in cycles 1 and 2, with no drain
       until cycle 6.
     - One entry for X, and one channel write carrying B. Without the bypass
       a second open entry formed in cycle 5.
   * - ``hold_close`` (``test=ordering``)
     - Write A to X, column 0, in cycle 1, with every entry but one besides
       A's occupied. In cycle 3 offer B to X and C to Y, both column 0. The
       high-water drain chooses X's entry in cycle 6, while B and C are in
       S2, so S2 needs two new entries and holds.
     - Channel writes of X: A, then B in a new entry; C on Y. No byte of B
       is lost. Without rule P5, B merged into the draining entry in cycle 7
       and X went out with A's byte only.
