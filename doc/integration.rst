================================
Lapis-DPU integration notes
================================

1 Design
========

Lapis-DPU is handed to chip integration as the routed top, ``lapis_dpu``, a block of 968.220 x 484.110 um
in ASAP7 that holds eight placements of the hardened slice ``dpu_slice`` (233.28 x 196.56 um) around a
spine running west to east. The core clock is 694 ps at SS, 0.63 V, 100 C. The top routes its signals on
M2 to M7, the slices theirs on M2 to M6, and M8 and M9 carry only the power straps that stand for the
SoC's power layers. The function, floorplan and clocking are given in the Lapis-DPU specification, and
every port and register in the Lapis-DPU interface.

The figures in these notes come from the routed top of run TF25 and the routed slice signed off in runs
S13 to S15, unless a figure names another run. Run TF25 is both levels built from clean by ``make slice
slice-route top-route`` at commit 3186fde (8 threads): the top's clock tree balances its registers
against the slices' measured insertion (section 4), and its ECO stage repairs against the slices' port
budgets and against the port reference that flat timing takes. With the flow's own extraction it has a
worst setup slack of +6.0 ps at SS, a worst hold slack of +4.5 ps at FF and no router violation. Its
clock, crossing, skew and port reference figures (sections 4 and 5) are its own. Release 1.2 is commit
04f4d40: its release run R3 (runs/release_1_2.rst) rebuilt both levels from clean, byte for byte the
layouts of S15 and TF25, and both give SIGNOFF PASS under the release bars. Figures that name an earlier
run were not taken again on TF25. Release 1.3 changes the map's magnitude by an ECO on release 1.2's
routed slice and keeps the top's layout (section 2.1, runs/release_1_3.rst); the figures of these notes
hold for it unless section 2.1 or 11 says otherwise. Release 1.4 keeps release 1.3's slice and makes
an ECO on its routed top for the clock balance, the chirp table's clock and the port reference (section
2.2, runs/eco_2_clocks.rst); where its figures differ from TF25's, sections 2.2, 4.1 and 5 give them.
Release 1.5 keeps that slice and mends the write response by an ECO on release 1.4's routed top (section
2.3, runs/eco_3_response.rst); its figures are release 1.4's unless section 2.3 or 5 gives others.
Section 11 lists what is open.

2 Hand-off views
================

``make handoff`` copies each level's views into build/handoff/<level>/ for the levels ``dpu_slice`` and
``lapis_dpu``, with a SHA256SUMS file. It first rebuilds a level whose inputs have changed, and stops if the
top has not been routed (``make top-route``) or the slice's GDS is missing. The files of each level are
listed below.

===========================  ==============================================================================
File                         Content
===========================  ==============================================================================
``<level>.gds``              layout, the top's merging the slice's GDS and the kit's cells
``<level>.lef``              abstract, written from the routed database
``<level>_SS.lib``           timing view at SS, 0.63 V, 100 C, written from the routed database with its
                             extracted parasitics and the ``func`` constraints
``<level>_TT.lib``           timing view at TT, 0.70 V, 25 C, made the same way
``<level>_FF.lib``           timing view at FF, 0.77 V, 0 C, made the same way
``<level>.v``                routed netlist
``<level>_SS.spef``          extracted parasitics, and likewise ``_TT`` and ``_FF``
``<level>_func.sdc``         constraints of ``func`` mode as applied to the routed design
``<level>_shift.sdc``        constraints of ``shift`` mode as applied to the routed design
===========================  ==============================================================================

Each timing view is written in a session that loads its corner alone, from the ``func`` constraints
without their port drivers. The constraint files name their driving cell without a library, so that they
can be read at every corner. Its clock-to-output arcs take the OCV derate from the constraints of the design
that reads them (5%, as in the ``func`` constraints), while its setup and hold arcs have it built in. No
view holds clock uncertainty, which the SoC's constraints must add. The kit's tap cell
(``TAPCELL_ASAP7_75t_R``) has no timing view and links as a black box in both netlists.

