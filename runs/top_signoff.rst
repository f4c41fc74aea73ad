.. ============================================================================
.. top_signoff.rst : first whole sign-off run of the top
.. ============================================================================

=====================================================
Run TS1: whole sign-off of lapis_dpu on layout TF12
=====================================================

The routed top of run TF12 (+1.4 ps setup at SS and +6.8 ps hold at FF in the flow's own extraction),
with the routed slice of run S12 as its hardened block and the slice's passing run S13 beside it, was
given to the sign-off command in full, on 4 cores, from a separate work tree at commit e3c9d5a. Its verdict lines, as far as the run had come when this record was last written, are below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 96 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 108 s
   N/A   antenna      the kit has no antenna rules
   FAIL  structure    5 of 6 items passed, 132 s
   PASS  placement    4 of 4 items passed, 286 s
   FAIL  crossings    1 of 2 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 1070 s
   FAIL  lvs          1 of 3 items passed, 1207 s
   PASS  bench        15 of 15 items passed, 1346 s
   PASS  grid         7 of 7 items passed, 1464 s
   PASS  electrical   13 of 13 items passed, 2251 s
   PASS  parasitics   3 of 3 items passed, 2264 s
   PASS  slack        36 of 36 items passed, 2287 s
   PASS  corners      11 of 11 items passed, 2294 s
   PASS  macros       11 of 11 items passed, 2500 s
   PASS  power        4 of 4 items passed, 2608 s
   FAIL  ir           0 of 2 items passed, 3524 s
   PASS  exceptions   3 of 3 items passed, 3812 s
   PASS  constrained  19 of 19 items passed, 3813 s
   PASS  clocks       16 of 16 items passed, 3814 s
   PASS  sdc          21 of 21 items passed, 3814 s
   FAIL  rtl          5 of 6 items passed, 5975 s
   PASS  routing      6 of 6 items passed, 6384 s
   PASS  gatesim      22 of 22 items passed, 6556 s

The failures and what followed them are given below. Run TS2 repeated the failed structure, crossings
and LVS checks with ``--only`` on the layout of run TF14, built by the committed flow from the frozen
RTL, after the fixes.

=============  ==================================================  ==========================================
Check          TS1 finding                                         Fix and TS2 result
=============  ==================================================  ==========================================
structure      AXI4-Lite byte address bits 1 and 0 unread          listed under [[allow]] with the reason; PASS
crossings      scan_in asynchronous in func mode (setup false      listed as a static crossing; PASS
               path) into the slices' scan pins
lvs            slice cell in the top's GDS unlike its own GDS      GDS merge stores each kit cell once; PASS
ir             VSS 3.68% (25.7 mV) at u_slice_1, limit 2.4%;       bump points kept on their straps; the drop
               a VDD feed point beyond its strap                   stays open in signoff/pending
rtl            u_map_unit.pop_last and u_frame_input.rfft_tready   TF12 predates the freeze; TF14's routed
               differ from the RTL                                 netlist is proved equal to the frozen RTL
=============  ==================================================  ==========================================

The static drop was computed with every slice instance at its own sign-off power, 142.6 mW, which is
the sign-off command's default for a hardened block, and with the bump feed points of
``signoff/lapis_dpu.bumps.toml``. It confirms the second review's case C1: the slices' current through
the top's grid takes the top past its share. Timing through the memories rests on their typical-only
views and is an estimate.

The mutants and DRC checks and the levels, goals and record checks had not finished when this record
was last written, after about 2 hours and 15 minutes of the run; the lines above are those that had.

Run TS4: whole sign-off of lapis_dpu on layout TF18, stopped
============================================================

Run TS4 gave the routed top of run TF18 (record top_9_power_grid.rst) to the sign-off command in
full, on 8 cores, from a separate work tree at commit dd32df8, with the slice's passing run S14
beside it. It was stopped after 20 minutes, once its slack check had failed, so that the fix could
be made and the whole run started again on the mended layout (TS5). The checks that had finished
are below; the others (routing, IR, power, gate-level simulation, mutants, DRC, LVS, levels, goals,
record and the timing constraint checks) did not run to the end.

.. code-block:: text

   PASS  size         2 of 2 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  bench        15 of 15 items passed, 149 s
   PASS  placement    4 of 4 items passed, 268 s
   PASS  crossings    3 of 3 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  grid         7 of 7 items passed, 535 s
   FAIL  rtl          7 of 8 items passed, 1064 s
         fail pending/registers: nothing fails under the pending row lapis_dpu:rtl:registers: remove the row
   PASS  electrical   13 of 13 items passed, 1096 s
   FAIL  slack        34 of 36 items passed, 1109 s
         fail hold/func/FF: -0.001107 ns (at least 0), det_req_valid to u_read_port.req_valid_in$_SDFF_PP0_/D
   PASS  corners      11 of 11 items passed, 1112 s
   PASS  macros       11 of 11 items passed, 1174 s

The RTL check proved TF18's netlist against the frozen RTL, so the pending row of TS1's mismatch
had gone stale (it was removed at commit c923005, after TS4 had started). Setup passed at SS with
+5.7 ps (``det_req_addr[7]``), 3.2 ps above the flow's own figure. Hold at FF missed by 1.1 ps on
``det_req_valid``, which the flow read at +5.4 ps: the ECO stage had taken a hold buffer off that
path, and sign-off's port reference (the register nearest the mean clock arrival,
``u_map_unit.fifo_data[856]``, picked with its own extraction) lay 6.5 ps away from the flow's on
that path. The ECO now keeps a 12 ps hold margin on paths from input ports (run TF19: 46 buffers
taken off instead of 63, hold at FF +5.8 ps in the flow).

