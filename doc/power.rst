.. ---------------------------------------------------------------------------
.. power.rst    Power and static IR drop of both levels
.. ---------------------------------------------------------------------------

==============================
Shymkent-SWB power and IR drop
==============================

1. Method
=========

Power is measured on the netlist of each level's layout, with the activity
of every net taken from a simulation of that netlist under the testbench's
power runs. The placed or routed DEF of each level is written out as a
netlist, and the top's netlist with the four slice netlists inside it runs
each workload in the simulator with the kit's cell models. The dump covers
the run's steady-state window, and every cell pin of a level takes the
activity of its net. Nothing is propagated or estimated from the RTL.

The slice (``swb_slice``) is analysed once for each of its four instances,
each with the activity of its own instance, and the top (``swb_top``) for
its own cells. The unit is the top plus the four slices. Standard-cell power
is judged against the full-load figure of the same level, and the static IR
drop of each rail at 1.25 times full-load power. The requirements are listed
below.

==============================  ============================================  ===========================
Requirement                     Limit                                         Judged by
==============================  ============================================  ===========================
idle standard-cell power        at most 15% of full load, each level and all  ``make power``
quarter-load standard-cell      at most 40% of full load, each level and all  ``make power``
power
SRAM selects while idle         none of the 43 macros selected                ``make power``
static IR drop, slice           0.4% of the supply on each rail               ``make ir``
static IR drop, top             2.0% of the supply on each rail               ``make ir``
==============================  ============================================  ===========================

The IR limits are read from the sign-off limits of each level. They are the
specification's 3% at the derated load, shared out between the levels as
``doc/floorplan.rst`` derives.

2. Workloads
============

The three power runs of the testbench are listed below with the load that
they put on the design over their windows. Element writes are the duty of
the slices' ``lane_valid`` inputs, and the drain figure is the duty of
``ch0_valid`` to ``ch3_valid``.

=====================  ===========  =========  ==============  ====================  ================
Run                    Window ns    Lines per  Element writes  Drain duty,           Address
                                    cycle      per cycle       slices 0 to 3         generator busy
=====================  ===========  =========  ==============  ====================  ================
``+test=workload``     888.0        1.000      16.00           1.00 each             1.00
``+test=quarter``      888.0        0.250      6.24            0.45, 0.13, 0.12,     0.43
                                                               0.14
``+test=idle``         1,110.0      0          0               0                     0
=====================  ===========  =========  ==============  ====================  ================

Each run must pass on the netlists before its window is dumped. The dump
run then stops at the window end. The simulator runs the clock at 740 ps,
since its time step is 1 ps, so rates are 0.1% above those at 740.7 ps.
The simulation has no delays, so glitches are not counted. Registers that
no reset reaches and no load has written stay unknown, which counts as no
activity. Over the quarter window that is 140 nets in each of slices 0 to
2, 832 in slice 3 and 1,040 of the top.

3. Standard-cell power
======================

Power is computed at TT (0.70 V, 25 C), the power corner of sign-off, on
the routed layouts with their extracted parasitics (``final.def`` and
``final.spef``): the slice of run S20 and the top of run T57. SRAM and
slice views are left out of the standard-cell figure. The results in mW
are listed below (``make power``).

===================  ===========  ===========  ===========  ============  ==============
Level                Full load    Quarter      Idle         Idle / full   Quarter / full
===================  ===========  ===========  ===========  ============  ==============
top                  126.60       66.20        4.34         3.4%          52.3%
slice 0              19.30        12.15        0.17         0.9%          63.0%
slice 1              19.33        9.46         0.17         0.9%          48.9%
slice 2              19.31        8.90         0.17         0.9%          46.1%
slice 3              19.31        8.99         0.17         0.9%          46.6%
in all               203.85       105.70       5.03         2.5%          51.9%
===================  ===========  ===========  ===========  ============  ==============

The idle budget is met at each level and in all. The quarter-load budget is
missed at each level and in all. The 43 SRAMs add 107.5 mW at 2.5 mW each,
an estimate, which gives 311.35 mW for the unit at full load and 2.28 W/mm2
over the top's die (657.936 um by 207.360 um). Against S16 and T47, before
the changes of section 4.4, the unit's full-load power fell from 230.59 mW
and its quarter-load power from 132.89 mW (57.6%).