``make own-handoff`` reads the views back with OpenROAD, OpenSTA and KLayout (Lapis-DPU own checks,
section 7). In the release run R3 (runs/release_1_2.rst) ``make handoff`` wrote the views of both
levels from the layouts rebuilt from clean at commit 04f4d40 (the slice of S15 and the top of TF25),
and the check passed every part on them; ``make own-handoff-fault`` reported each of its six faulty
views, the abstract that covers the keep-out among them. The results are given below.

===========================================  ==================================================
Part                                         Result on the views of run R3
===========================================  ==================================================
Abstracts                                    both outlines equal their dies, 528 slice pins and
                                             317 top pins match the routed DEFs, the keep-out
                                             open on M1 to M7, VDD and VSS as 151 pins each on
                                             the M9 straps
Netlists and constraints, SS, TT and FF      both levels link, all eight slices bind to the
                                             slice's view, both modes' constraints read
                                             without a warning
Timing views, SS, TT and FF                  every port of each netlist in its view
Slice view against its netlist, SS           2,092 figures, worst difference -0.8 ps
                                             (``bank_rsp_data[36]``, early, rising)
Slice view against its netlist, FF           2,092 figures, worst difference -0.5 ps
                                             (``bank_rsp_data[61]``, early, rising)
GDS                                          one top cell with the die's outline, the 8 slices
                                             and the chirp table placed as in the DEF, and only
                                             the memories empty
===========================================  ==================================================

The limit on the slice view's difference is 5 ps. The top's netlist and SPEF timed with the slice's
views, as the sign-off command times them in run R3, give a worst setup slack of +6.8 ps at SS and a
worst hold slack of +4.7 ps at FF, against +6.0 and +4.5 ps in the flow's own timing of run TF25.

2.1 Release 1.3
---------------

Release 1.3 changes the map's magnitude (Lapis-DPU specification, section 6.7) by an ECO on release
1.2's routed slice. The top's own layout is unchanged, and its GDS is merged again with the new slice.
``make handoff`` writes release 1.3's views, and ``make handoff-changes`` writes release 1.2's beside
them and compares the two file by file. The SoC must take again the views marked changed in the table
below, which gives that comparison on the build of run E1.

==========================  ==========================  ==================================================
View                        ``dpu_slice``               ``lapis_dpu``
==========================  ==========================  ==================================================
GDS                         changed                     changed, since it holds the slice's cell
Abstract (LEF)              unchanged                   unchanged
Netlist                     changed                     unchanged
Timing views, SS, TT, FF    changed                     unchanged
Parasitics, SS, TT, FF      changed                     unchanged
Constraints, func, shift    unchanged                   unchanged
==========================  ==========================  ==================================================

The pins, the outline and the port budgets follow from the abstracts and the constraints, so they are
those of release 1.2. The slice's timing views are written again from the ECO'd layout, and the
top's own views, netlist and parasitics are equal to release 1.2's byte for byte.
``make handoff HANDOFF_ECO=`` hands off release 1.2's views alone.

2.2 Release 1.4
---------------

Release 1.4 makes an ECO on release 1.3's routed top (Lapis-DPU specification, section 6.7.2) and keeps
release 1.3's slice. ``make handoff`` writes release 1.4's views, and ``make handoff-changes`` writes
release 1.3's beside them (``make handoff HANDOFF_ECO2=``) and compares the two file by file. The SoC
must take again the views marked changed in the table below, which gives that comparison on the build of
run C1.

==========================  ==========================  ==================================================
View                        ``dpu_slice``               ``lapis_dpu``
==========================  ==========================  ==================================================
GDS                         unchanged                   changed
Abstract (LEF)              unchanged                   unchanged
Netlist                     unchanged                   changed
Timing views, SS, TT, FF    unchanged                   changed
Parasitics, SS, TT, FF      unchanged                   changed
Constraints, func, shift    unchanged                   changed, written on the extracted wires
==========================  ==========================  ==================================================

The pins, the outline and the budgets are release 1.3's. The top's constraints name a new reference
register for the port delays (section 5).

2.3 Release 1.5
---------------

