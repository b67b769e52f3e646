.. ---------------------------------------------------------------------------
.. integration.rst    Integration notes for swb_top
.. ---------------------------------------------------------------------------

==============================
Shymkent-SWB integration notes
==============================

1. Design
=========

``swb_top`` is the scatter writeback unit of a memory-side remapping
controller in ASAP7. It takes dirty shadow lines from the last-level cache on
a 512-bit writeback port, maps them through 128 region descriptors into
element writes, combines those per DRAM line in four slices and writes each
combined line to one of four DRAM channels. A gather engine can ask for a DRAM
line and is granted once every older write to it has reached its channel. The
descriptor table and the counters are reached over a 32-bit AHB-Lite slave.
Ports, registers and ordering rules are defined in the Shymkent-SWB interface
specification, which governs where the two documents differ.

2. Clocks
=========

The block has two clocks, each entering at one port. They are asynchronous to
each other, and every crossing between them is made inside the block.

=======  =====================  ===============  =====================================================
Clock    Functional (``func``)  Shift             Use
=======  =====================  ===============  =====================================================
clk      1.35 GHz (740.7 ps)    100 MHz (10 ns)  core pipeline, slices, LLC, channel and gather ports
hclk     450 MHz (2.2222 ns)    100 MHz (10 ns)  AHB slave and its registers
=======  =====================  ===============  =====================================================

The functional frequencies are the highest for which the block is built.
Either clock may run slower, and any ratio between the two is allowed.

3. Resets
=========

Both resets are active low and asserted asynchronously. Each is released
inside the block through a two-flop synchronizer in its own domain, and only
once the other domain's command handshake is idle. Both must be asserted at
power-up. After that they may be asserted and released in any order, and at
any time. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires. The minimum lengths and the release times are given below.

=========  ==========================  ==========================================
Reset      Minimum low time            Domain out of reset after the rising edge
=========  ==========================  ==========================================
rst_n      16 ``clk`` and 4 ``hclk``   within 16 ``clk`` plus 6 ``hclk`` cycles
hresetn    4 ``hclk`` and 16 ``clk``   within 9 ``hclk`` plus 6 ``clk`` cycles
=========  ==========================  ==========================================

A core reset alone clears the queues, the combining buffers, the outstanding
gathers, the counters and every descriptor's valid bit. The LLC, gather and
channel handshake outputs go low at the assertion itself. The AHB side keeps
running. While the core domain is in reset, every AHB transfer except a read
of STATUS gets ERROR, and STATUS.CORE_RESET reads 1. Software must write every
descriptor again after a core reset.

An AHB reset alone clears DESC0 to DESC3, CMD and STATUS.FAILED, and every
AHB transfer, STATUS reads included, gets ERROR until the AHB side is out of
reset. Traffic goes on. A command in progress still completes in the core
domain, and its result is discarded. STATUS.BUSY reads 1 until that command
has ended, and the staging words and CMD may keep their earlier values until
then.

4. AHB slave
============

The slave answers every accepted transfer with zero wait states and OKAY, or
with the two-cycle ERROR response. An address phase is taken when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are all high.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not used, and a burst
is taken as a series of single transfers. Only word transfers to the
registers below are legal. The error cases are listed in the interface
specification, section 2.5. An erroneous write changes nothing and an
erroneous read returns 0.

The register map is as follows.

======  ========  ======  ===================================================
Offset  Name      Access  Content
======  ========  ======  ===================================================
0x00    DESC0     RW      staging word, descriptor bits 31:0 or command result
0x04    DESC1     RW      staging word, bits 63:32
0x08    DESC2     RW      staging word, bits 95:64
0x0C    DESC3     RW      staging word, bits 127:96
0x10    CMD       RW      op (bits 1:0) and index (bits 14:8), a write starts it
0x14    STATUS    RO      BUSY (bit 0), FAILED (bit 1), CORE_RESET (bit 2)
======  ========  ======  ===================================================

A descriptor is programmed with the following sequence:

#. Read STATUS until it is answered OKAY with BUSY and CORE_RESET both 0.
#. Write the descriptor to DESC0, DESC1, DESC2 and DESC3, with bit 120 set to
   enable it.
#. Write CMD with op 1 and the descriptor number as index.
#. Read STATUS until BUSY is 0. FAILED then tells whether a core reset cut the
   command off, in which case it had no effect and must be repeated.