The same figures are split by cell group below, the four slices summed.
Clock is the clock network with its gates, sequential the registers with
their clock pins, and combinational the rest. Leakage is the sum over the
three groups, and the other columns leave it out.

=======  ========  =========  ==========  =============  =========  =========
Level    Load      Clock mW   Sequential  Combinational  Leakage    Total mW
                              mW          mW             mW
=======  ========  =========  ==========  =============  =========  =========
top      full      41.82      40.75       43.34          0.69       126.60
top      quarter   26.71      15.44       23.37          0.68       66.20
top      idle      2.67       0.87        0.00           0.80       4.34
slices   full      20.67      35.74       20.48          0.36       77.25
slices   quarter   11.74      16.34       11.06          0.36       39.50
slices   idle      0.24       0.03        0.00           0.42       0.69
=======  ========  =========  ==========  =============  =========  =========

No SRAM enable (``ren_in`` and ``wen_in`` of the register files, ``ce_in``
and ``we_in`` of the descriptor RAMs) is high, unknown or toggling in the
idle window, in any of the 43 macros.

4. Quarter-load power
=====================

4.1 Load of the quarter run
---------------------------

The quarter run is the one that ``doc/verification.rst`` defines: lines
from six regions of element sizes 1 to 8 at random addresses, one line
every four cycles, and a gather with every eighth line. It carries 25% of
the full-load line rate, as measured. Its load on the datapath is higher,
for three reasons.

* A line of 1-byte elements gives 64 element writes and one of 2-byte
  elements 32, against 16 in the full-load run. The run makes 6.24 element
  writes a cycle, 39% of full load.
* Those lines take four and two passes of the address generator, which is
  busy in 43% of cycles.
* Region 5 (8-byte elements at a stride of 512 bytes) sends each of its
  elements to a different DRAM line of slice 0, so nothing combines. Slice 0
  drains in 45% of cycles, against 12% to 14% in the other slices, and is
  the slice furthest over the budget.

Power that follows the load exactly would therefore sit at about 39% of
full load in the slices and the crossbar, which leaves almost no room for
power that does not follow it. The specification does not define typical
traffic beyond this run. If the budget is meant for a quarter of the
full-load traffic, the run's mix should be fixed in the specification
first, since it alone sets most of the headroom.

4.2 Where the power goes
------------------------

The clock network of each level is split below into the part that runs
whenever a root gate is open and the part behind the synthesis gates. The
slice rows are the sum of the four slices.

=======  =====================================  =======  =========  =========  =========
Level    Clock network stage                    Cells    Full mW    Quarter    Quarter /
                                                                    mW         full
=======  =====================================  =======  =========  =========  =========
slice    tree from the pin to the gates         430      22.20      22.08      99.5%
slice    gate cells                             1,451    8.34       6.10       73.1%
slice    trees behind the gates                 849      8.49       3.51       41.3%
top      gates on the clock port, with nets     216      6.93       5.83       84.2%
top      gate cells                             4,003    9.80       4.19       42.8%
=======  =====================================  =======  =========  =========  =========

The slice's root gate stays open in 99.5% of the quarter window, because
its busy flag covers every occupied combining entry and a running idle
timer, and at quarter load a slice always holds an entry. The root tree
therefore costs as much as at full load. It is large because its leaves are
1,451 ICGx1 gates of six registers each (2.19 fF of clock pin each), which
synthesis split from only 144 distinct enables, plus 530 registers with no
gate of their own and the 16 SRAM clock pins. The gate cells themselves
draw their clock pin's internal power in every cycle that the root is open.

Power by unit, with the quarter-load power above 40% of full load as the
excess, is listed below for the units that carry most of the miss. Cells
that synthesis named afresh count to the unit of the registers that they
feed, and the clock root is kept apart. The top's figures here and in the
table above are estimates on its placed layout.

=======  =================  =========  =========  =========  ==========
Level    Unit               Full mW    Quarter    Quarter /  Excess mW
                                       mW         full
