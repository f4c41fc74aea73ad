.. ============================================================================
.. eco_1_magnitude.rst : the map's magnitude as an ECO on release 1.2
.. ============================================================================

==================================================================
Runs E0, E1, ES1 and ES2: the magnitude ECO on release 1.2
==================================================================

Release 1.3 changes the map's magnitude to alpha = 15/16 and beta = 15/32 (Lapis-DPU specification,
section 6.7) by an ECO on release 1.2's routed slice, as planned in section 6.7.1 before the first run.
The top keeps its own layout. Figures are in ps, at SS for setup and FF for hold unless named.

1. The patch
============

The RTL patch (eco/magnitude_1_rtl.patch) adds 13 lines to stage 2 of ``dpu_map_stage`` and
changes one. Only the 16 registers ``u_map.m2_mag`` change their next state, and their fan-in cones
reach back to the registers ``u_map.m1_re`` and ``u_map.m1_im`` alone. The model and testbench patch
(eco/magnitude_2_model_tb.patch) adds or removes 320 lines. In release 1.2's routed slice the old
cones hold 164 cells, none of which drives anything outside them.

2. Run E0: the patched synthesis as it stood
============================================

The first ECO stage took the patched slice synthesized with release 1.2's constraints alone. Its cones
hold 313 cells, and the synthesis timed the new path 9 ps longer than the old one on ideal wires. Placed
and routed in the space that the old cones left, the path missed by 70.9 ps. The routed slice clocks
``u_map.m2_mag`` 45 ps before ``u_map.m1_*``, its scan flops' clock-to-output is 58 ps above the plain
flops' that synthesis timed, and the new cells' wires took about 110 ps more than the old ones'. The
stage's repair reached +10.0 ps only by swapping the threshold of 28 existing registers, with 313 cells
added and 164 removed.

The cause lies in the synthesis, which saw 121 ps of slack on a path that has little in the routed
slice. The patched slice is therefore synthesized with flow/dpu_slice/eco_synth.sdc after func.sdc,
which holds stage 2's path to 560 ps and so stands for the routed slice's 103 ps of later launch and
earlier capture. The cones then hold 367 cells and arrive 98 ps earlier on ideal wires (428 against
526 ps), inside the plan's bound of 450 added cells.

3. Run E1: the ECO stage
========================

Run E1 is ``make eco`` at commit 52bd7c6 (8 threads) on the build of release 1.2. The stage replaced
the cones, placed the new cells with every start cell locked, routed 439 nets again with no router
violation, and needed no repair. The worst path through the new logic runs from ``u_map.m1_re[2]``
through 15 new cells to ``u_map.m2_mag[9]``.

=====================================  ==================  ==================
Figure                                 Release 1.2 (S15)   After the ECO (E1)
=====================================  ==================  ==================
Setup, slice, flow extraction          +11.3               +12.6
Hold, slice, flow extraction           +9.5                +9.5
Stage 2's worst path, flow extraction  +32.0 (old logic)   +29.1 (new logic)
Cells added, removed, resized, moved   --                  367, 164, 0, 0
Fill cells removed, added              --                  695, 484
Nets routed again (stage's count)      --                  439
Router violations                      0                   0
=====================================  ==================  ==================

4. Run ES1: sign-off of the ECO'd slice
=======================================

Run ES1 is ``signoff run signoff/dpu_slice_eco.toml -j 8 --record`` on E1's build: SIGNOFF PASS, 29
checks passed and 5 not applicable. Its frozen check found no change in ports, pins, pin order,
outline, clock tree or placement outside the 164 excepted cells, and the goals hold.

=====================================  ==================  ==================  ==============
Figure                                 Release 1.2 (S15)   ECO (ES1)           Bound
=====================================  ==================  ==================  ==============
Setup, worst, SS                       +10.0               +10.7               >= 0
Hold, worst, FF                        +6.3                +6.5                >= 0
Stage 2's worst path, SS               --                  +39.7               >= 0
Cells added                            --                  367                 450 at most
Cells removed                          --                  164                 200 at most
Cells resized, moved                   --                  0, 0                moved: 0
Nets rerouted                          --                  625                 1,500 at most
Cell area, um2                         5,485               5,509               --
Static IR drop                         0.39%               0.39%               0.6%
Mutants, all and control               --                  29 of 30, 20 of 20  26, 14
=====================================  ==================  ==================  ==============

The stage 2 figure was taken by a timing session of the sign-off run's own database, parasitics and
``func`` constraints. The sign-off command counts more nets rerouted than the stage (625 against 439),
since it also counts neighbours whose wires the router shifted, among them one clock leaf net about
0.2 um shorter; its clock tree check finds no change. The one surviving mutant (15) holds
``u_map.m0_valid`` at 0 in ``u_map.busy``, logic of release 1.2. Draws with six other seeds put two
mutants in the new logic, and both were caught. Eleven mutants of the new lines were also made by hand
and run through the slice bench: ten were caught, the rounding constant at 0, 17, 24 and 48 among them,
and the eleventh (``>=`` to ``>`` in the select) is equivalent, since both choices give the same value
when a equals b.

The patched benches were run once on release 1.2's RTL: all 12 runs of the top bench failed (for
example ``frame_32x32: map word 0 (r 0, d 0) is 0x000014d0, expected 0x00001510`` in
``+test=workload``, and ``magnitude_largest: ... sums to 15616, typed figure 15776`` in
``+test=magnitude``), and 10 of the 12 runs of the slice bench, all but the two that make no map
word (``+test=engine +seed=1``: ``map word 28002a1a, expected 28002a36``).

