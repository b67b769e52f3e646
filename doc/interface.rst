.. ---------------------------------------------------------------------------
.. interface.rst    Ports, registers and ordering rules
.. ---------------------------------------------------------------------------

=====================================
Shymkent-SWB interface specification
=====================================

1. Overview
===========

Shymkent-SWB (top module ``swb_top``) takes dirty shadow lines from the
last-level cache, maps each 64-byte line to element writes through a table of
128 region descriptors, combines the element writes per DRAM line in four
slices (``swb_slice``), and writes each combined line to one of four DRAM
channels as a 512-bit masked write. A neighbouring gather engine asks for a
DRAM line and is granted once every older write to that line has reached its
channel. The descriptor table, status and counters are reached over a 32-bit
AHB-Lite slave on its own clock.

This document specifies what is seen at the ports and registers. Every rule
here is checked by the top-level testbench. Byte ``b`` of a 512-bit data bus
is bits ``8b+7`` to ``8b``, and mask bit ``b`` enables it.

2. Ports of ``swb_top``
=======================

2.1 Clocks, resets and test
---------------------------

The block has two clocks that are asynchronous to each other, and any ratio
between their frequencies is allowed. Both resets are active low, asserted
asynchronously and released inside the block through synchronizers.

=============  =====  =====  ==========================================================
Port           Dir    Width  Description
=============  =====  =====  ==========================================================
clk            in     1      core clock, at most 1.35 GHz (740.7 ps)
rst_n          in     1      core-domain reset
hclk           in     1      AHB clock, at most 450 MHz (2.2222 ns)
hresetn        in     1      AHB-domain reset, released synchronously to ``hclk``
scan_en        in     1      scan shift enable, 0 in functional mode
test_mode      in     1      test mode, 0 in functional mode
scan_in        in     98     scan chain inputs
scan_out       out    98     scan chain outputs
=============  =====  =====  ==========================================================

The scan chains are split as follows: bits 16k to 16k+15 belong to slice k
(k = 0 to 3), bits 64 to 95 to the top's ``clk`` domain and bits 96 and 97 to
the ``hclk`` domain. In functional mode ``scan_en`` and ``test_mode`` must be
0, and ``scan_out`` carries no meaning.

2.2 LLC writeback port
----------------------

The port carries one line per cycle in the ``clk`` domain. A line is
transferred on a rising edge of ``clk`` at which ``llc_valid`` and
``llc_ready`` are both high.

=============  =====  =====  ==========================================================
Port           Dir    Width  Description
=============  =====  =====  ==========================================================
llc_valid      in     1      a line is offered
llc_ready      out    1      the input queue has room (a register)
llc_addr       in     34     shadow line address (byte address bits 39 to 6)
llc_region     in     7      region number, selects a descriptor
llc_data       in     512    line data
=============  =====  =====  ==========================================================

``llc_ready`` does not depend on ``llc_valid`` in the same cycle. The source
may raise ``llc_valid`` without waiting for ``llc_ready``, and must hold the
line stable until it is transferred.

2.3 Channel write ports
-----------------------

There are four channel ports, ``ch0_`` to ``ch3_``, each a valid/ready write
port in the ``clk`` domain. Channel k receives every DRAM line whose address
has bits 1 and 0 equal to k.

=============  =====  =====  ==========================================================
Port           Dir    Width  Description
=============  =====  =====  ==========================================================
chK_valid      out    1      a write is offered
chK_ready      in     1      the channel accepts it
chK_addr       out    34     DRAM line address (byte address bits 39 to 6)
chK_data       out    512    write data
chK_mask       out    64     byte enables, never all zero
=============  =====  =====  ==========================================================

A write is transferred on a rising edge at which ``chK_valid`` and
``chK_ready`` are both high. Once ``chK_valid`` is high, address, data and
mask stay stable and ``chK_valid`` stays high until the transfer, except in
reset (section 8). ``chK_ready`` may be held low for any time.