=======  =================  =========  =========  =========  ==========
slice    clock root         22.22      22.10      99.5%      13.21
slice    ``lane_unit``      23.59      12.60      53.4%      3.17
slice    ``allocate_unit``  14.46      8.74       60.5%      2.96
slice    ``search_unit``    11.15      6.29       56.4%      1.83
slice    ``data_unit``      9.12       5.21       57.2%      1.57
slice    ``drain_unit``     9.59       3.04       31.7%      -0.80
slice    all                96.66      61.96      64.1%      23.30
top      clock root         6.93       5.83       84.2%      3.06
top      ``u_addr_gen``     12.57      7.47       59.4%      2.44
top      ``u_gather_unit``  2.64       2.67       101.0%     1.61
top      ``u_xbar``         49.20      20.20      41.1%      0.52
top      ``u_input_queue``  5.47       1.66       30.3%      -0.53
top      all                86.07      41.99      48.8%      7.57
=======  =================  =========  =========  =========  ==========

Registers follow the load well (49.9% of full load in the slices, 38.8% at
the top). The exceptions are registers clocked in every cycle while their
contents rarely change.

* In each slice, 530 registers sit behind the root gate alone: the age
  matrix (``allocate_unit.age_row[*].age_pair[*].older_q``, 190 bits), the
  S3 write map ``touch`` (80 bits) and the per-entry state vectors
  ``valid_q``, ``open_q``, ``chosen_q``, ``blocked_q``, ``pending_q``,
  ``tail_q``, ``has_next_q``, ``fresh``, ``prefetch_index``, ``count_q``,
  ``s2_candidate``, ``closing`` and ``d1_onehot``. They are rewritten in
  every cycle, so synthesis finds no enable. The age matrix changes in 14.7%
  of quarter-load cycles, and a bit of the entry state in about 2%.
* The gather copies in the lane and search stages (``front_gather_copy``,
  ``s2_gather_line``) load with every lane group, though gathers are rare
  and the full-load run has none.
* At the top, the gather unit's span-record scan (``scan_distance``,
  ``scan_code``, ``scan_eligible``, and the slot masks ``slot_overlap`` and
  ``slot_entry_live`` with their kin, 1,011 registers) is loaded in every
  cycle at both loads. ``scan_distance`` changes in 18% of quarter-load
  cycles and never at full load, which has no gathers.

The make target ``power-breakdown`` lists every register group with its
clock edges and output changes per cycle, and with the share of cycles in
which any register of the group changes, from an RTL simulation of the same
window. A clock edge costs 1.71 uW a register, the median over registers
that never change.

4.3 Activity mapping
--------------------

The earlier figures mapped the RTL activity onto the registers, SRAMs and
instantiated gates of the netlist and propagated it through the cell
functions to the rest, the inferred clock gates included. The two ways are
compared below on the placed slice 0 under the quarter run, with the same
power analysis and the same layout.

=====================================  =============  ============  ===========  ==========
Activity                               Registers mW   Clock mW      Combina-     Total mW
                                                                    tional mW
=====================================  =============  ============  ===========  ==========
RTL mapped, rest propagated            3.19           2.97          3.49         9.65
netlist simulated                      5.44           4.44          3.10         12.98
=====================================  =============  ============  ===========  ==========

The register outputs agree exactly (0.374 mW of output switching in both).
The gated clocks do not. Propagation, which takes the inputs of each cell as
independent, gave the gated clocks about a quarter of their simulated
activity. The gated clock nets then drew 0.15 mW against 0.60 mW, the gate
cells 0.28 mW against 1.30 mW and the registers' clock pins 2.81 mW against
5.06 mW. Propagation also put combinational power 13% high. The mapped
figures were therefore low at both loads, and most of all in the clock,
which is the part that does not follow the load. The earlier figures also
came from another power analysis, which prices clock nets lower
(``tools/README.rst``).

4.4 Proposed changes
--------------------

The changes below were proposed for the RTL and for clock gating. Changes
2 to 4 are now in the RTL, and change 1 is made in the slice's clock tree
stage, not at the top. The run record of S17 to S19 and T50 to T52 gives
what they saved, and the routed figures of section 3, from S20 and T57,
include them. Each saving below is the estimate made beforehand, from the
breakdown of S16 and T47, for the four slices together or for the top.

===  =====================================================  =========  =========  =========
No.  Change                                                 Level      Full mW    Quarter
                                                                                  mW
===  =====================================================  =========  =========  =========
1    One clock gate per enable instead of an ICGx1 for      slices     12.4       16.3
     every six registers, with the clock tree built         top        4.4        5.6
     behind each gate