Run TS5: whole sign-off of lapis_dpu on layout TF19
===================================================

Run TS5 gave the routed top of run TF19 (TF18's routed database through the ECO stage of commit
754cacd) to the sign-off command in full, on 8 cores, from a separate work tree at that commit, with
the slice's passing run S14 beside it. Every check that had finished when this record was written
passed, except the IR check, which failed only on its two pending rows:

.. code-block:: text

   PASS  lock, size, coverage, design, structure, bench, placement, crossings, equiv, grid
   PASS  macros       11 of 11 items passed, 1152 s
   PASS  rtl          7 of 7 items passed, 1238 s
   PASS  gatesim      22 of 22 items passed, 1312 s
   PASS  electrical   13 of 13 items passed, 1409 s
   PASS  slack        36 of 36 items passed, 1419 s
   PASS  power        4 of 4 items passed, 1743 s
   PASS  mutants      2 of 2 items passed, 1856 s
   PASS  exceptions, constrained, clocks, sdc (2815 s)
   PASS  lvs          7 of 7 items passed, 3219 s
   FAIL  ir           2 of 4 items passed, 3504 s
         fail pending/drop/VSS: nothing fails under the pending row lapis_dpu:ir:drop/VSS: remove the row
         fail pending/drop/VDD: nothing fails under the pending row lapis_dpu:ir:drop/VDD: remove the row
   PASS  routing      6 of 6 items passed, 6146 s

Setup at SS is +3.5 ps (det_req_addr[2] into the read port) and hold at FF +1.9 ps
(det_rsp_ready into u_read_port.valid_copy[0]). The static drop is 1.80% (12.6 mV) on VDD at
u_slice_7 and 1.98% (13.9 mV) on VSS at u_slice_1, against the top's 2.4% share, with 1.21 W
in all and a mean drop of 0.8 mV; the estimate of run TI4 was 1.83%. The IR rows left the pending
list once these figures were read. The memories' power rests on their typical views and the
project's per-macro figures, so the drop is an estimate.

