.. ---------------------------------------------------------------------------
.. specification.rst    Architecture, pipeline, clocking and margins
.. ---------------------------------------------------------------------------

=================================
Shymkent-SWB design specification
=================================

1. Design
=========

Shymkent-SWB is the scatter writeback unit of a memory-side remapping
controller, built in ASAP7 for 1.35 GHz at the slow corner (SS, 0.63 V,
100 C). Dirty shadow lines arrive from the last-level cache at one 64-byte
line per cycle. Each line is mapped through a region descriptor into element
writes of 1 to 8 bytes, the element writes are combined per DRAM line in four
slices, and each slice drains combined lines to its own DRAM channel as
512-bit masked writes. A gather engine beside the unit can ask for a DRAM
line, and is granted once every older write to it has reached the channel.

What is visible at the ports and registers is given in the Shymkent-SWB
interface specification. This document describes how the design meets it.

The design is built at two levels. The slice is hardened once and placed
four times at the top.

=======  =============  ===========================  ==========================================
Level    Module         Own logic (estimate)         SRAM macros
=======  =============  ===========================  ==========================================
slice    ``swb_slice``  70,000 cells at 48 entries   8 x fakeregfile_64x64
top      ``swb_top``    30,000 cells                 9 x fakeregfile_64x64, 2 x fakeram7_128x64
=======  =============  ===========================  ==========================================

The number of combining entries per slice is the parameter ``ENTRIES`` of
``swb_slice``, accepted from 16 to 56. It is not overridden at the top. Its
value is chosen after the first synthesis of both levels, within that range,
to bring the placed total nearest 310,000 cells; the choice and the counts are
recorded with the runs.

2. Clocks and modes
===================

The clocks and modes are listed below.

=========  ====================================  ==========================================
Name       Functional mode (``func``)            Scan shift mode (``shift``)
=========  ====================================  ==========================================
clk        740.7 ps (1.35 GHz)                   10 ns
hclk       2.2222 ns (450 MHz), asynchronous     10 ns
scan_en    0                                     1
test_mode  0                                     1
=========  ====================================  ==========================================

Setup uncertainty is 22 ps on ``clk`` and 65 ps on ``hclk``; hold uncertainty
is 8 ps on both. Timing is closed at SS with maximum RC for setup and at FF
with minimum RC for hold, with 5% derates early and late on cells and nets,
and 10% on the SRAMs, whose only view is typical.

3. Top pipeline
===============

Each stage boundary of the top's core-domain pipeline is a register.

=========  =================  ========================================================================
Stage      Unit               Work
=========  =================  ========================================================================
I0         ``llc_ingress``    LLC port registers at the north edge; ``llc_ready`` registered
I1         ``input_queue``    line written into the nine queue SRAMs (64 entries, circular)
Q0 to Q2   ``input_queue``,   head line's address and region read, descriptor read by region, data
           ``desc_table``     SRAMs read; an empty queue is bypassed from I0
A0 to A3   ``addr_gen``       window check, first element, multiply over two stages, DRAM span,
                              16 lane addresses and aligned element data
X0         ``xbar``           elements written, in element order, into the element queue of their slice
X1         ``xbar``           up to four elements a cycle per slice read from its queue into the
                              queue's output register, beside the queue
X2         ``xbar``           transport register of each slice above its lane pins; gathers join here
S0 to S3   ``swb_slice``      section 4
=========  =================  ========================================================================

A line of 4- or 8-byte elements takes one pass of the address generator, a
line of 2-byte elements two passes and a line of 1-byte elements four. Each
slice has its own element queue of at least 32 elements, so lines bound for
different slices overlap. A contiguous region of 4- or 8-byte elements
therefore runs at one line per cycle, since consecutive lines rotate through
the slices and each slice takes its elements over two or four cycles.

The full-load rate of 16 element writes per cycle needs the 16 elements of
each pass spread four to a slice, since each slice takes four element writes
a cycle (section 3.2). A contiguous region from a line-aligned base sends
every element of a line to one slice. At 2 bytes that slice takes the 32
elements in eight cycles while the next three lines go to the others, which
gives 16.00 element writes per cycle (0.5 lines per cycle). At 1 byte the 64
elements of a line are twice the slice's 32-element queue, so the address
generator waits for that queue to drain before it writes the line's last two
passes, and the region runs at 7.08 element writes per cycle (0.111 lines
per cycle).