2.4 Gather port
---------------

The gather port belongs to the ``clk`` domain.

=================  =====  =====  ======================================================
Port               Dir    Width  Description
=================  =====  =====  ======================================================
gather_req_valid   in     1      a gather request is offered
gather_req_ready   out    1      fewer than four gathers are outstanding (a register)
gather_req_addr    in     34     DRAM line address
gather_gnt         out    1      one-cycle pulse, grants the oldest outstanding gather
=================  =====  =====  ======================================================

A request is accepted on a rising edge at which ``gather_req_valid`` and
``gather_req_ready`` are both high. ``gather_req_valid`` may fall before the
request is accepted, and a request withdrawn in this way is ignored. At most
four gathers are outstanding. A gather stops counting as outstanding in the
cycle of its grant pulse, so ``gather_req_ready`` is high in that cycle.
Grants are given in request order, one pulse per request, so the requester
matches each pulse with its oldest request.

2.5 AHB-Lite slave port
-----------------------

The slave follows AHB-Lite with 32-bit data. ``HBURST``, ``HPROT`` and
``HMASTLOCK`` are not connected; bursts are accepted as single transfers.

=============  =====  =====  ==========================================================
Port           Dir    Width  Description
=============  =====  =====  ==========================================================
ahb_hsel       in     1      slave select
ahb_haddr      in     8      byte address within the slave
ahb_htrans     in     2      transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
ahb_hwrite     in     1      write when high
ahb_hsize      in     3      transfer size, only 2 (word) is legal
ahb_hwdata     in     32     write data
ahb_hready     in     1      bus ready, high when the previous transfer ends
ahb_hreadyout  out    1      this slave's ready
ahb_hresp      out    1      OKAY 0, ERROR 1
ahb_hrdata     out    32     read data
=============  =====  =====  ==========================================================

Every transfer that the slave accepts completes with zero wait states and
OKAY, or with the two-cycle ERROR response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high). A transfer gets ERROR when:

* ``ahb_hsize`` is not 2 or ``ahb_haddr`` bits 1 and 0 are not zero;
* the address is not one of the registers of section 4;
* it writes DESC0 to DESC3 or CMD while STATUS.BUSY is 1;
* the AHB side is in reset, or the core domain is in reset and the transfer
  is not a read of STATUS (section 8).

An erroneous write changes nothing. An erroneous read returns 0.

3. Address mapping
==================

3.1 Descriptors
---------------

A descriptor is 128 bits, held as four 32-bit words (DESC0 is bits 31 to 0).

==========  ==========  =====  ==============================================================
Field       Bits        Width  Meaning
==========  ==========  =====  ==============================================================
win_base    33:0        34     first shadow line of the window
win_len     53:34       20     window length in lines; 0 makes an empty window
dram_base   93:54       40     DRAM byte address of element 0, a multiple of the size
stride      117:94      24     bytes between elements, a multiple of the size, 0 allowed
size_log2   119:118     2      element size: 0 for 1 byte, 1 for 2, 2 for 4, 3 for 8
enable      120         1      the descriptor is valid
reserved    127:121     7      written as 0, read as written
==========  ==========  =====  ==============================================================

Software must keep ``dram_base`` and ``stride`` multiples of the size; an
element then never crosses an 8-byte column or a DRAM line. A descriptor
that breaks this rule still produces writes, each element split at the
8-byte boundary by the byte mask, but no element of it is defined to land
correctly, and the testbench does not use one.

3.2 Mapping a line
------------------

A line with shadow line address ``L`` and region ``r`` uses descriptor ``r``.
Its window offset is ``d = (L - win_base)`` modulo 2^34, so a window may
cross the end of the shadow address space. The line is dropped and counted
as ``LINES_INVALID`` when descriptor ``r`` is not valid, whatever its
window. Otherwise it is dropped and counted as ``LINES_OUTSIDE`` when ``d``
is not less than ``win_len``. A line that is kept maps the shadow byte offset
``o = d * 64 + b`` of line byte ``b`` to element ``e = o / size`` and to DRAM
byte address

    ``A(b) = dram_base + e * stride + o % size``