The DRC check runs the flow's KLayout deck on 951 windows of 10 um (a fifth of the die), and had
finished 292 of them after about 90 minutes, so it needs about five hours on this machine. The DRC,
levels, goals and record checks had not finished when this record was written, and the run has no
verdict. In the 292 windows done, the deck found these rules broken that a stock block
does not break, all in the spine:

================  =======  =======  ===========================================================
Rule              Markers  Windows  Where
================  =======  =======  ===========================================================
V6.S.1-2-3        105,129  292      V6 arrays of the core grid's M2 to M7 via stacks
GCUT.AUX.1        694      165      gate cut without gate at the edges of decap fill cells
M4.W.5            150      59       signal wires
M4.S.2            78       3        signal wires
V1.M2.EN.2        42       25       vias onto M2 of signal wires
M2.A.1, M3.A.1    35       24       short signal wires
M5.W.5, M6.W.5    34       16       signal wires
M7.W.5            2        1        a signal wire
M2.S.2, M2.S.6    6        6        signal wires
================  =======  =======  ===========================================================

They are the next work on the top. The core grid's stacks from M2 to M7 use a V6 array of eight cuts
34 nm apart (``via6_7_544_36_1_8_66_66`` in the DEF), where the deck wants 45 nm; that connect needs
the 0.078 um cut pitch that the M6 to M7 vias over the slices already have. The gate-cut markers lie
at the edges of decap fill cells, and the rest are on signal wires of the router. The slice's own DRC, on its own GDS,
passed in run S14.

Trial TF20: the V6 cut pitch of the core grid's stacks
======================================================

Trial TF20 rebuilt the top from the floorplan with one change to flow/lapis_dpu/pdn.tcl, not
committed: ``add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078``. The stack's V6 array
became ``via6_7_544_36_1_7_78_78`` (seven cuts, 46 nm apart), and the V2 to V5 arrays of the stack
went to the same 78 nm pitch. The flow met setup at +2.0 ps at SS and hold at +5.7 ps at FF with
no router violation, and flat timing passed everywhere (ports +4.9 ps setup at SS, +1.1 ps hold at
FF), but the clock tree came out 29 ps later than TF19's (mean 619.9 ps at SS), and the slice budgets
then missed in three placements (``u_slice_5`` hold -12.3 ps at SS and -3.9 ps at FF, ``u_slice_6``
and ``u_slice_7`` setup -4.5 and -1.9 ps at SS). The flat port paths and the slice budgets both lie
within the spread that a rebuild of the tree brings, so the change is to be taken up together with a
fix that holds the slices' clock arrival against the top's, and with a whole sign-off run. It was not
given to sign-off.

Layout TF21: the stack's V6 arrays drawn again on the routed database
=====================================================================

Layout TF21 is TF19's routed database (commit 754cacd's flow, rebuilt by ``make top-route`` on
another machine of the same kind at 8 threads: the route stage gave TF19's figures again, +2.49 ps
setup at SS, +5.8 ps hold at FF, 102,325 cells) taken through the ECO stage of commit 79143d3. That
stage now draws each V6 array of the core grid's M2 to M7 stacks again after its timing edits:
39,016 arrays of ``via6_7_544_36_1_8_66_66`` (eight cuts 34 nm apart) became
``via6_7_544_36_1_6_78_78`` (six cuts 46 nm apart), centred in the same M6 and M7 rectangles.

- A first version kept seven cuts at the 78 nm pitch, which needs M6 3 nm longer at each end of the
  array. The router's check then found 78,032 rect-only faults on M6: the longer M6 piece and the
  stack's V5 landing no longer joined into rectangles. With six cuts both metal shapes stay as they
  were, and the router's check finds no violation.
- Trial TP1 made the same change to the grid at the floorplan, ahead of placement, and ran the
  placement stage at 8 threads. The placement was not TF19's: 91,529 cells against 91,389, setup
  -52.8 ps at SS against -55.5. A change of the grid's cuts ahead of placement therefore moves
  everything after it, as in trial TF20, and the change is made on the routed database, where it
  moves no cell and no signal wire. The stack's single V5 cut is unchanged, so the stack carries its
  current as before.
