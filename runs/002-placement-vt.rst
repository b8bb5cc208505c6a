.. ==================================================================
.. 002-placement-vt.rst : trial placement and the choice of Vt
.. ==================================================================

=========================================
Run 002: trial placement and Vt choice
=========================================

The first runs through placement left RVT free in synthesis and in the
layout's repair. Synthesis then mapped about 34,000 cells to RVT, and repair
swapped another 23,000 to RVT for leakage, which took the worst setup slack
at SS from 0 to -260 ps after placement. The worst paths were the twiddle
products of both transform cores.

RVT is now barred in synthesis and in placement repair. It stays readable
for the port driver and the clock gate, and the clock tree stage frees RVT
buffers for hold. With that, placement met timing.

======================  ===========  ===========
Figure                  RVT free     RVT barred
======================  ===========  ===========
Setup WNS at SS         -260 ps      +2.8 ps
Setup TNS at SS         not kept     0
SLVT share              not kept     12.8%
Placed utilization      not kept     53.3%
======================  ===========  ===========

The die is 263.52 x 131.76 um, sized for 52.07% starting utilization from
8,757 um2 of standard cells after scan insertion and 8,880 um2 of memories.
The placed density of the bands is 0.353, 0.455, 0.453 and 0.385 from west
to east, and the north strip over both capture spans has 693 free M4 and M6
tracks against the 257 that the ECO's nets need.
