.. ============================================================================
.. top_1_clock_tree.rst : first clock trees of the top
.. ============================================================================

======================================
Run TF1, TF2: clock entry and lite_clk
======================================

The top's tree was built from a root buffer at the spine centre, with the eight slice clock pins as
sinks that carry the slice's insertion delay. Until the routed slice existed, its timing views were
written from the slice's clocked placement with estimated wires, so that the slice's clock pin
showed one buffer input (2.6 fF) and a clock tree path of 198 to 380 ps at SS. The earlier views,
written from an unclocked placement, gave that pin 802 fF. Both runs below are on those interim
views, with the RTL of the same hour, at 8 threads.

In TF1 the registers' mean clk arrival at SS was 955 ps. The report of a path to a slice pin showed
where 357 ps of it went before the root's output:

::

     1   44.8  337.3  103.0  103.0 ^ clk (in)
     1    3.9   38.3  254.0  357.0 ^ clk_spine_root/Y (BUFx24_ASAP7_75t_L)

The pin's wire runs about 200 um down the channel between pairs 2 and 3 and was driven by the port
alone, so the root saw a 337 ps edge. Two repeaters now stand on that wire, one at the pin and one
halfway. The lite_clk delay chain had also overshot: its step was measured on the first buffer
and the rest were added at once, which left lite_clk 132 ps later than clk at the east end. The
chain now grows in steps of 80% of the remaining gap.

The table gives the clock figures after the tree and the timing after repair, at SS (hold at FF).

=============================  ===========  ===========
Figure                         TF1          TF2
=============================  ===========  ===========
clk mean at registers, SS      955.1 ps     807.6 ps
clk skew at registers, SS      22.8 ps      21.5 ps
clk at slice pins, SS          576.0 ps     428.5 ps
lite_clk mean before repair    1,087.2 ps   808.7 ps
lite_clk delay buffers         53           37
Setup WNS, SS                  -259 ps      -218 ps
Setup TNS, SS                  -228.2 ns    -112.2 ns
Hold WNS, FF                   +2.1 ps      +1.7 ps
=============================  ===========  ===========

The paths that still fail are not the tree's. rst_n, budgeted at half the clk period, reaches the
register block at the east end and the frame input at the west end through 12 repeaters over some
620 um (-218 ps), core_rst_n drives every slice's rst_n and the top's registers from one flop at the
centre (-207 ps), and map_tready feeds the map unit's skid register enables (-210 ps). The reset
paths need registers near their loads in the RTL.

The lite_clk chain balances the two clocks at SS only. At FF the same chain leaves lite_clk 40 to
50 ps ahead of clk at the east end, because the chain's cells scale between corners unlike the clk
tree's long wires, so hold repair covers the lite_clk to clk paths there. Neither run was routed.