3.1 Placement of the stages
---------------------------

The stages from Q0 to X1 sit in one column in the middle of the die, below
the LLC pins and the queue SRAMs. Every path from one register to the next
in that column is short, and the wide selects (the 16-lane alignment in A3,
the 32:1 group read in X1) start and end there. Only the transport stage X2
crosses the strip, east and west to the four slices, and it carries a
register-to-register path with no logic between the two flops. The wires
that cross the strip for each slice are listed below, with the register at
each end.

=======================================  ======  ==============================  ==============================
Field                                    Bits    From                            To
=======================================  ======  ==============================  ==============================
four lanes of 107 bits                   428     queue output register (X1)      transport register (X2)
lane valid and wake                      5       queue output register (X1)      transport register (X2)
gather search (valid, tag, line)         37      gather unit, west edge          transport register (X2)
returned lane credit                     1       credit register at X2           element queue's counter
returned gather credit                   1       credit register at X2           gather unit, west edge
sent-sequence report                     8       report register in the column   gather unit, west edge
gather answer (valid, tag, hit)          4       slice                           gather unit, west edge
total                                    484
=======================================  ======  ==============================  ==============================

A vertical cut of the strip between the column and the slices crosses the
wires of two slices, under 970, against 3,424 if a copy of the 1,712-bit
pass were carried to a queue over each slice. Three of these paths end in a
little logic after the wire: the returned lane credit in the element
queue's credit counter, the returned gather credit in the gather unit's
count, and the search bus in the slice's wake (see below). Each starts from
a register, and the logic after the wire is one adder or one gate.

The element size and the pass number of the line in A3 each drive the
select of all 16 lanes. They are held in four copies, one for each group of
four lanes, and synthesis keeps the copies apart, so that each copy selects
the 428 bits of its four lanes (4 x 107) and no more.

3.2 Credits
-----------

The lane input of a slice holds 8 groups (section 4). A group slot is spent
at X1 and returned when the slice passes the group on to S1. The top shares
the 8 slots of each slice out as 7 lane credits, held by the element queue,
and 1 gather credit, held by the gather unit. The loop of a lane credit is
6 cycles long, counted below for a group sent in cycle 0 into an empty lane
input.

=======  ===================================================================
Cycle    Step
=======  ===================================================================
0        group read into the queue's output register (X1), credit spent
1        group in the transport register (X2)
2        group captured by the slice (S0)
3        group passed on to S1; the slice's credit register loads
4        ``lane_credit`` high; registered beside the slice pins
5        returned credit counted in the element queue
6        the credit can be spent again
=======  ===================================================================

Seven credits therefore keep one group a cycle going, which is four element
writes per slice and 16 per cycle at full load, with one credit to spare.

A gather joins the transport register of each slice that it searches. When
the queue's output register holds a group in that cycle, the gather travels
in the same slot; otherwise it takes a slot of its own. The transport stage
keeps, in send order, the kind of each slot it sent (lanes, gather, or both)
in an 8-deep list per slice, and sorts the returned credits by it: a slot
with lanes goes back to the element queue, a slot with a gather alone to
the gather unit. The gather credit of a slot with both comes back to the
gather unit as well. The 7 plus 1 credits never exceed the 8 slots. The
list is pushed a cycle after X2 loads, from the transport register's own
valid bits, and it is popped by the slice's ``lane_credit``. The pop sorts
the credit into one of two registers beside the slice pins (cycle 4 of the
loop), so only a register output crosses back.

The transport stage runs on the free ``clk``: its data registers load only
when a group or a search arrives, so synthesis gates them by that enable,
and the slot list, its pointers and the two credit registers are never
gated. A root gate that waits for a wake would lose a search that arrives
after idle, and a gated credit register would lose a credit that returns
after its unit has gone idle. The gather unit's gather credits are on the
free clock for the same reason.

One gather credit lets one search per slice be in flight at a time. A
second gather accepted within five cycles of the first waits for the
credit, which is contention in the sense of the latency bounds.

