.. ============================================================================
.. top_10_clock_balance.rst : one clock across both levels
.. ============================================================================

================================================================
Run TF23: the top's clock balanced against the slices' registers
================================================================

Run TF23 is the full flow of both levels at commit a09876d (slice rebuilt from synthesis, top from
synthesis to the ECO stage, 8 threads), with the clock work of that commit: estimates from the
extraction rules, the slice's measured insertion in the top's layout view, ``lite_clk``'s entry built
in the same tree call as ``clk``'s, and the ECO stage's balance gate. Figures are in ps.

1. Estimates against the routes
===============================

Before. The earlier flow (commit ed4b58a, clock wires estimated at M5's RC) wrote no group table. Run
TB1 built it again from clean (slice and top through the route stage, 4 threads; its route stage reads
+2.49 ps setup and +5.8 ps hold, and its east end 592.6 ps at SS, the figures of TF18 and TF19) and
flow/lapis_dpu/clock_groups_of.tcl measured its clock tree stage, on that flow's own estimates, and its
routed and extracted database with the current groups:

=============  =====  ========  ========  ======  ========  ========  ======
Group          Sinks  SS tree   SS route  Diff    FF tree   FF route  Diff
=============  =====  ========  ========  ======  ========  ========  ======
west_end          68     683.2     576.5  +106.7     438.5     358.5   +80.0
pair_1           821     682.7     579.9  +102.8     434.5     357.2   +77.3
keepout_area     291     682.9     580.4  +102.5     441.9     364.4   +77.5
pair_2          3832     681.9     587.4   +94.5     436.0     363.8   +72.2
hub             3234     681.8     592.8   +89.0     443.0     374.6   +68.4
pair_3          5974     681.2     592.1   +89.1     440.2     371.9   +68.3
pair_4          2590     681.8     593.4   +88.4     440.5     373.1   +67.4
east_end        1083     683.0     592.6   +90.4     441.5     373.3   +68.2
lite_clk         199     693.6     670.2   +23.4     407.7     395.8   +11.9
u_slice_0 pin      1     436.1     344.5   +91.6     298.6     225.3   +73.3
u_slice_1 pin      1     436.1     344.7   +91.4     298.6     225.6   +73.0
u_slice_2 pin      1     432.4     346.2   +86.2     287.3     219.0   +68.3
u_slice_3 pin      1     432.6     346.4   +86.2     287.6     219.2   +68.4
u_slice_4 pin      1     424.1     343.6   +80.5     283.4     218.1   +65.3
u_slice_5 pin      1     423.9     343.5   +80.4     283.3     218.0   +65.3
u_slice_6 pin      1     433.9     347.0   +86.9     296.9     227.0   +69.9
u_slice_7 pin      1     433.8     347.2   +86.6     296.8     227.0   +69.8
=============  =====  ========  ========  ======  ========  ========  ======

Every group's estimate lay 67 to 107 ps late, the west end most, and ``lite_clk``'s only 12 to 23 ps, so
the stage's balance between them was off by up to 83 ps. On the extracted route of TB1 the slices'
registers, counted at their measured insertion, lay +6.9 ps (SS) and +3.8 ps (FF) from the top's.

After. Run TF25 (commit 3186fde), the clock tree stage's estimate against the extracted route, measured
the same way; the ECO stage's own group report (``eco_clock_groups.txt``) gives the same figures:

=============  =====  ========  ========  ======  ========  ========  ======
Group          Sinks  SS tree   SS route  Diff    FF tree   FF route  Diff
=============  =====  ========  ========  ======  ========  ========  ======
west_end          68     595.6     602.6    -7.0     383.9     388.4    -4.5
pair_1           829     594.8     600.8    -6.0     383.4     386.6    -3.2
keepout_area     216     594.4     603.0    -8.6     384.7     390.3    -5.6
pair_2          3900     590.3     598.3    -8.0     381.4     386.8    -5.4
hub             3200     584.7     587.8    -3.1     373.3     374.7    -1.4
pair_3          5969     588.8     590.8    -2.0     375.7     376.6    -0.9
pair_4          2613     593.9     597.1    -3.2     379.2     381.1    -1.9
east_end        1098     595.9     597.9    -2.0     379.4     379.7    -0.3
lite_clk         199     593.0     589.2    +3.8     382.1     381.6    +0.5
u_slice_0 pin      1     342.3     350.2    -7.9     234.3     239.4    -5.1
u_slice_1 pin      1     343.1     351.1    -8.0     232.0     237.1    -5.1
u_slice_2 pin      1     343.3     346.3    -3.0     233.0     234.4    -1.4
u_slice_3 pin      1     337.1     339.1    -2.0     226.9     227.7    -0.8
u_slice_4 pin      1     345.0     346.6    -1.6     230.0     229.7    +0.3
u_slice_5 pin      1     343.2     342.6    +0.6     227.0     224.4    +2.6
u_slice_6 pin      1     355.8     358.7    -2.9     237.2     238.0    -0.8
u_slice_7 pin      1     351.8     354.9    -3.1     234.0     234.8    -0.8
=============  =====  ========  ========  ======  ========  ========  ======

Every group lies within 8.6 ps of its extracted figure at SS and 5.6 ps at FF; the estimate is slightly
early on the west half and the slice pins of the first pair, and ``lite_clk`` 3.8 ps late at SS.

The table below is run TF23's clock tree stage against its global route, kept for the record.

=============  =====  ========  ========  ========  ========
Group          Sinks  SS tree   SS grt    FF tree   FF grt
=============  =====  ========  ========  ========  ========
west_end          68  595.6     604.8     383.9     387.6
pair_1           829  594.8     603.9     383.4     387.3
keepout_area     216  594.4     605.7     384.7     390.4
pair_2          3900  590.3     601.9     381.4     387.2
hub             3200  584.7     594.4     373.3     377.4
pair_3          5969  588.8     596.4     375.7     378.7
pair_4          2613  593.9     601.8     379.2     382.2
east_end        1098  595.9     604.8     379.4     382.7
lite_clk         199  593.0     592.0     382.1     379.5
u_slice_0 pin      1  342.3     350.7     234.3     237.9
u_slice_7 pin      1  351.8     358.5     234.0     236.3
=============  =====  ========  ========  ========  ========

Every group lies within 12 ps of its global-route figure (pair_2 +11.6 ps at SS, the largest). The
comparison against the detailed, extracted route was not tabulated in this run; the ECO stage's group
report (``eco_clock_groups.txt``) holds it.

2. Balance across the levels and lite_clk
=========================================

ECO stage of TF23, on the extracted routes (``eco_clock_balance.txt``):

======  ==========  ========  ==========  ========  ========  ==========
Corner  Slice regs  Top regs  Difference  lite_clk  Partners  Difference
======  ==========  ========  ==========  ========  ========  ==========
SS      598.7       593.9     +4.8        589.2     587.6     +1.6
FF      383.1       380.0     +3.1        381.6     372.6     +9.1
======  ==========  ========  ==========  ========  ========  ==========

Flat timing of TF23 counts the same means with the late derates: the slices' registers lie -1.1 to
+18.2 ps from the top's (mean +7.6 ps at SS); u_slice_6 and u_slice_7 are the late ones.

3. Flat timing and slice budgets on TF23
========================================

- own-flat-timing: registers meet setup and hold in func and shift mode; the top's input ports miss
  setup at SS by 4.9 ps (listed row; worst path rfft_tdata[19] into u_frame_input, -2.6 ps in a
  single-path report).
- own-slice-budgets: FAIL. u_slice_7 setup_SS -18.6 and u_slice_6 setup_SS -4.5 on twid_data (a
  broadcast from u_trunk_east_outer through two BUFx2 load-slew buffers, 173 ps of slew), u_slice_0
  hold_SS -3.0 and hold_FF -0.1 on bank_rsp_data[0]. With the slices' registers no longer 20 ps later
  than the top's, the top's share of these hops is what the slice's budgets allow and no more, and
  the top's own timing, read through the slice's view, does not see the budgets.

4. Budgets as ECO targets (trial on TF23's routed database, not yet through a full ECO)
========================================================================================

The ECO stage gains the slice's budgets as targets (flow/lapis_dpu/budgets.tcl). A trial session on
TF23's route.odb reproduced the flat figures from the top's own session: the six slice inputs over
budget (u_slice_7 twid_data[39] -21.0, [2] -19.3, [1] -18.0; u_slice_6 -10.0, -7.7, -7.0, with a 6 ps
guard) and eleven outputs short of their hold budget (u_slice_0 bank_rsp_data[0] -3.3 at SS, +0.6 at
FF), which one BUFx2 each took to +11.6 ps or more. The full ECO run with these targets, and flat
timing on its result, had not been made when the work stopped.

5. Trunk trial (run TC2)
========================

A trunk of BUFx24 on M6 and M7 under a non-default rule (0.16 um width, double spacing), with a tap
for each pair, lowered the clock tree stage's estimate of the top's registers from 584.5 to 545.8 ps
at SS, but at global route it read 598.4 ps at SS and 357.7 ps at FF against 594.8 and 378.2 ps
without it, pair 4 and the east end came 20 ps late, and the estimate lay 52 ps off its global route.
It was not taken. ASAP7's M7 runs vertically, so a trunk along the horizontal spine must use M6, and
the width table allows 0.032 and 0.16 um only.
