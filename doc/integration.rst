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

The design is not signed off at the time of writing. Section 10 lists what is open.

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

The kit has no layout of its memories, so the three memory cells stay empty in both GDS files and stand
as black boxes of their LEF size. The SoC places the top from its GDS and LEF. The slice's views serve flat
timing of the top, in which the slice's netlist and SPEF are read once for each of ``u_slice_0`` to
``u_slice_7``, and the check of its budgets (section 5).

3 Pins
======

The top's pins lie on three edges, as given below. Coordinates are in um from the die's south-west corner,
and the spine's axis is at y = 242.055 um. Pins on the east and west edges are on M4 at a pitch of
0.24 um, and the north pins are on M5.

=====  ======================================================  =====  ==========================================
Edge   Pins                                                    Count  Position
=====  ======================================================  =====  ==========================================
West   ``rfft_tdata``, ``rfft_tvalid``, ``rfft_tlast``,         68     one column centred on the spine's axis
       ``rfft_tuser``, ``rfft_tready``
East   ``map_`` (35), ``det_`` (84), ``lite_clk`` and          247    groups in this order from south to north,
       ``lite_rst_n`` (2), ``axil_`` (106), ``scan_en``,              1.44 um apart, centred on the spine's axis
       ``test_mode``, ``scan_in``, ``scan_out`` (20)
North  ``clk``, ``rst_n``                                      2      ``clk`` at x = 483.95 over the channel
                                                                      between pairs 2 and 3, ``rst_n`` 1.2 um
                                                                      east of it
=====  ======================================================  =====  ==========================================

Every data and handshake port is registered beside its pin, except ``map_tready`` and ``det_rsp_ready``,
which pass one level of logic before their skid buffers' registers (Lapis-DPU interface, section 1).

4 Clocks and resets
===================

4.1 Clocks
----------

The two clocks below come from one source, and every path between them is timed as synchronous. ``lite_clk``
is ``clk`` divided by two, and rises with every second rising edge of ``clk``. Both constraint files
define the clocks on one time origin (``clk`` waveform 0 and 347 ps, ``lite_clk`` 0 and 694 ps) and time
the paths between them, so the SoC must deliver ``lite_clk``'s rising edge with a rising edge of ``clk``
at the pins. The insertion delays are those of the routed top after extraction (run TF12).

============  =========  =========  ====================  ====================  ===============
Clock         Period     Shift      Mean insertion, SS    Mean insertion, FF    Skew, SS / FF
============  =========  =========  ====================  ====================  ===============
``clk``       694 ps     10 ns      585.0 ps              365.0 ps              46.7 / 33.5 ps
``lite_clk``  1,388 ps   10 ns      656.0 ps              382.2 ps              10.6 / 7.2 ps
============  =========  =========  ====================  ====================  ===============

The slices' clock pins are reached 336 ps (SS) after the ``clk`` pin, and each slice's own tree adds
185 to 275 ps. ``lite_clk`` stands 72 ps after ``clk`` at the east end at SS. The paths between the two
clocks keep over 90 ps of setup slack and meet hold there, and a skew between the two pins adds to that
difference.

4.2 Resets
----------

Both resets are synchronous and active low, and must come from the SoC's reset synchronizers on their own
clocks. The rules below are stated in full in the Lapis-DPU interface, section 5, with the outcome of
each reset alone.

==============  ============  ====================  ============  ================================
Reset           Clock         Pipeline              Shortest low  Effect
==============  ============  ====================  ============  ================================
``rst_n``       ``clk``       2 registers (D = 2)   2 cycles      ``clk`` domain in reset from
                                                                  edge R0 + 2 to edge E + 2
``lite_rst_n``  ``lite_clk``  none (D = 0)          1 cycle       register block in reset from
                                                                  edge R0 to edge E
==============  ============  ====================  ============  ================================

R0 is the first edge that samples the reset low and E the first that samples it high again. ``rst_n`` is
taken by a register beside its pin and then by one register for the west end, the centre, the east end
and each slice. Either reset may be asserted alone at any time, and when both are asserted together they
may end in either order. After ``rst_n`` the frame state is HELD and the cube is undefined. Neither
reset changes the chirp table, whose content is undefined until software writes it.

5 Port budgets
==============

The budgets of the top's ports are given below. Each delay counts from the mean clock arrival at the
port registers, the hold budget is 0 on every port, and every input is driven by a
``BUFx2_ASAP7_75t_R``. In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0, and the scan ports are
timed for hold only.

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
The derivation is in the Lapis-DPU specification, section 7.2.

6 Keep-out
==========