5. Run ES2: sign-off of the top with the ECO'd slice
====================================================

Run ES2 is ``signoff run signoff/lapis_dpu_eco.toml -j 12 --record`` on the same build, after ES1:
SIGNOFF PASS, 30 checks passed and 4 not applicable. The top's final DEF is release 1.2's with one
comment line on the ECO (eco/README.rst, section 2), and the frozen check found no change in the
netlist, placement, clock tree, ports, pins, pin order, outline, base layers or on any layer from M1 to
M9 and their vias: cells added, removed, moved and nets rerouted are all 0. The top's levels check
passed on run ES1. The top's timing with the new slice views equals release 1.2's, setup +6.8 ps and
hold +4.7 ps as in runs R3 and TS7. The patched bench and gate simulations pass, and the mutants
catch 28 of 30 and 17 of 20, as in run R3.

6. Own checks on the ECO'd design
=================================

The own checks were run once more on the ECO'd slice with the top's own netlist and the patched
sources (``make eco-own``). Reset-X, the 12-cycle latency, the SLVT share (14.63% in the slice, 16.66%
over the design), scan through every chain of both levels, the slices' budgets in all eight placements,
random starts (84 runs) and the full 128 x 128 frame passed. Flat timing missed on the top's input
ports at SS by -0.7 ps (release 1.2: +2.4 ps), on ``rfft_tdata[26]`` into ``u_frame_input``, and
passed everywhere else.

The ECO's new wires lie beside and across clock nets and raise their capacitance, the coupling being
folded to ground: clknet_0_clk from 7.19 to 7.27 fF, clknet_4_5__f__08020_ from 13.86 to 14.39 fF (its
pin access at a leaf buffer in the ECO's region also moved by 0.036 um) and clknet_leaf_70__08020_,
which clocks the map stage's registers, from 4.09 to 5.44 fF. Every register of the slice is then
clocked later, by 0.09 ps at least, 1.44 to 1.53 ps under clknet_4_5__f and up to 2.3 ps on leaf 70,
and 0.38 ps on average at SS.

The top's port delays count from the register nearest the mean clock arrival over the 65,285 registers
of both levels. The 200 nearest lie within 0.03 ps of the mean, about two thirds of them in the slices,
and a slice's register near the mean arrives about 3 ps later at the late edge (640.5 to 641.8 ps) than
a top register near it (637.6 to 638.9 ps). Which register is chosen therefore turns on shifts far
below 0.01 ps. In release 1.2 it was a top register (``u_map_unit.fifo_data[2127]``, 638.6 ps late,
port slack +2.4 ps); with the ECO'd slice it is a slice's (``u_slice_0/u_engine.g_lane[2].u_lane.
u_cmul.re_out[0]``, 641.7 ps late, -0.7 ps). The top's ECO stage repaired its ports with a guard of 2 ps
against the flat reference (runs/top_11_flat_reference.rst), which does not cover the 3 ps between the
two kinds of register.

7. Attempts at the flat port miss
=================================

The top's layout is frozen, so three attempts were made in the slice's ECO stage to leave the slice's
clock arrivals as they were. Each ran the ECO stage with 4 threads in a scratch folder, then the flat
session at SS. Capacitance is in fF and times in ps.

==================================  =========  =========  =========  =========  =========
Figure                              1.2        E1         A1         A2         A3
==================================  =========  =========  =========  =========  =========
clknet_0_clk                        7.193      7.272      7.266      7.234      7.234
clknet_4_5__f__08020_               13.859     14.387     14.053     14.128     14.011
clknet_leaf_70__08020_              4.092      5.438      4.498      4.777      4.481
Slice's mean register clock, SS     264.426    264.810    264.615    264.534    264.519
Flat reference register             top        slice      slice      top        top
Flat port setup, SS                 +2.4       -0.7       -0.1       +3.2       +2.5
Stage 2's worst path, SS            +32.0      +29.1      +24.7      +14.2      +9.6
Nets rerouted (stage's count)       --         439        449        474        480
==================================  =========  =========  =========  =========  =========

- A1 kept the new wires off the track beside each clock wire in the ECO's region, on M2 to M6, with
  obstructions one track wide that were removed before the database was written (365 pieces, 226 um).
  Wider ones made the router move the clock trunks and left 6 violations. Half of E1's shift remained.
- A2 also kept the new wires off the layers above and below the long trunk wires on M5 and M6, since
  the trunks' extra capacitance came mostly from wires crossing them. The reference moved back to a top
  register and the ports passed, but the slice's registers were still clocked 0.11 ps later on average.
- A3 added to A2 the start's wiring of every clock net that the router changed, given back after
  routing, with only the conflicting signal nets routed again (up to 8 passes). Every clock net but
  leaves 69 and 70 kept its start wiring. The ports passed, the shift fell to 0.09 ps, and stage 2's
  slack fell from 29.1 to 9.6 ps.

Every attempt added 367 cells, removed 164, moved and resized none and left no router violation. None
restores release 1.2's clock arrivals exactly, and with any shift the reference register is as likely
to be a slice's as a top register, so the ports' pass in A2 and A3 rests on the choice and not on their
timing. Release 1.3 keeps E1, which has the most margin in the new logic, and the miss stays listed in
signoff/pending with its cause; the attempts' changes to the ECO stage were not kept. The remedy lies
at the top, whose ECO stage should guard its ports by the 3 ps between the two kinds of register, or
take its port reference from the top's registers alone as the hand-off constraints do, at its next
layout change.
