.. ---------------------------------------------------------------------------
.. floorplan_check.rst    Floorplan and scan check on good and bad input
.. ---------------------------------------------------------------------------

=====================
Floorplan check
=====================

The check was run on the placed DEFs of S4, T5, S6 and T7, and on a copy of the
S4 DEF in which the pin ``ch_data[0]`` was moved from the south edge
(y 0.042 um) to the north edge (y 131.718 um). The moved pin failed the
check, which exited with status 1:

::

          ch_data[0] is on the top edge, wanted bottom
    FAIL  1125 pins on their interface's edge (1 not)
    13 passed, 1 failed

Every placed level passed all 14 items. The latest figures are listed
below.

=========================================  ================  ================
Item                                       Slice (S6)        Top (T7)
=========================================  ================  ================
utilization                                61.29%            64.01%
SLVT cells                                 14.3%             12.4%
flops behind a clock gate                  100.0%            98.2%
chains                                     clk 16            clk 32, hclk 2
longest chain                              868               854
macros R0, inside the core, keep-outs      8 clean           15 clean
=========================================  ================  ================

The routing-layer item reads wires as well as pins, but no level has been
routed yet, so only pins were judged.