The wake input of a slice is driven from its transport stage. A register
there loads the element queue's wake, which is high while the queue holds
elements for the slice, so the slice's gate opens one cycle before the first
group arrives. A search on the bus drives the wake in its own cycle, one
cycle before the gather reaches the slice, and the wake stays high while the
transport register holds a group or a search. The path from the search
register at the west edge through the wire and the OR gate to the slice's
wake register, which is clocked by the slice's early root clock, is the
tightest of the crossings; it is listed in the timing records.

4. Slice pipeline
=================

Each slice takes up to four element writes per cycle and merges them into a
fully associative combining buffer. An element write carries a slice-local
line address, a column, 64 data bits and an 8-bit byte mask.

=========  =================  ========================================================================
Stage      Unit               Work
=========  =================  ========================================================================
S0         lane input         input registers and an 8-group queue; the top holds the credits
S1         search             five keys (four lanes and one gather) against every tag, against the
                              lanes in S2 and against the entry that D0 is closing; the gather is
                              also compared with the lanes of its own group
S2         allocate           merge into the hit entry or allocate one from a free-entry FIFO that is
                              filled a cycle ahead; tags, byte masks and age order written at the end
                              of the cycle; lanes of one cycle to one line merge, the later winning
S3         column write       one masked write per column SRAM per cycle; lanes merged into one entry
                              share it; different entries in one column are written in successive
                              cycles while the lane input is held
D0 to D2   drain              choose an entry, read the eight column SRAMs in one cycle, register the
                              line, mask and address at the south edge, hold them until ``ch_ready``
=========  =================  ========================================================================

Search and allocation form a two-cycle loop. A write searched in S1 in cycle
n merges or allocates in S2 in cycle n+1, and its tag is in the tag array for
searches in cycle n+2. A write or gather searched in cycle n+1 finds it by
the S1 compare with the lanes in S2, which carry their hit or new entry
number. There is never more than one open entry per DRAM line.

Each entry has a write-pending flag, set in S2 and cleared when its last S3
write has been made, deferred writes included. The drain never chooses an
entry whose flag is set, so the SRAM read always follows the last write into
the row. An entry closes when D0 chooses it, and D0's choice reaches S1 and
S2 in the same cycle, so a write that hit the closing entry allocates a new
one. An entry also closes, to new merges only, when a gather hit names it. A
stream of writes to one line then opens a new entry instead of keeping the
flag of the named entry set, and the gather cannot be held by writes younger
than itself.

S2 can hold its group for lack of free entries. If D0 closes the hit entry
of a held lane during the hold, that lane becomes an allocation for the rest
of the hold, and never falls back to its S1 hit. The ordering model found
this case (a held write merged into a row that D1 had already read); the
slice avoids it by never letting D0 choose an entry that the group in S2 can
merge into.

The drain chooses, in this order: an entry named by a gather hit, a full
entry (all 64 bytes), the oldest entry while occupancy is at or above the
high-water mark, and the oldest entry after 16 cycles without a new element.
The entries of one line are drained in age order, so writes to one DRAM line
reach the channel in arrival order. An entry stays searchable until the
channel accepts its write.

5. Gathers
==========

A gather request is accepted at the west edge and broadcast at once to the
transport registers of all four slices (X2), where it joins the group that
the slice's element queue read out in the cycle before, as its youngest
member. It thus comes behind every element read out of that queue in an
earlier cycle, and enters the lane input in the next cycle. A slice
compares it with its own lines only when the gather's DRAM line belongs to
that slice. The search bus runs from registers at the west edge to the
transport registers with no logic between them, and it needs no register
of its own on the way, so the grant bounds keep their count (section 11).

Each line keeps a span record from the descriptor check (Q2) until its last
element has passed the transport register of its slices. A line that has
been accepted but not yet checked has no record. A gather is compared at the
check with every line accepted before it, by sequence number, so it learns
of such a line when the line is checked, and is granted only after every
line accepted before it has been checked. There are 32 records, and the
check holds the descriptor reads while the oldest line still live in any
slice is 30 lines behind the line at the check, so a record is never taken
over while its line may still send elements. Each element queue
reports the last line whose elements have all been read out of it. A gather
on the search bus in cycle n comes behind the elements read out in cycle
n-1 and earlier only, so this report passes one register in the transport
stage before the gather unit reads it, and always describes elements that
are already in the transport register or beyond.

