.. ============================================================================
.. eco_2_clocks.rst : the top's clock and port ECO on release 1.3
.. ============================================================================

=====================================================================
Runs C0 to C2 and CS1 to CS4: the top's clock and port ECO
=====================================================================

Release 1.4 closes three items of release 1.3 by an ECO on its routed top, as planned in the Lapis-DPU
specification, section 6.7.2: the ports against both port references, the balance of the slices'
registers against the top's, and the chirp table's clock. The slice is release 1.3's. Figures are in
ps, at SS for setup and FF for hold unless named.

1. Run C0: release 1.3 measured
===============================

Release 1.3's top (the layout of TF25) was measured with the ECO'd slice's views before any change, in
two ways: the ECO stage's own figures (``make eco2-gates-fault``, which judges the layout unchanged),
and flat timing with both netlists (``own-flat-timing`` and ``own-flat-clocks`` on the build of run E1).

==============================================  ===============  ===============
Figure                                          SS               FF
==============================================  ===============  ===============
Balance, slices less top, stage estimate        +5.2             +3.3
Balance, slices less top, flat                  +4.9             +1.9
``lite_clk`` less its 182 ``clk`` partners      +1.6             +9.1
Chirp table less its 283 ``clk`` partners       +17.0            +7.6
Port setup, top reference (flat)                +6.3             +126.4
Port setup, both-levels reference (flat)        -0.7             +124.1
Port hold, top reference (flat)                 +10.6            +4.6
Port hold, both-levels reference (flat)         +10.7            +5.0
==============================================  ===============  ===============

The worst port path is ``rfft_tdata[26]`` into ``u_frame_input.beat_data[26]`` for setup and
``det_rsp_ready`` into ``u_read_port.det_rsp_data`` for hold. The reference registers and the spread
between them are given in the specification, section 6.7.2: the both-levels reference is 7.0 ps later at
SS (late arrival), which is the whole of the listed setup miss. The stage's estimate of the balance
counts each slice's registers at the slice's insertion for the pin's slew, and lies 0.3 ps (SS) and
1.4 ps (FF) above the flat count.

Per slice, the pin drivers put the slices' registers between -2.8 ps (slice 3) and +14.9 ps (slice 6)
from the top's at SS. Sizing each driver among the clock buffers, with the wires as routed, gave the
table that the trim works from; ``u_slice_1_clock_drive`` from ``BUFx8`` to ``BUFx6f`` takes slice 1
from +8.3 to -2.0 ps and the mean from +5.2 to +3.9 ps.

2. Run C1: the ECO stage
========================

``make eco2`` runs ``flow/lapis_dpu/eco_clocks.tcl`` on release 1.3's routed top (8 threads, 4 minutes).
Its log gives the steps:

.. code-block:: text

   eco: u_slice_1_clock_drive sized from BUFx8_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, worse balance 3.9 ps
   eco: chirp table tapped 2 levels up on clknet_9_11_0_clk_spine through BUFx3_ASAP7_75t_L
   eco: guarded ports before repair: input setup -2.0 ps (SS), input hold 1.5 ps (FF), output hold 25.4 ps (FF)
   eco: guarded ports after repair: input setup 0.5 ps (SS), input hold 1.1 ps (FF), output hold 25.5 ps (FF)
   eco: chirp table through BUFx4_ASAP7_75t_L and BUFx6f_ASAP7_75t_L, 2.8 ps at the worse corner

The port repair resized 30 cells (13 down, 17 to a faster threshold) on the range-FFT input paths, and
added 30 hold buffers on paths that the resizing had left short of hold. The chirp table's tap is sized
again on the routed wires, with a ``BUFx6f`` drive buffer where its old leaf buffer stands. The stage's
changes are listed in build/eco2/lapis_dpu/eco_changes.txt. Each guarded figure in the log is the
slack less its guard: 8 ps for input setup and output hold, 3 ps for input hold.

