.. ============================================================================
.. top_4_routed.rst : first routed top
.. ============================================================================

=========================================
Run TF10 to TF12: the routed top
=========================================

TF10 is the global route of TF9 (record top_3) with repair on its estimates, and TF11 its detailed
route, both on the routed slice's views and in the default build folder. The global route kept
half of M2 and a fifth of M3 to M7 back for pin access. It started with 91,641 tracks of overflow
and ended after twelve rounds with 1,308 tracks on 1,198 gcell edges, none of them short of real
tracks. The fullest gcells lie at the chirp table's pin edge:

::

   [INFO GRT-9011] Tightest area (505.0, 240.5) (507.3, 242.8) um: 108% of what detailed
   routing can fill; 0.1% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 1672841 um

Repair on the global routes took setup at SS from -110.4 ps to -13.2 ps, so detailed routing was
started (TF11). It closed in 56 s with no violation on M2 to M7 and left M1, M8 and M9 free of
signal wire. The router set aside two markers between cells (Lef58EolKeepOut on M2), which its own
count leaves out and which were not looked at further. On extracted parasitics two endpoints missed
setup, both in the correction unit's phase accumulator:

::

   Startpoint: u_correction.in_range[3]$_DFF_P_
   Endpoint: u_correction.phase_sum[29]$_DFFE_PP_
                                -15.8   slack (VIOLATED)

TF12 adds repair on the extracted wires after detailed routing, at both corners, each round routed
again and kept only if it gains, followed by the router's check of the final wires. One round
closed setup, and the check found no violation. Between TF11 and TF12 the slice's timing views were
written again from its latest route; its abstract did not change. The table gives the figures of
the three stages. Slack is at SS and hold at FF, on global-route estimates for TF10 and on
extracted parasitics for TF11 and TF12.

==========================  ===========  ===========  ===========
Figure                      TF10         TF11         TF12
==========================  ===========  ===========  ===========
Setup WNS, SS               -13.2 ps     -15.8 ps     +1.4 ps
Setup TNS, SS               -127 ps      -22 ps       0
Hold WNS, FF                +3.4 ps      +6.8 ps      +6.8 ps
Cells (without taps)        99,451       99,451       99,645
Standard-cell area          14,547 um2   14,547 um2   14,816 um2
SLVT share                  21.8%        21.8%        27.1%
Wire length                 1.67 m       1.47 m       1.47 m
Vias                        --           1,150,582    1,129,049
Router violations           --           0            0
==========================  ===========  ===========  ===========

The clock figures of TF12 at both corners are given below, from the routed layout. The slices'
clock pins come 249 ps (SS) and 145 ps (FF) ahead of the mean of the top's registers, against the
slice view's clock tree path of 185 to 275 ps and 128 to 167 ps.

===========  ======  ================  =========  =========  =========  =========
Clock        Corner  Sinks             Min (ps)   Mean (ps)  Max (ps)   Skew (ps)
===========  ======  ================  =========  =========  =========  =========
clk          SS      17,892 registers  565.4      585.0      612.1      46.7
clk          SS      8 slice pins      331.5      336.3      341.6      10.1
lite_clk     SS      199 registers     650.6      656.0      661.2      10.6
clk          FF      17,892 registers  350.7      365.0      384.2      33.5
clk          FF      8 slice pins      215.8      219.8      225.0      9.2
lite_clk     FF      199 registers     379.1      382.2      386.4      7.2
===========  ======  ================  =========  =========  =========  =========

The 200 port registers of the ``rfft_``, ``map_`` and ``det_`` groups lie between 566 and 585 ps at SS, within
19 ps of the clk mean. lite_clk was balanced to clk at the east end on placement estimates (705 and
707 ps at SS). The clk tree's extracted wires came out faster than estimated, and the lite_clk
delay chain, which is mostly cells, did not, so after routing lite_clk stands 72 ps later than the
clk registers at the east end (584 ps) at SS and 21 ps later at FF. The paths between the two
clocks meet setup and hold at both corners, so the offset was left for a later round.

The sign-off command's slack check, run alone on TF12 with its own extraction and the slice timed by
its Liberty views, passed all 36 items in both modes at SS, TT and FF:

::

   PASS  slack        36 of 36 items passed, 936 s
   figures: period_ns=0.694 setup_slack_ns=0.005218 hold_slack_ns=0.005548

A second run of the checks clocks, electrical, sdc, constrained and exceptions passed all 72 items,
with a clock latency of 657 ps (lite_clk at SS), a clock skew of 42.6 ps, a port register skew of
17.5 ps and a largest clock slew of 57.0 ps. The other checks were not run on this layout, and flat
timing across both levels was not run.

The GDS merge (KLayout) reads the slice's own GDS. The south slices first landed 196.56 um below
the die: the reader took the slice's LEF path from the DEF's folder, found nothing and placed the
mirrored slices without a size. Every LEF path is now given in full, and all eight slices lie
inside the die. The merged GDS holds each standard cell's shapes twice, since the slice's GDS
brings its own copies of the cells and the merge adds them to those read from the library.