- Timing is TF19's: the ECO stage reads +2.49 ps setup at SS and +5.8 ps hold at FF, with 0 router
  violations.

Before the whole run, the flow's KLayout deck was run by hand, as a diagnosis and not as a check of
the project, on windows of 10 um cut from TF21's GDS in the way the sign-off command cuts them (every
shape that touches the window and 0.6 um around it, without the nearest tap that the command adds
for the latch-up rule). On 536 of the spine's 970 windows (the run was stopped there, once the
whole run TS6 had reached its own DRC check) it found no rule beyond those
that stock blocks break, apart from ACTIVE.LUP.1, which comes from the missing tap, and M4.W.3 on the
chirp table's own 96 nm M4 supply pins, which the command counts as the macro abstract's own.
V6.S.1-2-3, GCUT.AUX.1 and the signal-wire classes of run TS5 were not found.

Run TS6: whole sign-off of lapis_dpu on layout TF21
===================================================

Run TS6 gave layout TF21 to the sign-off command in full, on 10 cores, with ``--record``, in the
build folder of commit a78647f, after the slice's passing run S15 in the same folder. It took 63
minutes (the DRC check, on 951 windows, ended last) and gave SIGNOFF PASS, the top's first:

.. code-block:: text

   PASS  lock, size, coverage, structure, design, bench, placement, crossings, equiv, grid
   PASS  macros       11 of 11 items passed, 756 s
   PASS  rtl          7 of 7 items passed, 769 s
   PASS  electrical   13 of 13 items passed, 859 s
   PASS  parasitics   3 of 3 items passed, 861 s
   PASS  slack        36 of 36 items passed, 868 s
   PASS  corners      11 of 11 items passed, 870 s
   PASS  gatesim      22 of 22 items passed, 908 s
   PASS  power        4 of 4 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1179 s
   PASS  lvs          7 of 7 items passed, 1247 s
   PASS  exceptions, clocks, constrained, sdc (1740 s)
   PASS  ir           2 of 2 items passed, 2322 s
   PASS  routing      6 of 6 items passed, 3066 s
   PASS  drc          3 of 3 items passed, 3802 s
         note: the deck ran on 951 of the die's 4753 windows; --seed draws others
         note: 2470110 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lapis_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +3.5 ps and hold at FF +1.9 ps, as in TS5 (the ECO stage's new V6 arrays move no
signal wire). The static drop is 1.80% (12.6 mV) on VDD and 1.98% (13.9 mV) on VSS against the
top's 2.4% share, with 1.21 W in all; the six-cut V6 arrays left both figures where TS5 read them.
The power and the drop rest on the memories' typical views and the project's per-macro figures,
and are estimates. The 17 figures went to ``runs/signoff.csv`` (commit e7837a9), so that later
runs compare against them.

The DRC classes that the TS5 record lists beside V6.S.1-2-3 (GCUT.AUX.1, M4.W.5, M4.S.2,
V1.M2.EN.2, M2.A.1, M3.A.1, M5.W.5, M6.W.5, M7.W.5, M2.S.2 and M2.S.6) were counted by hand from the
windows' raw KLayout reports while TS5 was running, and the check itself never judged them. The
raw reports of TS6 hold them again (GCUT.AUX.1 275 times in the first 124 windows), but the check's
list of counted markers, ``drc/violations.txt``, holds only the 16 stock rules. Each window is cut
with a margin of 0.6 um, and the check counts only markers that touch the window itself and do
not lie in a black box's pins. One sample was traced: the gate-cut marker at (508.41, 271.73) um
lies in window 51's margin, left of the window, where an XOR2x2 cell's gate-cut shape (508.410 to
508.464 um) reaches into the cut region and the gate that it covers (508.427 to 508.447 um) does
not. The TS5 figures of those classes were therefore
no faults of the layout; only V6.S.1-2-3, which the check counts in every window, was one.
