.. ---------------------------------------------------------------------------
.. core_sizing.rst    S20 and T54: cores sized from measured growth
.. ---------------------------------------------------------------------------

==============================================
S20 and T54: cores sized from measured growth
==============================================

1. Cause
========

Both cores are sized from the synthesized cell area, with every flop at
its scan twin's area, times a growth allowance for the clock tree and the
repair buffers, plus the macros, over the utilization target. The
allowance was 15% at both levels, from S11.

The merged quarter-load power changes took cells out of the slice. One
clock gate per enable and the load enables on the entry state left S19
with 10.6% of growth instead of S16's 14%, and S19 routed at 58.98%.
The project's floorplan check fails that against 62% within 2 points:

.. code-block:: text

    FAIL  utilization 58.98% against 62% within 2 points

S19's die was also 158.976 x 101.520 um, 16,139.2 um2, over the slice's
die area goal of 16,100 um2. At the top the allowance was too small the
other way: T53's own cells grew by 42.0% (16,337.9 um2 at synthesis,
23,194 um2 routed), and the top routed at 66.97% against 64%. With
S19's wider slices its die was 668.304 x 205.200 um, 137,136.0 um2, over
the top's goal of 137,000 um2.

2. Change
=========

The slice's allowance is now 11%, from S19's measured 10.6%. The top's
allowance of 42% would need a core of about 137,700 um2 for 64% and a die
of about 139,600 um2, over the top's goal of 137,000 um2. The top's
allowance is therefore set to 29%, the largest at which the core height,
rounded up to the 2.16 um row pitch, keeps the die within its goal. No
other setting changed. The smaller slice makes the top 10.4 um narrower,
and the top's floorplan follows the slice's abstract without edits.

3. Results
==========

S20 and T54 were run from synthesis to the finish with these allowances,
T54 on S20's views. The figures are listed below against S19 and T53.

==============================  ==================  ==================
Figure                          S19                 S20
==============================  ==================  ==================
core                            156.816 x 99.360    154.224 x 97.200
die area (goal 16,100 um2)      16,139.2 um2        15,538.3 um2
utilization, routed             58.98%              61.24%
setup WNS at SS, flow           +29.5 ps            +0.6 ps
hold WNS at FF, flow            +2.2 ps             +9.0 ps
cells                           50,311              50,897
==============================  ==================  ==================

==============================  ==================  ==================
Figure                          T53                 T54
==============================  ==================  ==================
core                            666.144 x 203.040   655.776 x 205.200
die area (goal 137,000 um2)     137,136.0 um2       136,430.6 um2
utilization, placed             63.60%              62.04%
utilization, routed             66.97%              65.60%
overflow at global route        3,244 gcells        3,027 gcells
setup WNS at SS, routed         -340.4 ps           -302.0 ps
setup WNS at SS, after ECO      -270.8 ps           -273.2 ps
setup TNS at SS, after ECO      -268,811.1 ps       -247,898.1 ps
hold WNS at FF, after ECO       +2.2 ps             +2.8 ps
cells                           153,244             156,334
==============================  ==================  ==================

The slice's setup margin in the flow fell from 29.5 to 0.6 ps at the
denser core. Sign-off's slack check on S20 passes at every corner and
mode. T54's top still routes over its target, at 65.60%, since the
top's own logic grew by 42.7% and the die goal leaves no larger core.
Its worst setup paths are those of T47 and T53, the element queue's
read and the descriptor path into the address generator, which the
allowance does not reach. T54's ECO stage left one port register more
than 30 ps from the mean (31.1 ps), and its clock slew at TT reads
61.5 ps at the worst register in the flow, where T47 read 62.4 ps in
the flow and 59.7 ps in sign-off.
