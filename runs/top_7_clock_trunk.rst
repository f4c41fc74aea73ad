.. ============================================================================
.. top_7_clock_trunk.rst : clock insertion of the top and a spine trunk
.. ============================================================================

===============================================================
Run TC1: clock insertion of the top and a trunk along the spine
===============================================================

1. Where the insertion delay goes
=================================

In run TF14 the clk registers of the top had a mean arrival of 628 ps at SS (17,893 registers, 51 ps
apart) and the eight slice clock pins 364 ps. The trace below follows the clock from the port to a
far slice pin and to a register of the read port at the east end, from the routed layout with its
extracted parasitics (arrival at each cell's output, SS and FF, in ps).

::

   clk_entry_pin       BUFx12f  483.9 481.1   SS  30.6  FF  16.0
   clk_entry_middle    BUFx12f  483.9 363.1   SS  68.7  FF  42.4
   clk_spine_root      BUFx24   484.1 242.7   SS 115.2  FF  76.0
   ...six levels along the spine...
   sink u_slice_7/clk                         SS 367.6  FF 235.7
   ...thirteen levels in all...
   sink u_read_port.valid_copy[0]/CLK         SS 617.5  FF 389.9

The entry down the channel takes 115 ps for its 240 um, and the tree 250 ps more for the 365 um to
the far pairs. The rest is set by the slice: its timing view carries about 265 ps of clock tree
inside it, and the tree builder balances the top's registers against the slices' own flops, so
the top's registers come 265 ps after the slice pins. The registers of a far pair and of the east
end share the tree only down to the first or second level, so nearly all of the 628 ps is not
common to a path between them, and none of it is common to a port path, whose reference is the mean
arrival.

2. Trunk along the spine
========================

Run TC1 built the tree again on TF14's placement with a trunk of its own: the root on the spine axis
at the centre, a BUFx24 at each near pair, a repeater north of the keep-out's channel and a BUFx24
at each far pair, and one tap buffer on the axis for each pair. Every clk sink went to the tap of
the nearest pair, and the tree builder built one tree under each tap. Delay buffers ahead of the
near taps then brought each pair's mean to that of the latest.

The table compares the figures of the clock-tree stage (placement estimates, SS) with those of the
tree built under the single root in TF14.

=================================  ================  ==========================
Figure                             TF14 (one root)   TC1 (trunk)
=================================  ================  ==========================
Sinks under pairs 1 to 4           17,900            987, 5,717, 7,150, 4,046
Tree below the tap or root         259 to 553 ps     73 to 374 ps
Mean register arrival, pair 1/4    --                750 / 754 ps
Mean register arrival, pair 2/3    --                637 / 651 ps, unbalanced
Mean register arrival, all         728 ps            754 ps after balancing
=================================  ================  ==========================

The far taps came 110 ps after the near ones, through two BUFx24 stages and 245 um of wire, and the
slices then added their 265 ps under each tap as before. The trunk was 26 ps later than the tree
builder's own tree, so it was not taken into the flow. Lower insertion would need a faster wire to
the far pairs or a shorter latency inside the slice, and the slice keeps the tree with which it was
signed off. The clock figures of each later run are given in its own record.

lite_clk against clk on layout TF21
===================================

The clock tree stage brings ``lite_clk`` to the ``clk`` registers at the east end (x above the die's
width less 160 um), next to the register block, with a chain of delay buffers at its root, on
placement estimates: 21 buffers took it from 309.4 ps to 683.9 ps against 684.3 ps for those
registers (SS). Timed on TF21's final netlist and parasitics (``read_spef`` for each corner), the
1,083 east-end ``clk`` registers are reached at 592.6 ps (SS) and 373.3 ps (FF) on average, the 199
``lite_clk`` registers at 670.2 ps and 395.8 ps: the estimate of the east end was 92 ps too late,
while ``lite_clk``'s own came out within 14 ps. ``lite_clk`` therefore stands 77.6 ps (SS) and
22.5 ps (FF) after the ``clk`` registers that it was balanced to. The crossing paths meet their window
(+18.7 ps setup at SS from ``lite_clk`` into ``clk``, +44.4 ps from ``clk`` into ``lite_clk``), but the
paths from ``clk`` into ``lite_clk`` use the skew: shifted by 77.6 ps alone they would miss by about
33 ps. Taking the chain down to the routed figure therefore needs those paths shortened first; it was
not tried, and the item stays open.

lite_clk balanced in the ECO stage (layout TF22)
================================================

Layout TF22 is TF21 with one more step in the ECO stage, ahead of the hold-buffer removal: it traces
the chain of delay buffers from the ``lite_clk`` pin, times the 199 ``lite_clk`` registers and the
1,083 east-end ``clk`` registers on the routed wires at SS and FF, and takes off the chain's end as
many buffers as bring the larger of the two corners' differences to its least, counting each buffer
at the chain's routed stage delay. On TF21's route it measured 77.7 ps (SS) and 22.5 ps (FF) of
lateness and took off 4 of the 21 buffers. The nets of the removed buffers are routed again with the
rest of the stage's changes.

=====================================  ==============  ==============
Figure (final netlist, extracted)      TF21            TF22
=====================================  ==============  ==============
``lite_clk`` registers, mean, SS       670.2 ps        600.3 ps
``lite_clk`` registers, mean, FF       395.8 ps        356.7 ps
East-end ``clk`` registers, SS / FF    592.6 / 373.3   592.6 / 373.3
``lite_clk`` after the east end, SS    +77.6 ps        +7.7 ps
``lite_clk`` after the east end, FF    +22.5 ps        -16.6 ps
``lite_clk`` after all ``clk``, SS     +79.6 ps        +9.7 ps
``lite_clk`` after all ``clk``, FF     +25.7 ps        -13.4 ps
Hold buffers taken off late paths      46              62
Setup WNS at SS / hold WNS at FF       +2.49 / +5.8    +2.49 / +5.8
=====================================  ==============  ==============

The buffers' delay is not in the same ratio at SS and FF as the ``clk`` tree's, so no count meets
both corners: four buffers leave +7.7 ps at SS and -16.6 ps at FF, and three or five would leave
more at one of them (about 25 ps and 26 ps by the chain's stage delay). The stage's repair on
extracted wires added or resized no cell (``eco: 0 new or resized cells``), and the flow's setup and
hold figures did not move. The crossing slacks on TF22's hand-off views are given in the release
record of run R2.