2    Age matrix written only in S2 cycles that allocate,    slices     0.0        3.1
     behind a gate of its own, and one gate, opened by
     S2 valid, a D0 choice or a release, for ``touch``
     and the per-entry state vectors
3    ``front_gather_copy`` and ``s2_gather_line`` loaded    slices     0.7        0.3
     only with a gather valid
4    Scanner registers loaded only while a scan is          top        1.4        1.3
     active, and each slot's masks only while the slot
     is busy
===  =====================================================  =========  =========  =========

Change 1 is derived as follows. The root tree's power is taken in
proportion to the pin capacitance of its leaves (3.83 pF in each slice, of
which the gates' clock pins are 3.18 pF). Merging 1,451 gates into 144
moves 74.7% of that capacitance behind the gates, where it runs at the
gates' mean duty (41.1% at full load and 17.4% at quarter load in the
slices, 51.2% and 14.1% at the top), and removes the clock pin power of
1,307 gate cells in each slice (0.51 uW each). The top's placed figures
hold no tree, so its saving will grow once its tree is built. Changes 2 to
4 are taken from the register groups at 1.71 uW an edge. The age matrix's
gate is taken open in the 14.7% of cycles in which it changes, and the
shared gate in 55% of quarter-load cycles and in every full-load cycle.
Change 2 includes 0.9 mW at quarter load from the 530 registers that leave
the root tree. Moving the allocation onto the age matrix's enable puts S2
logic on a path that is now a register decode, so its timing must be
checked.

With all four, the estimate is 51% of full load for the slices (83.6 mW and
42.3 mW), 44% for the top (80.3 mW and 35.1 mW) and 47% in all. The quarter
budget is still missed. The remaining gap is the quarter run's own load of
39% to 45% of full load (section 4.1) and combinational power at 56% of full
load, of which the address generator's datapath (72%) and the crossbar
carry most. Changes 3 and 4 save more at full load than at quarter load, so
they lower power but not the ratio.

5. Static IR drop
=================

Each instance draws 1.25 times its full-load power from section 3, each
SRAM 1.25 times 2.5 mW (an estimate), and at the top each slice 1.25 times
its own standard-cell power plus its eight SRAMs. The drop is solved on
each level's grid at 0.70 V. Every layer and cut has the kit's resistance,
set on the database in ohms per square and per cut, as listed below. M1 to
M7 and V1 to V8 are the platform's wire figures per micron at each layer's
least width. The platform gives none above M7, so M8 and M9 take M7's value
and V9 takes V8's, as sign-off does.

=====================  ============================================
Layers                 Resistance
=====================  ============================================
M1, M2, M3             1.268, 0.832, 0.654 ohm/sq
M4, M5, M6             0.487, 0.463, 0.380 ohm/sq
M7, M8, M9             0.401 ohm/sq
V1 to V3               17.2 ohm a cut
V4, V5                 11.8 ohm a cut
V6, V7                 8.2 ohm a cut
V8, V9                 6.3 ohm a cut
=====================  ============================================

The slice is fed at its M6 pins. The top is fed at the feed points of
the floorplan document (section 3.1), which the check writes from the layout
that it reads with the same script that writes them into the sign-off
configuration. The flat figure runs from bump to cell across the top and
the four slices. Each slice's cells take the top's drop at that slice on
top of their own, and the figure is judged against the statement of
work's 3% per rail. The results are listed below. Every figure rests on the
SRAM estimate.

=========  ======  ========  ========  ========  =============================================
Level      Rail    Worst mV  Worst %   Limit %   Where
=========  ======  ========  ========  ========  =============================================
slice      VDD     2.71      0.39      0.4       ``clkbuf_sram12133`` (67.9, 39.1)
slice      VSS     2.17      0.31      0.4       ``clkbuf_sram12137`` (145.3, 38.9)
top        VDD     7.51      1.07      2.0       ``FILLER_282_5102`` (276.6, 177.4)
top        VSS     9.49      1.36      2.0       ``clkbuf_sram33121`` (225.1, 203.0)
flat       VDD     10.17     1.45      3.0       an SRAM clock buffer in slice 3 (568.3, 43.5)
flat       VSS     9.49      1.36      3.0       as the top
=========  ======  ========  ========  ========  =============================================

