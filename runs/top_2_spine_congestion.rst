.. ============================================================================
.. top_2_spine_congestion.rst : global route overflow at the unit regions
.. ============================================================================

==================================================
Run TF3 to TF6: global route overflow in the spine
==================================================

The first global route of the top (TF3, on the clocked layout of TF2) did not converge. It began
with 484,565 tracks of overflow on 96,233 gcell edges and still had 411,632 after six rounds of
the fifty allowed, so it was stopped. The router's report put the worst gcells at x = 780 to
820 um, over the whole height of the spine, with horizontal usage up to six times the capacity:

::

   violation type: Horizontal congestion
           comment: capacity:13 usage:86 congestion:73
           bbox = (806.5500, 238.2600) - (807.1200, 238.8300) on Layer -

Offscreen pictures show neither heat maps nor markers, so the report's gcells were drawn over the
floorplan by a short script instead. They formed one block at the west edge of the east unit
region (x = 806.9 um). Of the cells placed between x = 780 and 800 um, 6,888 filled 45% of the
spine's area there, mostly AO32, OA332 and inverters, and their nets led to the flop FIFOs of the
read port and the map unit. The regions were filled by instance name, and after flat synthesis
only flops keep their unit's name, so the FIFOs' flops were held inside the region while their
read muxes were pulled against its edge.

TF4 spread the cells instead, with a placement density of 0.4 and routability-driven timing
placement. The longer wires raised the demand everywhere and the block at x = 800 um stayed. TF5
took the east region away (density 0.6, routability-driven placement kept). The overflow then
sat at both edges of the centre region, so TF6 took the centre and west regions away as well. Only
the spine ports keep a region, in the band next to their slice. The figures below are from a
global route of two congestion rounds, on the clocked layout for TF3 and TF4 and on the placed
layout for TF5 and TF6.

=========================  ===========  ===========  ===========  ===========
Figure                     TF3          TF4          TF5          TF6
=========================  ===========  ===========  ===========  ===========
Regions                    all          all          no east      spine ports
Placement density          0.6          0.4          0.6          0.6
Overflow, tracks           413,294      696,149      47,647       7,443
Total congestion           407,712      687,713      31,358       4,132
Wire length, global        2.81 m       3.91 m       2.16 m       1.71 m
Placed setup WNS, SS       -141 ps      -254 ps      -119 ps      -100 ps
Placed setup TNS, SS       -59.7 ns     -183.0 ns    -37.2 ns     -29.7 ns
=========================  ===========  ===========  ===========  ===========

The remaining overflow of TF6 lies at the chirp table's pin edge, which the full route's further
rounds are left to clear. The placed worst paths of TF6 are rst_n to the register block (-100 ps)
and a partial-product sum in the correction unit's multiplier (-92 ps).