==============================================  ===============  ===============
Figure, ECO stage                               Start            C1
==============================================  ===============  ===============
Balance at SS / FF                              +5.2 / +3.3      +3.6 / +2.2
``lite_clk`` at SS / FF                         +1.6 / +9.1      +1.2 / +8.7
Chirp table at SS / FF                          +17.0 / +7.6     +2.5 / -3.1
Input setup at SS (guard 8)                     +6.0             +8.5
Input hold at FF (guard 3)                      +4.4             +4.1
Output setup at SS (guard 3)                    +118.1           +118.3
Output hold at FF (guard 8)                     +33.5            +33.4
Setup / hold of every path                      +6.0 / +4.4      +8.5 / +4.1
Cells added, removed, resized, moved            --               32, 0, 31, 0
Router violations                               --               0
==============================================  ===============  ===============

Read back from its written SPEF, the stage's layout gives +8.2 ps of input setup at SS, 0.3 ps less than
in the session that wrote it, within the 1 ps that the guards keep for extraction.

3. Gates
========

``make eco2-gates`` judges release 1.4's top and passes. ``make eco2-gates-fault`` judges release 1.3's
top, which must fail the balance, the chirp table and the input setup guard. It must also fail the
``lite_clk`` gate at a 5 ps limit (9.1 ps at FF), and the router gate on a report with one violation
(tests/cases/eco/router_violation.rpt).

4. Runs CS1 to CS3: sign-off of the top
=======================================

Run CS1 was ``make signoff-level SIGNOFF_CONFIG=lapis_dpu_eco2`` on the build of run C1. It ended with
its machine, which was shut down while its last checks ran; the checks that had ended had all passed
(lock, size, structure, design, coverage, grid, frozen, parasitics, electrical, slack, corners, rtl,
power, macros, clocks, exceptions, constrained, sdc, gatesim and lvs). Its figures were lost with the
machine and are not used.

Run CS2 is the same command with ``SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, on a build of commit
35410e1 made again on the replacement machine by ``make eco2`` (8 threads); the stage's log and its
DEF's figures equal run C1's. It wrote the configuration's figures to runs/signoff.csv, which had no row
for it, and took 61 minutes. 29 checks passed; ``levels`` failed because no sign-off run of the ECO'd
slice had judged its GDS in that build (``dpu_slice: no run of its own has judged this GDS``), as
``make signoff`` runs ``dpu_slice_eco`` before the top. For the same reason its power, 65.2 mW, and its
IR drop counted no power in the slices: the power check counts each slice with the power of the slice's
own sign-off run when that run is in the build.

Run CS3 then ran ``make signoff-level SIGNOFF_CONFIG=dpu_slice_eco SIGNOFF_JOBS=12`` on the same build
(SIGNOFF PASS, 30 passed, its record check passed against release 1.3's rows), and
``signoff run signoff/lapis_dpu_eco2.toml --only power --record -j 12`` with a folder of its own, which
renewed the top's power in runs/signoff.csv: 1,205.7 mW, each slice counted with the 142.6 mW of its own
run, as in release 1.3 (1,205.7 mW, run ES2). The remaining figures of runs/signoff.csv are those of CS2.
Release run R7 judged every check of both configurations in order (runs/release_1_4.rst).

============================  ================================  ==================================
Figure, sign-off              Release 1.3 (ES2)                 Release 1.4 (CS2)
============================  ================================  ==================================
Setup at SS                   +6.8                              +6.5, ``det_req_valid`` into
                                                                ``u_read_port.req_valid_in``
Hold at FF                    +4.7                              +4.5, ``det_rsp_ready`` into
                                                                ``u_read_port.det_rsp_data[15]``
Output setup at SS            --                                +147.1, ``map_tdata[5]``
Output hold at FF             --                                +48.2, ``det_rsp_data[5]``
Cells added, removed          --                                32 (at most 40), 0 (at most 0)
Cells resized, moved          --                                31 (at most 60), 0 (at most 0)
Nets rerouted                 --                                183 (at most 400)
Frozen items                  26 of 26                          7 of 7, ``clock_tree``: the except
                                                                list allows 4 changes
IR drop, VDD / VSS            1.80% / 1.98% (R5)                0.86% / 1.26%, without the slices'
                                                                power (CS2)
Cell area (um2)               14,859                            14,861
============================  ================================  ==================================

The sign-off's worst setup path is an input of the detector's read port. The stage read +8.5 ps as the
worst input setup at SS, against the top reference on its own extraction, and sign-off reads +6.5 ps.
The 2.0 ps between them is more than the 1 ps that section 6.7.2 of the specification allows for
extraction alone. The two count from reference registers picked in different ways (sign-off one for
each corner, the stage one for both corners) and on different extractions, and the path was not traced
further. The 8 ps guard covers the difference and no sign-off figure is negative; a later ECO on this top
should compare the stage's port figures with sign-off's, path by path.

5. Own checks
=============

The own checks on release 1.4 ran as the ``eco2-`` steps of release run R7, with the stage's gates and
their faults; runs/release_1_4.rst gives their step table and figures. The slices' budget check was an
empty target in R7; run afterwards, it fails in slice 1's placement on release 1.4 (-1.8 ps at SS,
runs/release_1_4.rst, section 3).