Release 1.5 makes an ECO on release 1.4's routed top (Lapis-DPU specification, section 6.7.3) and keeps
release 1.3's slice. A write outside the register map is answered DECERR whatever its strobes, as the
response table of the Lapis-DPU interface, section 4.1, gives. ``make handoff`` writes release 1.5's
views, and ``make handoff-changes`` writes release 1.4's beside them (``make handoff HANDOFF_ECO3=``) and
compares the two file by file. The SoC must take again the views marked changed in the table below,
which gives that comparison in the release run R10 (runs/release_1_5.rst, section 3).

==========================  ==========================  ==================================================
View                        ``dpu_slice``               ``lapis_dpu``
==========================  ==========================  ==================================================
GDS                         unchanged                   changed
Abstract (LEF)              unchanged                   unchanged
Netlist                     unchanged                   changed
Timing views, SS, TT, FF    unchanged                   changed
Parasitics, SS, TT, FF      unchanged                   changed
Constraints, func, shift    unchanged                   changed, a new reference register for ``clk``
==========================  ==========================  ==================================================

The pins, the outline, the budgets and the reference arrivals are release 1.4's. The ``clk`` reference
register of the hand-off constraints is another register at the same arrival (section 5).

3 Outline and pins
==================

The die is 968.220 x 484.110 um with its origin at the south-west corner, and the spine's axis is at
y = 242.055 um. The eight slices are placed as given below, in the die's coordinates.

===============  ===========  ==========  ==========
Slice            Orientation  x (um)      y (um)
===============  ===========  ==========  ==========
``u_slice_0``    N            2.112       285.390
``u_slice_1``    FS           2.112       2.160
``u_slice_2``    N            245.568     285.390
``u_slice_3``    FS           245.568     2.160
``u_slice_4``    N            489.024     285.390
``u_slice_5``    FS           489.024     2.160
``u_slice_6``    N            732.480     285.390
``u_slice_7``    FS           732.480     2.160
===============  ===========  ==========  ==========

The table of pins below is generated from the routed top DEF by scripts/pin_table.py (``make doc-pins``),
which groups the pins by bus and edge. A centre is that of the pin's rectangle, and the spacing is that
between neighbouring bits of one bus, which are interleaved with other pins of their group on a 0.24 um
track pitch. The south edge has no pins.

.. include:: lapis_dpu_pins.inc

Every data and handshake port is registered beside its pin, except the inputs ``map_tready``,
``det_rsp_ready``, ``rfft_tvalid``, ``axil_awvalid``, ``axil_wvalid``, ``axil_arvalid``, ``axil_bready``
and ``axil_rready``, which pass logic before their registers (Lapis-DPU interface, section 1).

4 Clocks and resets
===================

4.1 Clocks
----------

The two clocks below must come from one source in the SoC's clock unit. ``lite_clk`` is ``clk`` divided
by two, and its rising edge must reach its pin with every second rising edge of ``clk`` at the ``clk``
pin, with no phase offset. Both constraint files define the clocks on one time origin (``clk`` waveform 0
and 347 ps, ``lite_clk`` 0 and 694 ps) and time every path between them as synchronous, so a skew between
the two pins adds to or takes from those paths' slack.

============  =========  =========  ===========  ===============================================
Clock         Period     Shift      Pin          Function
============  =========  =========  ===========  ===============================================
``clk``       694 ps     10 ns      north edge   core clock, root at the spine centre
``lite_clk``  1,388 ps   10 ns      east edge    AXI4-Lite clock, register block at the east end
============  =========  =========  ===========  ===============================================

The top's trees are balanced from its pins. For the SoC's registers at the top's ports to be clocked with
the top's own registers, the SoC's tree must reach each of the top's clock pins earlier than those
registers by the insertion delay below. The delays are those of the final top after extraction (layout
TF25, eco_clocks.txt).

============  ======  ==================  ==========  ==========  ==========  ==========
Clock         Corner  Sinks               Min (ps)    Mean (ps)   Max (ps)    Skew (ps)
============  ======  ==================  ==========  ==========  ==========  ==========
``clk``       SS      17,893 registers    578.3       593.9       610.7       32.3
``clk``       SS      8 slice clock pins  339.1       348.7       358.7       19.6
``lite_clk``  SS      199 registers       586.5       589.2       593.1       6.6
``clk``       FF      17,893 registers    364.1       380.0       397.2       33.0
``clk``       FF      8 slice clock pins  224.4       233.2       239.4       15.0
``lite_clk``  FF      199 registers       377.6       381.6       383.4       5.7
============  ======  ==================  ==========  ==========  ==========  ==========