The record holds the extent of the line's region (section 6), or, before
the descriptor is read, the whole address space. It is not narrowed to the line's own first and last
DRAM line, which would release gathers on the same region earlier but costs
a compare per lane in the address generator. A gather notes at acceptance every older
line whose record may contain its DRAM line. A slice's answer counts only if
the search entered that slice in a later cycle than every noted line's last
element. Otherwise the gather searches that slice again, once every noted
line has sent all its elements and the previous answer has returned, since
answers carry no search number. A note is dropped only when the line's region
becomes known and its extent misses the gather's line. This keeps
a slice whose lane input is backed up from granting on a miss that was made
before an older write arrived.

Notes are kept by record index, and there are 32 records. A newer line can
take over the record index of a noted line before the gather has searched
again, which would erase the note. The gather is then held for one more
search of its home slice. The older line has sent all its elements by the
time its index is reused, so that search covers it.

When the queue is empty, a line accepted in the same cycle as a gather reads
its descriptor early enough for the region extent to release the gather
before the slices answer, so an unrelated line never delays a grant.

The grant bounds without contention are 6 cycles on a miss and 10 cycles on
a hit, counted from the acceptance cycle. Their stage-by-stage count is given
in section 11.

6. Descriptor table and commands
================================

The table holds 128 descriptors of 128 bits in two 128x64 single-port SRAMs,
one half in each. The valid bit of each descriptor is held in a flop,
cleared by the core reset, because the SRAM contents after power-up are
random and could otherwise read as a valid descriptor. Software must
therefore write every descriptor again after a core reset.

When a descriptor is written, the core domain also computes the region's
extent: the base-2 logarithm ``E`` of a power of two no smaller than the DRAM
bytes that the region can touch, from the bit lengths of the window length
and the stride. No multiplier is needed. The gather check uses the extent to
release a gather from lines of other regions.

The AHB side holds four 32-bit staging words and a command register. A
command crosses to the core domain by a request and acknowledge handshake
with two-flop synchronizers on both handshake bits, and the data are held
stable while the request is open. A descriptor write is ordered with the line
stream. The core domain holds ``llc_ready`` low from the cycle it takes the
command, lets every earlier line read its descriptor, writes both halves in
one cycle taken from the descriptor read stage, and then acknowledges. A
descriptor or counter read does not hold traffic.

7. Memories
===========

The 43 SRAM macros are used as follows.

=========================  ==================  ==========  ===========================================
Memory                     Macro               Count       Use
=========================  ==================  ==========  ===========================================
input queue data           fakeregfile_64x64   8           one 64-bit column of a line per macro
input queue address        fakeregfile_64x64   1           line address, region and sequence number
descriptor table           fakeram7_128x64     2           one 64-bit half of 128 descriptors each
combining line data        fakeregfile_64x64   8 a slice   one 8-byte column per macro, row = entry
=========================  ==================  ==========  ===========================================

Every macro has its enables low in any cycle without an access, so no SRAM is
selected while idle. Macro outputs are registered next to the macro. The
SRAM clock-to-output is 218 ps (240 ps with the 10% derate of a typical-only
view), which leaves about 440 ps of the 740.7 ps cycle for wire and logic
after it.

8. Clock gating and idle
========================

Each clock enters at one port and has one tree per level. A root clock gate
sits next to the clock root of each slice and of each top unit. Its enable is
the OR of a registered wake signal, the unit's own registered busy flag and
its domain's reset. Busy covers every state that must still move: valid
pipeline stages, occupied queue or combining entries, a pending drain, a line
held for ``ch_ready`` and a running idle timer. Wake rises one cycle before
any element, gather or descriptor access reaches the unit, and its register
sits beside the gate, because the gate's clock is one block insertion delay
ahead of the leaf registers. Holding every gate open in reset lets the
synchronous resets act.

The LLC, gather and AHB address-phase port registers cannot be warned ahead
of a transfer. They are gated by their own port's valid through a gate beside
the pins, or left ungated, and they count in the idle power. Register groups
with a load enable are gated by synthesis, so that at least 95% of flops are
behind a clock gate. At idle, with clocks running, only the port registers,
the wake logic, the synchronizers and the root of each tree toggle.

9. Resets
=========

