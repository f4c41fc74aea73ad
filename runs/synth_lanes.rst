.. ============================================================================
.. synth_lanes.rst : first synthesis at two and four lanes
.. ============================================================================

=======================================
Run S1, S2, T1, T2: lanes by cell count
=======================================

The specification plans L = 4 MAC lanes per engine and accepts 2 to 5. L must divide 32 and 128, so
only 2 and 4 were synthesized, at full size, with the same constraints and the SS libraries of all
three threshold flavours. The top was synthesized with the slice as a black box, so its count holds
only the top's own cells. Runs S1 and T1 are at commit a56c58e; S2 and T2 used a copy of the same
RTL with ``LANES = 2`` in the shared package.

The counts below are the synthesized cells as the synthesis report gives them.

=====  ======  ===========  ===========  ===============  =============
Run    Lanes   Slice cells  Top cells    Design (8 + 1)   Registers
=====  ======  ===========  ===========  ===============  =============
S1/T1  4       31,361       74,350       325,238          5,907 / 17,175
S2/T2  2       20,397       57,409       220,585          4,384 / 13,886
=====  ======  ===========  ===========  ===============  =============

The requirements give about 310,000 cells. L = 4 comes within 4.9% of it and L = 2 falls 29% short,
so L stays at 4. The plan's estimates were 31,000 cells a slice and 50,500 at the top (298,500 in
all). The slice matches. The top is 47% over its estimate, mostly in the map unit's FIFO of 32L words
(4,096 flip-flops, raised from 16L by the second review) and in the spine registers, so the planned
size in the specification is corrected to the measured one.

The top at L = 2 stopped after writing its reports, in the threshold-voltage count of the synthesis
script, which expects a library cell for every instance and found the slice black box without a view.
The counts above come from the report written before that step.