The top's tree balances its registers against the slices' registers, not against the slices' clock pins.
The slice's insertion from its clock pin to its 5,924 registers is measured on its extracted layout at
each corner and pin slew (245.7 ps at SS and 146.5 ps at FF with no slew at the pin, insertion.txt of
the slice), and each slice pin is driven to bring its registers to the top's mean. On the final top
(eco_clock_balance.txt, TF25) the slices' registers lie at a mean of 598.7 ps at SS and 383.1 ps at FF,
against 593.9 ps and 380.0 ps for the top's registers: 4.8 ps and 3.1 ps apart. Flat timing, which counts
every register with the constraints' derates, puts the slices' late arrivals 633.5 to 652.8 ps at SS
against 634.6 ps for the top's (``make own-slice-budgets``), u_slice_6 and u_slice_7 the latest.

``lite_clk``'s entry is built in the same tree call as ``clk``'s, with the same buffers (a repeater at
the pin, two repeaters and a BUFx24 root on the spine's axis, and eight BUFx4 stages), and its root's
reach is set for SS and FF together after the tree and again on the global routes. Its 199 registers lie
1.6 ps (SS) and 9.1 ps (FF) after the 182 ``clk`` registers that they exchange data with (589.2 against
587.6 ps and 381.6 against 372.6 ps), and the ECO stage fails when either figure exceeds 10 ps. The
paths between the two clocks have the worst slacks below, timed on the hand-off views of layout TF25 (the
top's netlist and SPEF with the slice's views and the hand-off ``func`` constraints, clock uncertainty
included; ``make handoff-crossings``).

=========================  =============  ============  =============  ============
Paths                      Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)
=========================  =============  ============  =============  ============
``clk`` to ``lite_clk``    +74.3          +86.7         +331.4         +48.6
``lite_clk`` to ``clk``    +82.0          +144.0        +344.6         +66.6
=========================  =============  ============  =============  ============

A skew between the two pins moves each figure by its amount: a ``lite_clk`` that comes late adds to the
setup and takes from the hold of the paths into ``lite_clk``, and the other way round for the paths out
of it. ``lite_clk`` may therefore reach its pin at most 48.6 ps after ``clk`` reaches its own (the hold
of ``clk`` to ``lite_clk`` at FF), and at most 66.6 ps before it (the hold of ``lite_clk`` to ``clk`` at
FF). Release 1.1 left a window of 93.2 ps after and 14.5 ps before.

The largest setup skew of ``clk`` in the final top, 324.8 ps, lies between a register of
``u_trunk_west_balance`` clocked at 650.1 ps and ``u_slice_3/clk`` at 316.8 ps, with 20 ps of uncertainty
and 28.5 ps of common path credit (eco_skew.txt, with the 5% derate), and the slice's own tree makes it
up. That of ``lite_clk`` is 40.1 ps. The chirp table's clock pin hangs on the leaf net of the nearest
``clk`` register and is clocked 17.0 ps (SS) and 7.6 ps (FF) after the mean of the 283 registers that it
exchanges data with; its paths are timed at sign-off, and no stage of the flow checks that arrival
(Lapis-DPU design review results, K5). Release 1.4 closes that item, as described below. The timing views carry the insertion as clock tree paths on the
``clk`` and ``lite_clk`` pins (at SS and no input transition, 507.6 to 615.4 ps for ``clk`` and 562.2 to
581.6 ps for ``lite_clk``, views of TF25), so a clock tree tool of the SoC can balance against them.

Release 1.4's ECO sizes the drivers of slice 2's and slice 3's clock pins (``u_slice_2_clock_drive``,
``BUFx8`` to ``BUFx4f``; ``u_slice_3_clock_drive``, ``BUFx4`` to ``BUFx3``), chosen so that each slice
keeps its port budgets (section 5), and clocks the chirp table from a tap two levels up its branch. The
table below gives flat timing's figures on release 1.4 (run C2, ``make own-flat-clocks``), with release
1.3's beside them. The ECO stage's own estimates are +3.0 ps (SS) and +1.7 ps (FF) for the balance.
Release 1.4's first layout (run C1, release run R7) sized slice 1's driver instead, which clocked slice
1's registers 10.7 ps earlier and took its budgets below 0; it is not handed off.

