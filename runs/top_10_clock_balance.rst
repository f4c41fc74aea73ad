.. ============================================================================
.. top_10_clock_balance.rst : one clock across both levels
.. ============================================================================

=========================================================
Run TF23: the top's clock balanced against the slices' registers
=========================================================

Run TF23 is the full flow of both levels at commit a09876d (slice rebuilt from synthesis, top from
synthesis to the ECO stage, 8 threads), with the clock work of that commit: estimates from the
extraction rules, the slice's measured insertion in the top's layout view, ``lite_clk``'s entry built
in the same tree call as ``clk``'s, and the ECO stage's balance gate. Figures are in ps.

1. Estimates against the routes
===============================

Mean arrival of each sink group at the clock tree stage (estimate) and at global route, run TF23. The
earlier flow (run TF21, clock wires at M5's RC) put the top's registers at about 682 ps at SS at the
clock tree stage against 579.6 to 593.4 ps routed, and the slice pins at about 431 against 345; that
flow wrote no group table, so only these figures stand for it.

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