The SoC's process and temperature monitor takes a keep-out of 30 x 30 um on the spine, centred on its axis
and on the channel between pairs 1 and 2, from (225.480, 227.055) to (255.480, 257.055) um. It holds
a placement blockage and routing obstructions on M1 to M7, and rows, rails and straps on M1 to M7 are cut
round it. M8 and M9 carry no signal wire anywhere on the die, and only the top's M8 and M9 power straps
(section 7) pass over the keep-out.

7 Power grid and bumps
======================

The slice's supply pins are its M6 straps, which the top's M7 straps join. The top's grid is given below.

=====  ==========  ==========  ======================================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  ======================================================
M1-M2  0.018       0.54        rails on the top's own rows, via stacks up to M7
M7     0.544       8.64        straps over the die except the keep-out
M8     1.6         6.4         straps standing for the SoC's power layer
M9     1.6         6.4         straps standing for the SoC's power layer, fed at bumps
=====  ==========  ==========  ======================================================

The grid is fed at the SoC's bumps, at pads of 16 um that lie wholly on the die. VDD bumps stand at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um, 190 and 171 of them. Each bump is taken as
feed points on every M9 strap of its rail under its pad, at the pad's centre line and 6 um either side,
which gives 1,440 points for VDD and 1,296 for VSS. The points are in signoff/lapis_dpu.bumps.toml, which
the top's grid script (flow/lapis_dpu/pdn.tcl) writes from the straps it builds and ``make top-bumps``
copies into signoff/. The SoC's bump map must feed the same straps for the IR figures to hold.

The static drop limit of 3% per rail is shared between the levels, because their drops add, as 0.6% in the
slice (4.2 mV at 0.70 V) and 2.4% at the top (16.8 mV). The IR runs count every 256x128 bank at 4 mW and
every 128x64 memory at 2 mW, all taken as active, 530 mW of memories in all. The top's run feeds the grid
at the bump points, so the drop in the SoC's package and bumps lies outside the 3%.

8 Scan
======

Scan has nine chains, listed below, with the ports ``scan_en``, ``test_mode``, ``scan_in[8:0]`` and
``scan_out[8:0]`` on the east edge. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 10 ns, and ``test_mode`` opens every clock gate. Chain k (k = 0 to 7) enters at ``scan_in[k]``,
runs through slice k's four chains in order, and then through the top's ``clk`` flip-flops in slice k's
quarter of the die on its side of the spine, to ``scan_out[k]``. A link may take a flip-flop's inverted
output, so the test program must take each chain's polarity from the routed netlist.

==========  ============  =========================================================  ================
Chain       Clock         Path                                                       Flip-flops
==========  ============  =========================================================  ================
0 to 7      ``clk``       slice k's chains (1,477, 1,477, 1,477, 1,476), then        8,143 or 8,144
                          2,236 or 2,237 top flip-flops
8           ``lite_clk``  register block                                             199
==========  ============  =========================================================  ================

The longest chain takes 8,144 shift cycles, 81.4 us at 10 ns.

9 Crossbar latency
==================

An engine's read takes 12 cycles from its request register (stage 1) to its response register
(stage 12) for every bank, the farthest included (Lapis-DPU specification, section 7.1). The project's
latency check (``own-latency``) runs a 32 x 32 frame through the top's ports, pairs every load request
of every engine with its response, and checks the data and the stage count. On the RTL it measured 12
stages for each of the eight engines and each of the eight target slices, over 32,768 reads. The same
check on the routed netlists of both levels is a step of ``make signoff``.

10 Estimates and open items
===========================

The kit gives the three SRAMs (``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeram7_128x64``) a
typical Liberty view only. Timing through them is taken from that view with a 10% derate at every corner,
so every figure that rests on a path through a memory is an estimate. That includes the slice's timing,
the timing views of both levels and the memories' clock arrivals.

The design is signed off when one ``make signoff`` run gives SIGNOFF PASS at both levels and the
project's own checks pass. That has not happened at the time of writing. signoff/pending lists each open
item with its figure, and the README gives the state of each target. At the time of writing the items
below are also open.

* The sign-off command has not been run in full on the routed top. DRC, LVS and static IR drop have not
  been run at either level.
* Flat timing across both levels and the slice's budgets in all eight placements (``own-flat-timing``)
  have not been run.
* The latency check and the four-state reset check have not been run on the routed netlists, and no scan
  shift simulation has been run through the top's nine chains. The slice's four chains pass
  ``own-scan-slice``.
* The top's abstract and timing views have not yet been written, so ``make handoff`` does not complete
  for the top.
* The top's merged GDS holds each standard cell's shapes twice, because the slice's GDS brings its own
  copies of the cells (run TF12).
* On the routed top the floorplan check counts 137 wires in the keep-out from their bounding boxes, not
  from their shapes, so the routed keep-out is not yet checked. The check passes on the placed top.
