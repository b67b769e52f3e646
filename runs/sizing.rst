.. ---------------------------------------------------------------------------
.. sizing.rst    Choice of the combining entries per slice
.. ---------------------------------------------------------------------------

===================
Combining entries
===================

1. Counts
=========

The number of combining entries per slice (``ENTRIES``) sets most of the
design's size, and the statement of work asks for the value within 16 to 56
that brings the placed total nearest 310,000 cells. The slice was
synthesized at five sizes with the project's synthesis script (SS
libraries, RVT and LVT), on the slice RTL of the commit that restructured
its timing. The counts are listed below.

=======  ===========  ======  =============  =================  ===========
ENTRIES  Synthesized  Flops   Area (um2)     Placed instances   Placed WNS
=======  ===========  ======  =============  =================  ===========
16       33,004       8,431   7,148          not placed         not placed
20       37,601       9,057   7,775          49,566 (S7)        +16.2 ps
32       49,800       11,031  9,556          not placed         not placed
40       60,248       12,427  10,980         not placed         not placed
48       70,148       13,887  12,350         90,272 (S6)        +23.7 ps
56       79,478       15,411  13,691         102,611            -35.3 ps
=======  ===========  ======  =============  =================  ===========

The top's own logic synthesized to 75,940 cells and placed at 113,102
instances (T7, which counts the four slice instances once each). At 48
entries the total was 4 x 90,272 + 113,102 = 474,190 placed instances.

2. Choice
=========

At 20 entries the slice placed at 49,566 instances, which gives
4 x 49,566 + 113,102 = 311,366 in all, 0.4% over 310,000. The top placed
on the 20-entry slice views with its reworked floorplan (T9) at 111,475,
which gives 309,739. At 16 entries
the slice would place at about 44,000 (from the synthesized ratio of
placed to synthesized cells, 1.29 at 48 entries), or about 289,000 in
all, so 20 is the nearer. The instance counts include well taps, which
sign-off's placed-cell figure leaves out; the taps are under 2% of the
instances of either level.

The top's own logic, at about 76,000 cells, is 2.5 times the estimate of
30,000 in the statement of work. The element queues (four of about 9,900
cells) and the address generator (13,500) are most of it. Nothing was cut
to meet the estimate, and the entries were reduced instead, as the
statement allows within the accepted range.

With 20 entries the high-water mark of the drain is 12 entries. All twelve
testbench runs pass at this size, with 16.0 element writes per cycle at
full load and one line per cycle on contiguous 4- and 8-byte regions. One
case of the testbench, a descriptor commit while lines of its region wait
in the input queue, needed fewer lines ahead of it, because the slices
back up sooner.