=========================================  ==================  ==================
Figure (flat timing)                       Release 1.3         Release 1.4
=========================================  ==================  ==================
Slices' registers less the top's, SS       +4.9                +2.6
Slices' registers less the top's, FF       +1.9                +0.2
``lite_clk`` less its partners, SS / FF    +1.6 / +9.1         +1.2 / +8.7
Chirp table less its partners, SS / FF     +17.1 / +7.6        +2.5 / -3.1
=========================================  ==================  ==================

4.2 Resets
----------

``rst_n`` and ``lite_rst_n`` are synchronous and active low, and must come from the SoC's reset
synchronizers on their own clocks. The reset pipeline, the shortest low time of each reset, the edges at
which each port enters and leaves reset, and the outcome of each reset alone and of both together are
given in the Lapis-DPU interface, section 5 (Resets). Neither reset changes the chirp table, and after
``rst_n`` the frame state is HELD with the cube undefined.

5 Port budgets
==============

The budgets of the top's ports are given below. Each delay counts from the mean clock arrival at the
top's registers. The hand-off SDC (``lapis_dpu_func.sdc``) writes every port delay against the register
whose arrival lies nearest that mean, so the SoC's registers on the other side of each port must be
clocked at that arrival for the budgets to add up to the period. Release 1.5's SDC is written on the
top's extracted wires, and its references are those below (run W1's build, from the hand-off log).

============  ================================================  =============  =============
Clock         Reference register (clock pin)                    SS (ps)        FF (ps)
============  ================================================  =============  =============
``clk``       ``u_map_unit.fifo_data[1054]$_DFFE_PP_/CLK``      594.2          380.2
``lite_clk``  ``u_regs.cfg_step[0]$_SDFFE_PP0P_/CLK``           588.7          382.1
============  ================================================  =============  =============

The figures are midway between the early and late arrivals, and the means of the top's registers are
594.2 ps and 380.2 ps for ``clk``. Release 1.3's SDC was written without the parasitics and named
``u_hub.rd_rsp_data[34]$_DFF_P_/CLK``, which lies 9 ps before that mean at SS and 10 ps at FF; an SoC
that timed the ports with it saw input hold at FF 4.8 ps short on ``det_rsp_ready`` (Lapis-DPU design
review results, P1).

An SoC that balances its clock to every register of the block, from a flat netlist, takes a reference
among both levels' registers instead. Every port path meets its budget against both references at each
corner (Lapis-DPU specification, section 6.7.2). On release 1.5 flat timing gives the slacks below, in
ps (``make eco3-own`` on run W1's build), and the both-levels reference lies 2.1 ps (SS) and 0.2 ps (FF)
after the top's at its late arrival.
``lite_clk`` has registers at the top only, so its two references are one register.

==============  ==================  ==================  ==================  ==================
Reference       Setup SS            Hold SS             Setup FF            Hold FF
==============  ==================  ==================  ==================  ==================
Top             +8.3                +9.8                +126.4              +4.4
Both levels     +6.1                +11.4               +126.2              +4.5
==============  ==================  ==================  ==================  ==================

The hold budget is 0 on every port, and every input is driven by
a ``BUFx2_ASAP7_75t_R``. In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0, and the scan ports
are timed for hold only.

=====================================  ============  ===========  ============  ==========
Ports                                  Clock         Input (ps)   Output (ps)   Load (fF)
=====================================  ============  ===========  ============  ==========
``rfft_``                              ``clk``       280          280           4
``map_``                               ``clk``       310          310           5
``det_``                               ``clk``       380          380           10
``axil_``                              ``lite_clk``  690          690           5
``rst_n``                              ``clk``       347          --            --
``lite_rst_n``                         ``lite_clk``  694          --            --
``scan_in[7:0]``, ``scan_out[7:0]``    ``clk``       347          347           5
``scan_in[8]``, ``scan_out[8]``        ``lite_clk``  694          694           5
every port in ``shift`` mode           both          5,000        5,000         5
=====================================  ============  ===========  ============  ==========

The slice is closed against budgets of its own, which the top must meet on its side of every slice pin in
all eight placements. Every slice port is registered on both sides of the slice edge, so each hop has
one cycle of 694 ps. The slice takes 40% of it (278 ps), and the outside share is 416 ps for every input
and output, with a hold budget of 0, a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output.
The derivation is in the Lapis-DPU specification, section 7.2. ``make own-slice-budgets`` measures
every placement against these budgets, and a placement that misses them is listed in signoff/pending
(section 11). On releases 1.4 (run C2) and 1.5 every placement meets them: the worst input setup margin
is +4.0 ps at SS and the worst hold +3.2 ps at FF, both in slice 7. Slice 1, which release 1.4's first
layout (run C1) took to -1.8 ps at SS, has +8.9 ps. The ECO stage that makes release 1.4 measures the
same budgets on the slices' timing views and fails the layout under 6 ps (input setup) or 2 ps (output
hold), the most by which its figures lay above flat timing's.

