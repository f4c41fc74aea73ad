.. ============================================================================
.. eco_3_response.rst : the write response ECO on release 1.4
.. ============================================================================

=========================================================
Runs W0, W1 and WS1 to WS3: the write response ECO
=========================================================

Release 1.5 mends the register block's write decode by an ECO on release 1.4's routed top, as planned
in the Lapis-DPU specification, section 6.7.3. The slice is release 1.3's. Figures are in ps, at SS for
setup and FF for hold, at the ECO stage's extraction unless named.

1. The fault
============

A write outside the register map (0x020 to 0x3FC, 0x800 to 0xFFC) with ``axil_wstrb`` other than 4'hF
was answered SLVERR. The response table of the Lapis-DPU interface, section 4.1, puts the DECERR row
before the strobe row, and the first row that applies gives the response. The write decode in the idle
state tested ``core_reset || !strobe_ok`` before the address class, so the DECERR of the address case
was reached only with a full strobe. Nothing was written in either case. The read decode and every
other row of the table follow the table's order.

The patch eco/response_1_rtl.patch tests the address class after ``rst_n`` and before the strobes, and
eco/response_2_tb.patch adds to the top bench's ``config_lock`` run the writes of 0x020, 0x3FC, 0x800
and 0xFFC with strobe 4'h3, a register of the map with 4'h3, read-backs of every word that those
addresses could reach, the same order in IDLE, INPUT and COMPUTE, and an access cut by ``rst_n``. With
the bench patch alone the run fails at L = 4 and at L = 2 (L set by a copy of the package outside the
project), with seven errors of this form:

.. code-block:: text

   ERROR edge 56653 (39317.182 ns): unmapped write with strobe 4'h3: write to 0x020 gave SLVERR, expected DECERR
   BENCH FAIL (7 errors)

With both patches every one of the twelve runs passes at both lane counts, and a trace of every
AXI4-Lite handshake differs from the unpatched sources' only in those seven write responses, 2'b10 to
2'b11. Three faults planted in copies of the patched register block (DECERR ahead of ``rst_n``, a DECERR
write that also writes the configuration, a decode without word bit 7) each fail the run. The sign-off
command's ``design``, ``bench``, ``coverage`` and ``mutants`` groups pass on the patched sources (branch
coverage of ``dpu_regs`` complete; the five surviving mutants are those listed in tb/README.rst).

2. Runs W0 and W1: the ECO stage
================================

Of the two response bits, only bit 0 changes: bit 1 is set for SLVERR and DECERR alike. A comparison of
every register input of the two synthesized netlists by 40,960 random patterns, outside the project,
found no other register whose function changes. W0 replaced the cones of both bits, with the stage run by hand outside the build, and was not kept. W1
(``make eco3``, commit 111b523's stage, 8 threads, 2 minutes) replaces the cone of bit 0 only.

==========================================  ===============  ===============
Figure                                      W0 (both bits)   W1 (bit 0)
==========================================  ===============  ===============
Old cones, cells / removed                  122 / 4          65 / 3
New cones, cells                            86               47
Cells added / removed / resized / moved     87 / 4 / 0 / 0   48 / 3 / 0 / 0
Nets rerouted                               166              89
Router violations                           0                0
Setup into ``axil_bresp[0]``, SS            +15.8            +15.5 (start +129.8)
Hold into ``axil_bresp[0]``, FF             +17.5            +20.3 (start +58.2)
Setup at SS / hold at FF, whole top         +8.2 / +4.3      +8.2 / +4.3 (as at the start)
==========================================  ===============  ===============

The new cone's inputs come from across the register block. Connected straight to the register outputs,
W1's first route missed setup by 48.3 ps into the changed register, so each input is taken from the
buffered copy of its net nearest the register, and one repair round on the new cells only brought the
path to +15.5 ps. Its slowest input is the ``clk``-domain reset register ``east_rst_n``, one ``clk``
cycle before the ``lite_clk`` edge:

.. code-block:: text

   east_rst_n$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)          1396.4
   rebuffer27340/Y (BUFx3_ASAP7_75t_R)                  1577.2
   bresp_cell_128788/Y (AO32x1_ASAP7_75t_L)             1862.5
   u_regs.axil_bresp[0]$_SDFFE_PP0P_/D                  1863.4   required 1878.9, slack 15.5