computed modulo 2^40. The line makes 64/size element writes, in element
order. Each element write carries the 8-byte column that holds ``A``, the
element's bytes placed on their byte lanes of that column, and a byte mask of
exactly ``size`` bits. The DRAM line of an element write is ``A`` bits 39 to 6,
and it is sent to slice (and channel) ``A`` bits 7 and 6.

Note that with a stride smaller than the size, or equal to 0, elements of one
line overlap in DRAM. They are then applied in element order, so the later
element wins on a shared byte.

3.3 What the channels see
-------------------------

Element writes arrive in a total order: lines in the order of their transfer
on the LLC port, and within a line in element order. This is the arrival
order. For every DRAM byte, the values that the channels write to it are a
subsequence of the values that the element writes carry to it, in arrival
order, and the last of them is always written. Channel writes to one DRAM
line are issued in arrival order, so that no write carries an element write
older than one that an earlier write to that line carried. Element writes to
one DRAM line may be combined into fewer channel writes, and how they are
combined is free.

Every accepted line is written out when the channels accept writes. A line
waits in the block for at most 16 cycles after the last element write of its
slice arrives at the slice's lane input before its combined write is
offered, unless a channel holds ``chK_ready`` low, the slice's combining
buffer is above its high-water mark, or more than one entry waits in that
slice.

4. Registers
============

4.1 Register map
----------------

The AHB registers are listed below. Byte addresses not listed are unmapped.

=======  ========  ======  ==================================================================
Offset   Name      Access  Description
=======  ========  ======  ==================================================================
0x00     DESC0     RW      staging word 0 (descriptor bits 31:0, or command result)
0x04     DESC1     RW      staging word 1 (bits 63:32)
0x08     DESC2     RW      staging word 2 (bits 95:64)
0x0C     DESC3     RW      staging word 3 (bits 127:96)
0x10     CMD       RW      command; a write starts it
0x14     STATUS    RO      command and reset status
=======  ========  ======  ==================================================================

DESC0 to DESC3 and CMD are cleared by ``hresetn`` (section 8.2). Writes to
STATUS are ignored.

4.2 CMD
-------

A write to CMD starts a command and sets STATUS.BUSY. Reading CMD returns the
last value written.

======  ==========  ===============================================================
Bits    Field       Meaning
======  ==========  ===============================================================
1:0     op          0 none, 1 write descriptor, 2 read descriptor, 3 read counter
14:8    index       descriptor number (op 1 and 2) or counter number (op 3)
others  reserved    written as 0
======  ==========  ===============================================================

Write descriptor (op 1) writes DESC0 to DESC3 into descriptor ``index``, its
``enable`` bit into the descriptor's valid bit. Read descriptor (op 2) loads
descriptor ``index`` into DESC0 to DESC3, with bit 120 the valid bit; the
other bits of a descriptor that was never written since the core reset are
undefined. Read counter (op 3) loads counter ``index`` into DESC0 and clears
DESC1 to DESC3. A write with op 0 completes at once and leaves the staging
words alone.

The result of op 2 or 3 is loaded into all four staging words at once, and
may be read there while STATUS.BUSY still reads 1. It is in place once BUSY
reads 0.

4.3 STATUS
----------

STATUS reports the last command and the state of both resets, seen from the
AHB side.

======  =============  ==========================================================
Bit     Name           Meaning
======  =============  ==========================================================
0       BUSY           a command is in progress
1       FAILED         the last command was cut off by a core reset, and did nothing
2       CORE_RESET     the core domain is in reset (synchronized)
others  reserved       read as 0
======  =============  ==========================================================