6 Keep-out
==========

The SoC's process and temperature monitor takes a keep-out of 30 x 30 um on the spine, centred on its axis
and on the channel between pairs 1 and 2, from (225.480, 227.055) to (255.480, 257.055) um. The routed top
DEF holds a placement blockage and routing blockages on M1 to M7 there, and rows, rails and straps on M1 to
M7 are cut round it. M8 and M9 carry no signal wire anywhere on the die, and only the top's M8 and M9 power
straps (section 7) pass over the keep-out.

The top's abstract (``lapis_dpu.lef``) leaves the keep-out open, so the monitor can be placed from the
abstract alone. Its layers hold what is given below. The signal pins are those of the routed top DEF.

=====================  ==========================================================================
Layers                 Content of the abstract
=====================  ==========================================================================
cell layers, M1-M7     obstruction over the whole outline except the keep-out
M8                     obstruction over the whole outline
M9                     pins ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``), both ``INOUT``,
                       whose shapes are the top's M9 straps of each rail (section 7), and an
                       obstruction over the rest of the layer
=====================  ==========================================================================

The SoC connects its supplies to the M9 straps through its bumps. The M8 straps are no pins, because they
are joined to the M9 straps inside the top and the IR figures of section 7 take the current from the M9
feed points only. ``make own-handoff`` checks the keep-out and the supply pins of the abstract against
the routed DEF (Lapis-DPU own checks, section 7).

7 Power grid, bumps and rails
=============================

The slice's supply pins are its M6 straps, which the top's M7 straps join. Over the slices M7 carries no
signal, so the top lays a dense M7 grid there that crosses every M6 pin with vias, while the spine and the
channels keep the sparser M7 straps among their signals. The top's grid is given below, with the pitch
counted for one rail.

=====  ==========  ==========  ==============================================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==============================================================
M1-M2  0.018       0.54        rails on the top's own rows, via stacks up to M7
M7     0.288       1.08        straps over each slice, joined to its M6 supply pins and to M8
M7     0.544       8.64        straps over the spine and the channels, cut round the keep-out
M8     2.0         6.4         straps standing for the SoC's power layer
M9     2.0         6.4         straps standing for the SoC's power layer, fed at bumps
=====  ==========  ==========  ==============================================================

The grid is fed at the SoC's bumps, at pads of 16 um that lie wholly on the die. VDD bumps stand at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um, 190 and 171 of them. Each bump is taken as
feed points on the M9 straps of its rail under its pad, at the pad's centre line and 6 um either side,
where the strap reaches. That gives 1,392 points for VDD and 1,296 for VSS. The points are in
signoff/lapis_dpu.bumps.toml, which the top's grid script (flow/lapis_dpu/pdn.tcl) writes from the straps
it builds and ``make top-bumps`` copies into signoff/. The SoC's bump map must feed the same straps for the
IR figures to hold.