The three removed cells are ``_132029_`` (OA33x2), ``_132030_`` (NOR2x1) and ``load_slew17005``
(BUFx2), which signoff/lapis_dpu_eco3.toml excepts from its frozen placement. No clock net changed, and
no cell of release 1.4 moved or was sized. The stage fails, as it must, when it counts a router report
with one violation (``make eco3-gates-fault``), and when the slice's ``map_data`` arcs are 700 ps slower
in its SS view and 400 ps faster in its FF view (``make eco3-gates-timing-fault``, run on W1's build
after release run R10):

.. code-block:: text

   eco gate: setup at SS -432.6 ps (start -432.6 ps)
   eco gate: hold at FF -372.9 ps (start -372.9 ps)

Its gates on moved or sized cells and on clock nets have no planted case.

3. Runs WS1 to WS3: sign-off
============================

WS1 is ``make signoff-level SIGNOFF_CONFIG=lapis_dpu_eco3 SIGNOFF_JOBS=12`` on W1's build, after
``dpu_slice_eco`` had passed in the same build. Every check passed but ``record``, which had no row for
the new configuration:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 537 s
           note: placement: frozen.except allows 3 changes
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lapis_dpu_eco3: run once with --record, and commit it
   SIGNOFF FAIL lapis_dpu_eco3 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Its figures: setup +7.0 ps at SS, hold +4.5 ps at FF, 48 cells added, 3 removed, none resized or moved,
92 nets rerouted, IR drop 1.98%, power 1,205.7 mW, 77,580 cells in the patched synthesis (release 1.4:
+6.6 ps, +4.5 ps, 77,016). While WS1 ran, a committed change to a file under tests/ moved ECO 1's input
hash, and a hand-off build in the same folder made ECO 1, ECO 2 and ECO 3 again with equal content but
new GDS write times, so WS1 read partly the rebuilt files.

WS2 ran the checks that give the recorded figures with ``--record``. It wrote the row, but ``levels``
failed, because no run of the slice's own had judged the rewritten slice GDS, and without it ``power``
counted the slices by their Liberty alone (65.2 mW). WS3 ran ``dpu_slice_eco`` again (SIGNOFF PASS),
then ``--only levels,power,record --record``, which passed ``levels`` and renewed ``power_mw`` to
1,205.7 mW. WS2's rows had been taken out of the working copy once by mistake and were put back line
for line from its output before WS3 ran. The release run signs off the committed row.

4. Own checks on release 1.5
============================

``make eco3-own`` on W1's build (8 minutes) passed every check: reset-X, 12-cycle latency for every
read, the SLVT share (14.63% in the slice, 16.65% over the design), scan through every chain of both
levels, flat timing, the slices' budgets, the random starts, the full frame and the flat clock checks.

==========================================  ===============  ===============
Figure (flat timing)                        Release 1.4      Release 1.5
==========================================  ===============  ===============
Registers, setup at SS                      +22.9            +15.5
Registers, hold at FF                       +8.9             +8.9
Ports, setup at SS, top / both levels       +8.5 / +3.8      +8.3 / +6.1
Ports, hold at FF, top / both levels        +4.3 / +4.5      +4.4 / +4.5
Balance, SS / FF                            +2.6 / +0.2      +2.6 / +0.1
``lite_clk``, SS / FF                       +1.2 / +8.7      +1.3 / +8.8
Chirp table, SS / FF                        +2.5 / -3.1      +2.5 / -3.1
Slices' budgets, worst setup / hold         +4.0 / +3.2      +4.0 / +3.2
==========================================  ===============  ===============

The worst register path is now ECO 3's new path into ``axil_bresp[0]``, which the stage timed at the same
+15.5 ps. The other figures move by up to 0.2 ps, from the extraction that the stage writes again, except
the ports against the both-levels reference: its register lies 2.1 ps after the top's at SS on the new
extraction, against 4.7 ps before.

``make own-handoff own-handoff-fault`` on the same build read release 1.5's hand-off views back (HANDOFF
PASS) and failed on each of the six faulty views, as it must; ``make handoff-changes`` gave the table of
the integration notes, section 2.3.