FAILED is cleared by the next write to CMD.

4.4 Counters
------------

The core domain keeps these 32-bit counters, cleared by ``rst_n`` and wrapping
at 2^32.

=====  ================  ==================================================
Index  Name              Counts
=====  ================  ==================================================
0      LINES_ACCEPTED    lines transferred on the LLC port
1      LINES_OUTSIDE     lines dropped outside their window
2      LINES_INVALID     lines dropped by a descriptor that is not valid
3      ELEMENTS          element writes sent to the slices
4      CHANNEL_WRITES    writes transferred on the four channel ports
5      GATHERS           gather grants
=====  ================  ==================================================

Other indices read as 0. A read counter command returns the counter's value
in one cycle between the CMD write and the STATUS read that shows BUSY 0.
``LINES_ACCEPTED`` counts a line at its transfer on the LLC port, while
``LINES_OUTSIDE``, ``LINES_INVALID`` and ``ELEMENTS`` count it only after it
has left the input queue.

4.5 Commands against traffic
----------------------------

A descriptor write takes effect at one point in the stream of lines. Each
line transferred on the LLC port before the CMD write completes on AHB is
mapped with the old descriptor, and each line transferred after STATUS.BUSY
has been read as 0 is mapped with the new one. A line transferred in between
is mapped wholly with one of the two; which one is free. To do this the core
domain holds ``llc_ready`` low from the cycle it takes the command until every
earlier line has read its descriptor and the table has been written.

While every ``chK_ready`` is high, a command takes at most 400 ``clk`` cycles
plus 8 ``hclk`` cycles, plus 64 ``clk`` cycles for each line waiting in the
input queue when the core domain takes the command. Behind a full queue of
64 lines this is 4,496 ``clk`` cycles plus 8 ``hclk`` cycles.

5. Gathers
==========

5.1 Ordering
------------

A gather for DRAM line ``G`` is granted only when every element write to
``G`` from a line transferred on the LLC port in the same cycle as the
gather's acceptance, or earlier, has been written to its channel (the channel
transfer has taken place at or before the edge that ends the cycle before
the grant). Element writes of later lines may or may not be written first.

Grants follow request order. A gather whose line is not found is still
granted.

5.2 Latency
-----------

Cycles are counted from the cycle in which the request is accepted, cycle
0. Without contention the grant pulse is high:

* in cycle 6 at the latest when no slice holds a write to ``G``;
* in cycle 10 at the latest when one combining entry of slice ``G % 4``
  holds writes to ``G``.

Without contention means that no earlier gather is outstanding, that no line
transferred before or with the gather that may write ``G`` is still in the
block ahead of the slices' combining stage, that no line transferred before
the gather still waits in the input queue for its descriptor read, that no
element write waits in the lane input of any slice and no slice holds its
lane input for a column write, that the drain of slice ``G % 4`` is idle
with no entry waiting for its channel, and that ``chK_ready`` of that
channel is high. A line may write ``G`` when ``G`` lies in the DRAM extent
of its region (section 5.3). A line that cannot write ``G`` and has read its
descriptor adds no contention by itself, but its element writes and entries
in the slices still count under the conditions above.

5.3 Region extent
-----------------

When a descriptor is written, the core domain computes ``E``, the base-2
logarithm of a power of two no smaller than the number of DRAM bytes that
the region can touch:

    ``E = bitlength(win_len) + 6 - size_log2 + bitlength(stride) + 1``

limited to 40. A line of the region can write only the DRAM lines from
``dram_base / 64`` to ``(dram_base + 2^E) / 64`` (modulo 2^34). ``E`` is not
visible at the registers.

6. Requests that meet on one resource
=====================================

The outcomes where requests meet are specified below. Each row is a case of
the testbench.