6. Trials not kept
==================

Five trials of the stage ran on a scratch copy of the build before the plan of the change was written,
CT1 to CT5, with guards of 8 ps for setup and 3 ps for hold. CT5 is the stage of run C1 apart from the
guards of outputs, which section 6.7.2 later set by the arrival that each check counts from.

======  =====================================================  ===============================================
Trial   Change                                                 Outcome
======  =====================================================  ===============================================
CT1     repair with the flow's 5 ps hold margin                73 hold buffers on paths that release 1.3 had
                                                               closed, input hold unchanged (4.1); table -8.9
                                                               and -9.8 ps
CT2     no hold margin; tap sized on routed wires before       the repair's routing moved the tap's wires;
        the port repair (``BUFx3``, +0.8 / -1.0)               table -7.0 and -10.8 ps, gate failed
CT3     tap sized after the repair, drive buffer beside the    the legalizer found no row beside the table's
        table's pin                                            pin, and legalization stopped
CT4     drive buffer where the leaf buffer stands              the legalizer found no room among the fill
                                                               cells, and legalization stopped
CT5     fill taken out round the tap and the drive             every gate passed
======  =====================================================  ===============================================

7. Run C2: the stage keeps the slices' budgets
==============================================

Flat timing of release 1.4's first top (the layout of runs C1 and R7) misses the slices' budgets in
slice 1's placement: input setup -1.8 ps at SS on ``twid_data[75]`` and output hold 0.0 ps at FF on
``eng_req_data[22]`` (release 1.3: +8.4 and +10.5 ps). The cause is the trim of run C1: sizing
``u_slice_1_clock_drive`` from ``BUFx8`` to ``BUFx6f`` clocks slice 1's registers 10.7 ps earlier at
SS, and an earlier slice clock takes the same amount off its inputs' setup margins and its outputs' hold
shares. The stage gated the balance, the ports and the top's register paths, not the slices' budgets.