The slice rows come from the routed slice of run S20 and the top and flat
rows from the routed top of run T57 with the grid of the floorplan
document (section 3), all at 1.25 times full load (``make ir ir-flat``).
Every share is met. The slice's own drop rose from 0.28% in S16 to 0.39%
in S20, whose core is 3.5% smaller for the same cells, and it is worst at
the clock buffers of the column SRAMs. The slice's drop fell from 0.68% in
S14 with the M5 straps at 1.08 um and the pairs at the row ends beside its
SRAMs. On the placed top, before the clock tree, the ten clock root gates
each carried their whole clock net's power in one cell and read over 10%;
with the tree built and routed that power is spread over the tree's
buffers.

The maps below are drawn with red at the level's limit and white above it.
On the top's maps each slice is a single point, the node of its block. The
flat maps draw the slices' cells, with red at 3%.

.. image:: images/ir_swb_slice_VDD.png
   :alt: IR drop of the slice's VDD rail at 1.25 times full load

.. image:: images/ir_swb_slice_VSS.png
   :alt: IR drop of the slice's VSS rail at 1.25 times full load

.. image:: images/ir_swb_top_VDD.png
   :alt: IR drop of the top's VDD rail at 1.25 times full load, routed layout

.. image:: images/ir_swb_top_VSS.png
   :alt: IR drop of the top's VSS rail at 1.25 times full load, routed layout

.. image:: images/ir_flat_VDD.png
   :alt: IR drop from bump to cell of VDD across the top and the slices, routed layouts

.. image:: images/ir_flat_VSS.png
   :alt: IR drop from bump to cell of VSS across the top and the slices, routed layouts

6. Caveats
==========

* Both levels' figures come from the routed layouts with extracted
  parasitics.
* SRAM power is the estimate of 2.5 mW each, from a typical-only model, in
  the IR drop and in the unit's total. It is left out of the budgets.
* The activity has no glitches, since the simulation has no delays.
* The savings of section 4.4 are estimates from the breakdown, not
  measurements of changed designs.
* The IR drop is static and checks no current density.
* The IR table judges the drop at 1.25 times full load against the limits
  at full load (0.4% and 2.0%), which is stricter than their share of the
  3% at 1.25 times (0.5% and 2.5%).
* On the routed slice with sign-off's own instance power, the check reads
  2.77 mV where sign-off reads 2.00 mV at the same cell, with the same
  resistances and the same pins as sources. That difference is not traced.

7. Running the checks
=====================

The make variables below select the inputs.

=======================  ===================  ===================================================
Variable                 Default              Use
=======================  ===================  ===================================================
``POWER_STAGE``          ``final``            layout of both levels, ``build/LEVEL/STAGE.def``
``POWER_STAGE_SLICE``    ``POWER_STAGE``      layout of the slice alone
``POWER_STAGE_TOP``      ``POWER_STAGE``      layout of the top alone
``POWER_JOBS``           4                    sessions side by side, one thread each
``IR_BUMP_PITCH``        50.0                 bump pitch of each rail at the top, um
``IR_BUMP_PAD``          16.0                 bump pad size, um
=======================  ===================  ===================================================

Where ``build/LEVEL/STAGE.spef`` exists, its parasitics replace the
estimate from the placement. A change of stage rebuilds everything from the
netlists on. The figures above come from ``make power`` and ``make ir``
with the defaults.

The targets are listed below.

=======================  ===================================================================
Target                   Result
=======================  ===================================================================
``power``                ``build/power/power.txt``, fails on a missed budget, an SRAM
                         selected while idle or a missing run
``power-breakdown``      ``build/power/breakdown.txt``, power by unit, kind, clock stage
                         and register group
``ir``                   ``build/power/ir.txt`` and the maps, fails on a missed limit or a
                         missing rail
``ir-flat``              flat maps from bump to cell, fails over 3% on either rail
``power-broken``         passes only if the checks fail on bad inputs: the SRAM check on
                         the full-load window, the budgets with full load in place of idle,
                         a power run on a missing layout, an IR run without its loads and
                         the IR table without a slice rail
=======================  ===================================================================

The tools that run each step are listed in ``tools/README.rst``. A miss
listed in ``signoff/pending`` under the key that the report prints
(``power.idle``, ``power.quarter``, ``power.srams``, ``ir.swb_slice``,
``ir.swb_top``) is reported as open and does not fail. ``make power``
takes about two minutes from a clean build folder, ``power-breakdown`` half
a minute and ``ir`` half a minute.