================================================  =================================================================
Case                                              Outcome
================================================  =================================================================
two lanes of one cycle to one DRAM line           combined; the later element wins on a shared byte
element write to an entry that is being drained   goes to a new entry, written after the drained one
gather while writes to its line are in flight     granted after every older write is on the channel (section 5.1)
gather while later writes keep arriving           granted; the entry it hit closes and later writes open a new one
descriptor write while lines are in flight        section 4.5
descriptor read while lines are in flight         returns the table as written; traffic is not held
two entries of one slice in one column            both written, in successive cycles, with the lane input held
commit and counter read from AHB together         impossible: CMD writes while BUSY get ERROR
gather and line accepted in the same cycle        the line counts as older (section 5.1)
================================================  =================================================================

7. Idle behaviour
=================

With no traffic and clocks running, every SRAM has its enables low, and the
slices' and units' clocks are stopped by their root gates once nothing is
left to move. A line, gather or AHB transfer after any idle time is taken
with no loss, since the port registers are gated by their own port's valid
or are not gated.

8. Resets
=========

8.1 Core reset ``rst_n``
------------------------

``rst_n`` must be held low for at least 16 ``clk`` cycles and 4 ``hclk``
cycles. Its assertion forces ``llc_ready``, ``gather_req_ready``,
``gather_gnt`` and ``ch0_valid`` to ``ch3_valid`` low at once, without waiting
for a clock edge, and they stay low until the core domain leaves reset. They
fall within two ``clk`` cycles of the assertion, output budget included. The
logic behind each port is cleared no earlier than the third rising edge of
``clk`` after the assertion, so a transfer that completes before the output
has fallen is taken, and is then lost with the rest of the block's contents.
It clears the input queue, the element queues, the combining buffers, the
outstanding gathers (which are never granted), the descriptor valid bits (so
every descriptor must be written again) and the counters. Lines and element
writes held in the block are lost.

The AHB side is not reset. STATUS.CORE_RESET reads 1 at the latest from 3
``clk`` cycles plus 3 ``hclk`` cycles after ``rst_n`` is asserted, and falls
again once the core domain has left reset. While it reads 1, every AHB
transfer except a read of STATUS gets ERROR.

A command that is in progress when ``rst_n`` is asserted, or that a CMD
write starts after the assertion, ends without waiting for the core domain,
with STATUS.BUSY 0. Its outcome depends on whether its acknowledge crossed
to the AHB side before the core reset was seen there, so either outcome may
be reported and which one is free:

* completed, with STATUS.FAILED 0 and, for a read, its result in DESC0 to
  DESC3;
* failed, with STATUS.FAILED 1 and DESC0 to DESC3 unchanged.

STATUS.BUSY reads 0 at the latest 3 ``clk`` cycles plus 3 ``hclk`` cycles
after ``rst_n`` is asserted, plus one cycle of the slower clock (4 ``hclk``
cycles plus 3 ``clk`` cycles when ``hclk`` is the slower). A command that a
CMD write starts after the assertion may end up to one ``hclk`` cycle after
that write, which can be later. The core domain may or may not have carried
out a failed descriptor write, so software must repeat it after the core
reset, which has invalidated every descriptor anyway. The core domain leaves
reset within 16 ``clk`` cycles plus 6 ``hclk`` cycles after ``rst_n`` rises,
and ``llc_ready`` and ``gather_req_ready`` then rise.

8.2 AHB reset ``hresetn``
-------------------------

``hresetn`` must be held low for at least 4 ``hclk`` cycles and 16 ``clk``
cycles. It clears STATUS.FAILED, DESC0 to DESC3 and CMD. The AHB bus
interface is reset by ``hresetn`` directly. It holds ``ahb_hreadyout`` high
and ``ahb_hresp`` low in reset from the second ``hclk`` edge after
``hresetn`` falls, and answers a transfer from the first cycle after
``hresetn`` rises. Every transfer gets ERROR, reads of STATUS included,
until the AHB side is out of reset, and then as section 8.1 states while the
core domain is in reset. The AHB side leaves reset within 9 ``hclk`` cycles
plus 6 ``clk`` cycles after ``hresetn`` rises.