Each reset is asserted asynchronously and released through a synchronizer in
its own domain, once the other domain's handshake bits are idle. The
handshake outputs (``llc_ready``, ``gather_req_ready``, ``gather_gnt``,
``ch0_valid`` to ``ch3_valid``) are forced low by the asynchronous assertion
itself and not at the next clock edge. ``llc_ready``, ``gather_req_ready`` and
``gather_gnt`` are gated by the ``rst_n`` pin beside their ports, and each
slice gates ``ch_valid`` with its own ``rst_n``, which comes from a reset
synchronizer of its own in the top, asserted asynchronously. Every other flop
uses a synchronous reset or none, since ASAP7 has no scan flop with an
asynchronous reset.

The synchronous resets reach the logic through two plain register stages
after the synchronizers, in the top and in each slice, so no register behind
a handshake port is cleared at the first or second clock edge after ``rst_n``
falls. A transfer that completes at one of those edges is taken by logic
that is not yet in reset, and is then discarded with the rest of the block's
contents. The gates on the handshake outputs therefore have two ``clk``
cycles, and not one, to act. One cycle is out of reach on this floorplan,
because the seven handshake pins lie up to 600 um from each other on three
edges of the die, while a single cycle leaves about 190 ps after the input
and output budgets (design review finding S7). The constraints bound the path
from the ``rst_n`` pin to every output by two cycles, and a proof shows that
the reset of the port logic stays high over the first two edges.

When the AHB side sees the core domain in reset, it withdraws an open command
request without waiting for an acknowledge, ends the command as failed and
answers ERROR to every transfer but a STATUS read until the core domain is
out of reset. Without this, the core reset would wait for an idle request
and the request for an acknowledge that the core in reset cannot give. The
AHB bus interface is reset by ``hresetn`` directly, because a master may
start a transfer in the first cycle after ``hresetn`` rises. It answers
every transfer with ERROR until the AHB side is out of reset.

The rest of the AHB side takes its reset from a register on ``hclk`` behind
the synchronizer, and the core end of the handshake from the register of the
core reset state, so that an assertion at any point of a cycle reaches all
the registers of each at one edge. An AHB reset leaves an open request in
place until it is acknowledged, since an acknowledge to a withdrawn request
can be too short for the AHB side to see. The core domain may sample the
command at any time while the request is open, so the staging words and CMD
are cleared only while no request is open, and a request that the reset
left open has them cleared when it ends.

The minimum reset lengths of the interface specification, 16 ``clk`` cycles
for ``rst_n`` and 4 ``hclk`` cycles for ``hresetn`` (each with the other
clock's figure), cover the two-flop reset synchronizers, the two reset stages
and the unit registers that distribute the synchronized core reset (four
``clk`` cycles from the assertion to the last unit), and one round of the
handshake synchronizers.

10. Scan
========

Scan is full scan with mux-D scan flops (SDFHx1), swapped in after the
floorplan and stitched by location after the first global placement. Chains
do not cross a clock domain or a slice boundary. Each slice has 16 chains on
its own ports, the top 32 chains for ``clk`` and 2 for ``hclk``. No chain is
longer than 1,200 flops, and no chain ends on the first stage of a
synchronizer. Clock gates are ICG cells with their SE pin on ``scan_en``. In
``shift`` both clocks run at 100 MHz.

11. Gather latency count
========================

The counts below give the cycle in which each step happens, for a gather
accepted in cycle 0 without contention.

==========  ===========================================================  =================================================
Cycle       Gather                                                       Line accepted in the same cycle
==========  ===========================================================  =================================================
0           accepted; port registers load                                accepted; port registers load
1           search sent to the four transport registers; slot set up;     descriptor read straight from I0 (queue empty)
            gather credits spent; record scan
2           slices capture the search (S0)                               descriptor in the Q2 register
3           slices search (S1); a hit entry is reported                  region extent crosses to the west edge
4           slices answer; answers registered at the west edge           line checked against the gather, released
5           grant decided                                                 
6           ``gather_gnt`` high (miss)                                                                                    
==========  ===========================================================  =================================================

On a hit, the entry named by the search is drained at once (gather hits
come first in the drain's order), and the slice answers in the cycle after
the channel has accepted the entry's write. With an idle drain and
``ch_ready`` high the testbench measures the grant in cycle 10, the bound
itself, so no register may be added on the search, answer or drain path.
The testbench asserts both bounds in ``test=gather`` and ``test=idle``.