**Measurement.** The stage now measures each slice's worst input setup margin and worst output hold
share at SS and FF from the slice's timing view and insertion (flow/lapis_dpu/eco_clocks.tcl). Judged
unchanged on the top of run R7 (the gates' check-only mode, with the layout kept from that run), it gives
against flat timing's figures of the same layout:

=========  ===========================  ===========================  ===========================
Slice      Input setup SS, stage/flat   Output hold SS, stage/flat   Output hold FF, stage/flat
=========  ===========================  ===========================  ===========================
0          +19.4 / +13.9                +3.9 / +4.3                  +4.8 / +4.1
1          +2.3 / -1.8                  +1.8 / +2.8                  +0.3 / 0.0
2          +52.6 / +49.6                +13.1 / +16.5                +11.7 / +13.5
3          +21.6 / +18.5                +37.9 / +38.5                +18.4 / +16.6
4          +133.2 / +129.4              +5.8 / +7.2                  +4.0 / +3.7
5          +44.7 / +39.8                +9.6 / +10.3                 +5.9 / +5.2
6          +18.8 / +15.0                +12.9 / +13.0                +7.6 / +7.0
7          +7.7 / +4.0                  +5.4 / +6.1                  +3.4 / +3.2
=========  ===========================  ===========================  ===========================

(Flat timing's hold figure is the worse of inputs and outputs; in these placements it is an output.)
The stage's setup margins lie 3.0 to 5.5 ps above flat timing's, since the stage sees neither the wire
inside the slice up to its first cells nor each register's own arrival, and its hold shares from 3.4 ps
below to 1.8 ps above. The stage's gate therefore fails an input setup margin under 6 ps and an output
hold share under 2 ps. On R7's top it fails slice 1 three times (setup 2.3 ps at SS, hold 1.8 ps at SS
and 0.3 ps at FF) and passes the other seven slices.

**Trim.** A trim is now refused if it would take its slice within 2 ps of the gate (8 ps setup, 4 ps
hold), predicted from the start figures and the slice's late register arrival. The trims may take any
buffer of the tree's threshold voltage (``BUFx2`` to ``BUFx12f``, ``_L``) no wider than the cell in place;
with the four clock buffers alone, every change that improved the balance was refused and the stage
stopped at +5.2 ps (a first start of C2, stopped after its trim step). With the wider list, the log gives
each trial; the two kept were:

.. code-block:: text

   eco: trial u_slice_1_clock_drive BUFx6f_ASAP7_75t_L: slice u_slice_1 by {-10.7 -7.2} ps, balance {+3.9 +2.5} ps, worse 3.9 ps, refused for the slice's budgets
   eco: trial u_slice_3_clock_drive BUFx3_ASAP7_75t_L: slice u_slice_3 by {-8.8 -6.3} ps, balance {+4.1 +2.6} ps, worse 4.1 ps
   eco: u_slice_3_clock_drive sized from BUFx4_ASAP7_75t_L to BUFx3_ASAP7_75t_L, worse balance 4.1 ps
   eco: u_slice_2_clock_drive sized from BUFx8_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, worse balance 3.2 ps

The rest of the stage is unchanged: the chirp table takes the same tap (``BUFx3`` on the tree's wires,
then ``BUFx4`` with a ``BUFx6f`` drive on the routed wires) and the port repair resized 31 cells.

==============================================  ===============  ===============  ===============
Figure, ECO stage                               Start            C1               C2
==============================================  ===============  ===============  ===============
Balance at SS / FF                              +5.2 / +3.3      +3.6 / +2.2      +3.0 / +1.7
``lite_clk`` at SS / FF                         +1.6 / +9.1      +1.2 / +8.7      +1.2 / +8.7
Chirp table at SS / FF                          +17.0 / +7.6     +2.5 / -3.1      +2.5 / -3.1
Input setup at SS (guard 8)                     +6.0             +8.5             +8.5
Input hold at FF (guard 3)                      +4.4             +4.1             +4.1
Output setup at SS (guard 3)                    +118.1           +118.3           +118.4
Output hold at FF (guard 8)                     +33.5            +33.4            +33.4
Worst slice input setup at SS (gate 6)          +7.7 (slice 7)   +2.3 (slice 1)   +7.7 (slice 7)
Worst slice output hold (gate 2)                +3.4 FF (7)      +0.3 FF (1)      +3.4 FF (7)
Cells added, removed, resized, moved            --               32, 0, 31, 0     24, 0, 33, 0
Router violations                               --               0                0
==============================================  ===============  ===============  ===============

**Own checks.** ``make eco2-own`` on C2's layout (8 threads; the ``eco2-`` checks of make signoff) passed
every check with no listed row. Flat timing and the clock checks give:

==============================================  ===============================  ===============================
Figure, flat                                    R7 (C1's layout)                 C2
==============================================  ===============================  ===============================
Registers, setup SS / hold FF                   +23.0 / +8.9                     +22.9 / +8.9
Ports, setup SS: top / both references          +8.2 / +5.5                      +8.5 / +3.8
Ports, hold FF: top / both references           +4.2 / +4.1                      +4.3 / +4.5
Reference spread, late SS / FF                  2.7 / 1.2                        4.7 / 0.0
Balance SS / FF                                 +3.3 / +0.7                      +2.6 / +0.2
``lite_clk`` SS / FF                            +1.2 / +8.7                      +1.2 / +8.7
Chirp table SS / FF (282 partners)              +2.5 / -3.1                      +2.5 / -3.1
Slices' budgets, worst setup SS                 -1.8 (slice 1)                   +4.0 (slice 7)
Slices' budgets, worst hold                     0.0 FF (slice 1)                 +3.2 FF (slice 7)
Slice 1's budgets, setup SS / hold FF           -1.8 / 0.0                       +8.9 / +4.0
==============================================  ===============================  ===============================

The both-levels reference at SS is now a register of slice 1 (``u_slice_1/u_engine.g_lane[0].u_lane.acc_re[12]``),
4.7 ps after the top's at its late arrival, within the stage's 8 ps guard. The worst port path against it
is ``det_req_addr[7]`` into ``u_read_port.req_addr_in[7]``, +3.8 ps.

**Gates.** ``make eco2-gates`` passes C2's layout. ``make eco2-gates-fault`` fails release 1.3's top on
balance, chirp table and input setup guard, ``lite_clk`` at a 5 ps limit, the router on one violation,
the registers at a 660 ps clock, and, new, C2's layout read against the budget list with a 100 ps outside
share (tests/cases/flat/slice_budgets_100ps.sdc), on which the budget gate fails the input setup of all
eight slices at both corners.

8. Runs CS4 and CS5: sign-off of C2's top
=========================================

Run CS4 is ``make signoff-level SIGNOFF_CONFIG=lapis_dpu_eco2 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``
on the build of run C2 (47 minutes). 29 checks passed and wrote the configuration's figures to
runs/signoff.csv; ``levels`` failed (``dpu_slice: no run of its own has judged this GDS``), as in CS2.
The ECO'd slice had been made again in that build, since the commit that restored the budget rules
changed an input of ECO 1: its database came out as before, but its GDS carries its write time in its
header, so it differs from the one that CS3's run of ``dpu_slice_eco`` had judged. For the same reason
CS4's power, 65.2 mW, counted no power in the slices.

Run CS5 then ran ``make signoff-level SIGNOFF_CONFIG=dpu_slice_eco SIGNOFF_JOBS=12`` on the same build
(SIGNOFF PASS, 30 passed, its record check passed against release 1.3's rows) and
``signoff run signoff/lapis_dpu_eco2.toml --only power --record -j 12`` with a folder of its own, which
renewed the top's power in runs/signoff.csv: 1,205.7 mW, each slice counted with the 142.6 mW of its own
run, as for C1. The remaining figures of runs/signoff.csv for ``lapis_dpu_eco2`` are CS4's. The release
run judges every check of both configurations in order in one build.

============================  ================================  ==================================
Figure, sign-off              Release 1.4, C1 (CS2)             Release 1.4, C2 (CS4)
============================  ================================  ==================================
Setup at SS                   +6.5, ``det_req_valid``           +6.6, ``det_req_valid`` into
                                                                ``u_read_port.req_valid_in``
Hold at FF                    +4.5, ``det_rsp_ready``           +4.5, ``det_rsp_ready`` into
                                                                ``u_read_port.det_rsp_data[15]``
Output setup at SS            +147.1, ``map_tdata[5]``          +147.0, ``map_tdata[5]``
Output hold at FF             +48.2, ``det_rsp_data[5]``        +48.2, ``det_rsp_data[5]``
Cells added, removed          32, 0                             24 (at most 40), 0 (at most 0)
Cells resized, moved          31, 0                             33 (at most 60), 0 (at most 0)
Nets rerouted                 183                               175 (at most 400)
Frozen items                  7 of 7                            7 of 7; ``listed``: every except
                                                                name matches a change
IR drop, VDD / VSS            0.86% / 1.26%, without the        0.86% / 1.26%, without the slices'
                              slices' power                     power (CS4)
Power                         1,205.7 mW (CS3)                  1,205.7 mW (CS5)
Cell area (um2)               14,861                            14,861
============================  ================================  ==================================

The ``min_period`` item of the slack check reads 0.003 ps at SS on each slice's clock pin in both runs
(and in R7): the slice's timing view, written by the layout tool's timing model, states a minimum period
of 693.997 ps. Its cause in the model was not traced; the slice's own sign-off gives +10.7 ps of setup.