The static drop limit of 3% per rail is shared between the levels, because their drops add, as 0.6% in the
slice (4.2 mV at 0.70 V) and 2.4% at the top (16.8 mV). The IR runs count every 256x128 bank at 4 mW and
every 128x64 memory at 2 mW, all taken as active, and feed the top's grid at the bump points, so the drop
in the SoC's package and bumps lies outside the 3%. The figures of both levels are given below, the top's
from its release run R3 on the layout that is handed off (TF25), the same as those of R2 on TF22.

=========  =====  ======================================  ================================  =====  ====
Level      Rail   Current at 0.70 V                       Drop                              Share  Run
=========  =====  ======================================  ================================  =====  ====
dpu_slice  both   204 mA (142.6 mW on the workload, of    0.39%, worst rail                 0.6%   S13
                  which 130 mW in the memories, an
                  estimate)
lapis_dpu  VDD    1.73 A (1.21 W in all, the eight        1.80% (12.6 mV) at                2.4%   R3
                  slices at 142.6 mW each)                ``u_slice_7``
lapis_dpu  VSS    1.73 A, as VDD                          1.98% (13.9 mV) at                2.4%   R3
                                                          ``u_slice_1``
=========  =====  ======================================  ================================  =====  ====

The worst points are the slices' centres, where the sign-off solver draws each slice's current from its
M6 pins. With M7 straps every 8.64 um per rail over the slices and M8 and M9 straps 1.6 um wide, the
layout of run TF14 read 3.65% on VDD and 3.68% on VSS (run TS3); the slices' own M7 grid and the wider
M8 and M9 brought the drop inside the share.

8 Scan
======

Scan has nine chains, listed below, with the ports ``scan_en``, ``test_mode``, ``scan_in[8:0]`` and
``scan_out[8:0]`` on the east edge. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 10 ns (100 MHz), and ``test_mode`` opens every clock gate. Chain k (k = 0 to 7) enters at
``scan_in[k]``, runs through slice k's four chains in order, and then through the top's ``clk``
flip-flops in slice k's quarter of the die on its side of the spine, to ``scan_out[k]``. A link may take a
flip-flop's inverted output, so a chain's polarity is that of the routed netlist. The lengths and
polarities below were counted on the final netlists of run TF18 and the slice of run S13 by
tests/own/scan_chains.py, and ``make own-scan-top`` at commit dd32df8 shifted 256 bits through every
chain with no error.

==========  ============  ===============================================  ===========  ==========
Chain       Clock         Path                                             Flip-flops   Inverting
==========  ============  ===============================================  ===========  ==========
0, 2, 4, 6  ``clk``       slice k's chains (1,477, 1,477, 1,477, 1,476),   8,143        yes
                          then 2,236 top flip-flops
1, 3, 5, 7  ``clk``       slice k's chains, then 2,237 top flip-flops      8,144        no
8           ``lite_clk``  register block                                   199          yes
==========  ============  ===============================================  ===========  ==========

The longest chain takes 8,144 shift cycles, 81.44 us at 100 MHz.

9 Crossbar latency
==================

An engine's read takes 12 cycles from its request register (stage 1) to its response register
(stage 12) for every bank, the farthest included (Lapis-DPU specification, section 7.1). The project's
latency check (``make own-latency OWN_SOURCE=netlist``) runs a 32 x 32 frame through the top's ports on the
routed netlists of both levels, pairs every load request of every engine with its response, and checks
the data and the stage count. In that frame engine e reads banks b and b + 8 in slice (b + e) mod 8, for
b = 0 to 7, so each engine reaches all 16 banks in all eight slices, the farthest included. At commit
dd32df8, on the final netlist of run TF18 and the routed netlist of the slice signed off in run S13, it
paired 32,768 reads with no data error, sent all 8,192 map words, and measured the stage counts below,
each the minimum and the maximum over that engine's reads of that slice.