A descriptor is read back with op 2 and a counter with op 3, by the same
sequence without step 2. The result is then in DESC0 to DESC3. Writes to DESC0
to DESC3 or CMD while BUSY is 1 get ERROR, so the staging words cannot be
changed under a command.

5. Traffic during a commit
==========================

A descriptor write is ordered with the line stream. The core domain holds
``llc_ready`` low from the cycle it takes the command until every line
accepted before it has read its descriptor and the table has been written.
Lines accepted before the CMD write completes use the old descriptor, and
lines accepted after STATUS.BUSY has been read as 0 use the new one. A line in
between uses one of the two wholly. While every ``chK_ready`` is high, the
pause lasts at most 400 ``clk`` cycles plus 64 ``clk`` cycles for each line
waiting in the input queue when the core domain takes the command. It lasts
longer when a channel holds ``chK_ready`` low. Descriptor and counter reads
do not hold traffic.

6. Scan
=======

Scan is full scan with mux-D flops. The chains do not cross a clock domain or
a slice boundary. The modes are set by two ports.

=====  ===========  =============  ==================================
Mode   ``scan_en``  ``test_mode``  Clocks
=====  ===========  =============  ==================================
func   0            0              ``clk`` 1.35 GHz, ``hclk`` 450 MHz
shift  1            1              both 100 MHz
=====  ===========  =============  ==================================

The chains are assigned to ``scan_in`` and ``scan_out`` as follows.

=============  ========  ===========================
Bits           Clock     Logic
=============  ========  ===========================
16k to 16k+15  ``clk``   slice k (k = 0 to 3)
64 to 95       ``clk``   top
96 and 97      ``hclk``  AHB slave and its registers
=============  ========  ===========================

With ``test_mode`` high, both reset synchronizers are bypassed, so the resets
come straight from ``rst_n`` and ``hresetn`` and are controllable from the
tester. Clock gates are held open in shift by ``scan_en`` on their SE pins.
No chain is longer than 1,200 flops.

7. Port timing
==============

The port budgets are external delays against the clock of each interface.

=============  =========  ==============  ===============
Interface      Clock      Input delay     Output delay
=============  =========  ==============  ===============
``llc_*``      ``clk``    333 ps          333 ps
``chK_*``      ``clk``    296 ps          296 ps
``gather_*``   ``clk``    370 ps          370 ps
``ahb_*``      ``hclk``   1.1 ns          1.1 ns
scan ports     either     2.5 ns (shift)  2.5 ns (shift)
=============  =========  ==============  ===============

Every port is assumed to be driven by a BUFx2_ASAP7_75t_R cell and loaded with
5 fF. ``hresetn`` is timed as an AHB input, because the bus interface samples
it on ``hclk``.

8. Hand-off views
=================

The views for the integrating team are written from the routed layout of
each level by ``make views``, which ``make signoff`` also runs. Each
level's views are placed in ``build/swb_slice/views/`` and
``build/swb_top/views/``. The top is built with the slice's views from that
same folder, so the slice views that are handed off are the ones that the
top was closed against.

The files of each level are listed below, where ``LEVEL`` stands for
``swb_slice`` or ``swb_top``.

=====================  ===============================================  ========================================
File                   Content                                          Written from
=====================  ===============================================  ========================================
``LEVEL.gds``          layout, merged with the cell and slice layouts   routed DEF after fill
``LEVEL.lef``          abstract with outline, pins and blockages        routed database
``LEVEL.v``            routed netlist                                   routed database before extraction
``LEVEL_SS.lib``       timing model at SS (0.63 V, 100 C)               routed database and SPEF, SS alone
``LEVEL_TT.lib``       timing model at TT (0.70 V, 25 C)                routed database and SPEF, TT alone
``LEVEL_FF.lib``       timing model at FF (0.77 V, 0 C)                 routed database and SPEF, FF alone
``LEVEL_SS.spef``      parasitics for the SS corner                     extraction of the routed level
``LEVEL_TT.spef``      parasitics for the TT corner                     the same extraction
``LEVEL_FF.spef``      parasitics for the FF corner                     the same extraction
``LEVEL.func.sdc``     constraints of functional mode                   committed SDC read on the routed level
``LEVEL.shift.sdc``    constraints of scan shift                        committed SDC read on the routed level
=====================  ===============================================  ========================================

The figures in this section were read from the views of the routed slice
of run S20 and of the routed top of run T57, which routed with no router
markers and misses setup by 101.7 ps after its ECO stage.