The core domain is not reset. Traffic on the LLC, gather and channel ports
goes on. A command that is in progress when ``hresetn`` is asserted is
carried out in the core domain (a descriptor write is made), and its result
is not reported. Until that command's handshake has ended, STATUS.BUSY reads
1 after the AHB side leaves reset, and writes to CMD and the staging words
get ERROR. While BUSY reads 1, DESC0 to DESC3 and CMD may still hold the
values that they had before the reset. They read 0 once BUSY reads 0.

Both resets must be asserted at power-up.

8.3 Both resets
---------------

Both resets may be asserted and released in any order and at any time,
including within one cycle of either clock and in every cycle of a command's
handshake. The outcome is that of each reset alone.

9. Slice boundary
=================

``swb_slice`` is hardened once and placed four times. Its ports are listed
below. They are internal to ``swb_top``, but fix the hardened block's pins.
Line addresses at the slice are slice-local: the DRAM line address shifted
right by two. The top puts the slice number back into ``chK_addr``.

==================  =====  =====  =================================================================
Port                Dir    Width  Description
==================  =====  =====  =================================================================
clk                 in     1      core clock
rst_n               in     1      synchronized core reset (asserted asynchronously, released on ``clk``)
scan_en             in     1      scan shift enable
test_mode           in     1      test mode
scan_in             in     16     scan chain inputs
scan_out            out    16     scan chain outputs
slice_id            in     2      slice number, tied at the top (DRAM line bits 1:0 of this slice)
wake                in     1      high one cycle before a lane group or gather reaches the slice
lane_valid          in     4      element write on each lane, packed from lane 0
lane_addr           in     140    per lane: slice-local line (34:3) and column (2:0)
lane_data           in     256    per lane: 64 data bits on their byte lanes
lane_mask           in     32     per lane: byte mask
lane_gather_valid   in     1      a gather search is offered with this group
lane_gather_addr    in     34     DRAM line of the gather (full address)
lane_gather_id      in     2      gather tag
lane_credit         out    1      one group slot of the lane input queue was freed
channel_write       out    1      registered pulse for each line that the channel took
gather_resp_valid   out    1      a gather search is answered
gather_resp_id      out    2      its tag
gather_resp_hit     out    1      the slice held writes to the line, and they are now written
ch_valid            out    1      channel write offered
ch_ready            in     1      channel accepts
ch_addr             out    32     slice-local DRAM line
ch_data             out    512    line data
ch_mask             out    64     byte enables
==================  =====  =====  =================================================================

A group (the lanes and the optional gather of one cycle) enters the lane
input queue when any of its valid bits is high. The queue holds 8 groups.
The top keeps at most 8 groups in flight to a slice: it spends one slot
per group sent, and gets one back for each cycle in which ``lane_credit`` is
high. Lanes of one group are in
arrival order from lane 0, and the gather of a group is younger than its
lanes.

Every gather is searched in all four slices, as the statement of work asks.
A slice compares the gather's line with its own lines only when bits 1 and 0
of ``lane_gather_addr`` equal ``slice_id``, and answers a miss otherwise.

A gather search sees every element write that entered the lane input in the
same group or earlier. Its answer comes back once: on a miss as soon as the
search is made, and on a hit once every entry of that line that existed
before the search has been written to the channel. A miss answer is given in
the second cycle after the group is captured when the lane input queue is
empty and no earlier group is held for a free entry or a column write. A hit
answer is given in the cycle after the channel takes the line's last write
when the search names that entry, and at the latest in the third cycle after
it when the drain had already chosen the entry. The slice gives one answer
per cycle, and a search in the same cycle goes first, so other gathers can
delay a hit answer.

After ``rst_n`` rises, the slice takes groups and searches from the third
rising edge of ``clk`` on.