=======  =======  =======  =======  =======  =======  =======  =======  =======
Engine   Slice 0  Slice 1  Slice 2  Slice 3  Slice 4  Slice 5  Slice 6  Slice 7
=======  =======  =======  =======  =======  =======  =======  =======  =======
0        12-12    12-12    12-12    12-12    12-12    12-12    12-12    12-12
1        12-12    12-12    12-12    12-12    12-12    12-12    12-12    12-12
2        12-12    12-12    12-12    12-12    12-12    12-12    12-12    12-12
3        12-12    12-12    12-12    12-12    12-12    12-12    12-12    12-12
4        12-12    12-12    12-12    12-12    12-12    12-12    12-12    12-12
5        12-12    12-12    12-12    12-12    12-12    12-12    12-12    12-12
6        12-12    12-12    12-12    12-12    12-12    12-12    12-12    12-12
7        12-12    12-12    12-12    12-12    12-12    12-12    12-12    12-12
=======  =======  =======  =======  =======  =======  =======  =======  =======

The netlists run with the kit's cell models and without timing checks, so the check counts cycles.
Whether each stage meets the 694 ps clock is shown by the timing figures, whose misses section 11 lists.

10 Memories and estimates
=========================

The kit gives the three SRAMs (``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeram7_128x64``) a LEF
and a typical Liberty view only, and no layout. They stand as empty cells in both GDS files, as black boxes
of their LEF size. Timing through them is taken from the typical view with a 10% derate at every corner,
so every figure that rests on a path through a memory is an estimate. That includes the slice's timing
(run S13), the top's timing (run TF25), the timing views of both levels, the memories' clock arrivals, the
slice's power (130 mW of its 142.6 mW) and every IR figure of section 7.

11 Open items
=============

Release 1.2 is signed off: the release run R3, one ``make signoff`` with the release bars from a fresh
clone of commit 04f4d40, gave SIGNOFF PASS at both levels and passed every own check, flat timing and the
slices' budgets included, with no listed row (24 steps, none failed). Release 1.3 is signed off by run
R5 (runs/release_1_3.rst) at both levels of release 1.2 and at both ECO configurations. Release 1.4's
record is runs/release_1_4.rst: release run R8 (commit 076e33d) gave SIGNOFF PASS in all four
configurations and passed every own check, the slices' budgets in all eight placements included (42
steps, none failed or listed). Every open item stands in signoff/pending with its figure and cause, and
that file is the list that counts; none of its rows is an item of the sign-off command. At the time of
writing it holds one row: setup at SS after placement, on ideal clocks (-24.1 ps on TF25), which the
clock tree stage (+1.8 ps) and the ECO stage (+6.0 ps) repair. Release 1.4's first layout (run C1,
release run R7) missed the slices' budgets in slice 1's placement; it is replaced by run C2's and is not
handed off.

Release 1.5 is signed off: its release run R10 (runs/release_1_5.rst), one ``make signoff`` with the
release bars from a fresh clone of commit ae7b9a2, gave SIGNOFF PASS in all four configurations
(``dpu_slice``, ``lapis_dpu``, ``dpu_slice_eco``, ``lapis_dpu_eco3``) and passed every own check on
release 1.2 and release 1.5, the stages' gates and the hand-off steps (44 steps, none failed or
listed).

Release 1.4 closes three items of release 1.3: flat timing on the top's input ports (-0.7 ps against the
both-levels reference, now +3.8 ps), the clock balance, which no stage measured on the ECO'd slice, and
the chirp table's clock (+17.0 ps at SS, design review K5). The items below are open beside that list.

* The slice's hand-off constraints of release 1.3 are written on its routed database without its
  parasitics, as the top's were (Lapis-DPU design review results, P1). Release 1.4 keeps the slice's
  views as they are, and their reference registers were not compared with sign-off's.
* ``lite_clk`` lies 8.8 ps after its ``clk`` registers at FF on release 1.5, within its 10 ps by 1.2 ps.
* The ECO stage holds its ports to guards set from release 1.3's spreads between the references. A
  later change that moves the slices' registers against the top's must measure the spreads again.
  On run C2's layout the late spread at SS is 4.7 ps, and on release 1.5's 2.1 ps, within the 8 ps
  guard.
* The slices' budgets are met with +4.0 ps (input setup at SS) and +3.2 ps (hold at FF), both in slice
  7. The ECO stage's budget gate (6 ps setup, 2 ps hold on its own figures) is set from the differences
  measured on one layout, release 1.4's first.
* The slice's timing view states a minimum period of 693.997 ps, which leaves 0.003 ps in sign-off's
  ``min_period`` item at the top; its cause in the timing model was not traced.