8.1 Timing views
----------------

Each Liberty file is written in a session of its own with only its corner's
libraries loaded. With several corners loaded, every view would carry the
slow corner's clock-to-output, which hides hold misses at the top. The
views are written in functional mode from an SDC without the port driving
cell, because the model would count the driver into every arc. The
integrator's own SDC supplies the driver, as the top's does.

The insertion delay from each clock port to the registers is listed below,
as the timing views give it for a rising edge at 0 ps input transition.
These are the minimum and maximum clock tree path arcs of each view.

======  =====================  =====================  =====================
Corner  Slice ``clk``          Top ``clk``            Top ``hclk``
======  =====================  =====================  =====================
SS      151.9 to 258.3 ps      362.1 to 535.0 ps      160.9 to 195.9 ps
TT      110.0 to 189.6 ps      274.4 to 416.7 ps      123.8 to 146.1 ps
FF      87.3 to 152.5 ps       225.3 to 348.8 ps      101.4 to 117.4 ps
======  =====================  =====================  =====================

The views leave out the following:

* Scan shift. ``scan_en`` and ``test_mode`` are held at 0, so they carry no
  arcs. Shift timing inside each level is judged by its own sign-off,
  which times both modes.
* Corner data of the SRAMs. The SRAM macros have a typical view only, which
  serves SS and FF as well with a 10% derate, so every arc through an SRAM
  is an estimate at those corners.
* The port driving cell, as described above.

8.2 Parasitics
--------------

The ASAP7 platform has one set of extraction rules, with no maximum or
minimum RC corner. The three SPEF files of a level are therefore copies of
one extraction, made with those rules at the finish, and the corner
variation of wire resistance and capacitance is left out. The top's SPEF
holds the top's own nets only, and each slice's nets are taken from the
slice's SPEF under the slice's instance. Where the route is not clean, the
extraction keeps its result over the router's markers, so the nets in a
faulty window carry the parasitics of faulty wiring. Both S20 and T57
route clean.

8.3 Constraints
---------------

Each mode's SDC is the committed SDC of the level, read on the routed
layout with the SS and FF libraries and the parasitics loaded, as in the
stages that closed the layout, and written out with every value resolved.
The port budgets refer to a register clock pin next to the mean clock
arrival (``-reference_pin``), so the file serves this netlist only. The
driving cell is named without a library, so that a session of any corner
finds it in its own. At the top, the functional bound from ``rst_n`` to
the outputs adds the later of the SS and FF mean clock arrivals, which
gives 1,974.3 ps on T57.

8.4 Layout, abstract and netlist
--------------------------------

The GDS contains the cell layouts and, at the top, the slices' GDS. The
kit has no layout for the SRAM macros, so their cells are empty. Metal fill
is not inserted. The abstract blocks every layer that the level uses over
the whole outline and carries no antenna values. The netlist leaves out
tap, filler and decap cells and the supply connections.

The slice's abstract writes each of its 46 M6 supply straps as pieces of
10.8 um, the pitch of the top's M7 straps of one rail, each reaching
0.6 um past its neighbour's end. The metal is that of the whole strap. A
grid analysis that draws a block's current at the middle of each pin shape
then loads the straps along their length, as the slice's own M5 straps
feed them, and every M7 strap of the top crosses wholly inside one piece.

The top has no supply ports of its own, because its bumps feed the M9
straps. Its abstract still gives ``VDD`` and ``VSS`` as pins, each holding
every shape of the power grid from M1 to M9, which makes the file 27 MB.

The figures of the views of both levels are listed below.

=======================  ======================================  ================================================
Item                     Slice (S20)                             Top (T57)
=======================  ======================================  ================================================
Outline                  156.384 x 99.36 um                      657.936 x 207.36 um
Signal pins              1,124 on M5                             3,324, of which 3,203 on M5 and 121 on M6
Inputs and outputs       493 and 631                             745 and 2,579
Supply pins              ``VDD`` and ``VSS`` on M6, in pieces    ``VDD`` and ``VSS``, the grid on M1 to M9
Layers blocked           M1 to M6                                M1 to M9
Netlist instances        47,853                                  139,663
Macros in the netlist    8 ``fakeregfile_64x64``                 4 slices, 9 ``fakeregfile_64x64``, 2 ``fakeram7_128x64``
Nets in the SPEF         48,839                                  144,189
Router markers           0                                       0
=======================  ======================================  ================================================
