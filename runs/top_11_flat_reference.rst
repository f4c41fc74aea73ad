.. ============================================================================
.. top_11_flat_reference.rst : flat timing closed on the top's ports
.. ============================================================================

=====================================================================
Runs TF24 and TF25: the slices' budgets and the flat port reference
=====================================================================

Flat timing across both levels missed on the top's input ports after the clock work of run TF23
(runs/top_10_clock_balance.rst). Three attempts at the cause were allowed; these are the second and
third. Figures are in ps, at SS for setup and FF for hold unless named.

1. Run TF24: the slices' budgets through a full ECO stage
=========================================================

Run TF24 is both levels built from clean at commit 86298b0 (8 threads), the first full run of the
ECO stage's budget targets (flow/lapis_dpu/budgets.tcl). Its clock figures equal TF23's: the slices'
registers lie +4.8 ps (SS) and +3.1 ps (FF) from the top's, ``lite_clk`` +1.6 and +9.1 ps from its
``clk`` registers.

- ECO stage: 2,920 slice inputs held to their budgets, 6 over them before repair and 0 after; 11
  delay buffers on slice outputs short of their hold budget (u_slice_0 ``bank_rsp_data[0]`` -3.3 to
  +23.3 ps at SS); 92 hold buffers removed; setup +0.5 ps, hold +5.1 ps.
- ``own-slice-budgets``: PASS in all eight placements (worst setup +3.6 ps in u_slice_7 on
  ``twid_data[39]``, worst hold +3.0 ps at FF in u_slice_7 on ``map_data[31]``). The four budget rows
  left the pending list.
- ``own-flat-timing``: registers +22.9 ps setup and +8.9 ps hold; input ports -3.1 ps at SS on 10
  endpoints (``rfft_tdata[5]`` into ``u_frame_input``), LISTED.

The worst port path runs from the pin through the input buffer and seven hold buffers (236 ps at SS)
to its register, which is clocked 563.1 ps (early, SS) against a reference of 638.6 ps (late). The top's
own session met the same path by +0.5 ps. The difference is the reference: the constraints count the
port delays from the register nearest the mean arrival over every ``clk`` register, which in the top's
session are its 17,893 registers and in the flat session also the slices' 47,392, whose mean lies 4.8 ps
later. Recomputed from the measured insertion, the flat mean lies +3.5 ps (SS) and +2.3 ps (FF) from the
top's, against 3.6 ps between the two sessions' slack on that path.

2. Run TF25: repair under the flat reference
============================================

Commit 3186fde has the ECO stage set each ``clk`` port delay a second time with ``-add_delay``, moved by
that offset (and a 2 ps guard where a later reference binds), before it picks hold buffers to remove and
before repair on the extracted routes; the constraints' own delays are set again afterwards. Run TF25
is the top built again from its clock tree stage at that commit, 8 threads.

- ECO stage: 127 hold buffers removed (the input paths' hold slack allowed them), 0 slice inputs over
  budget; ports under both references after repair: input setup +0.5 ps at SS (with the guard),
  output hold +68.4 ps (SS) and +28.1 ps (FF); the stage's setup +6.0 ps, hold +4.5 ps, cell area
  14,859.0 um2, no router violation.
- ``own-flat-timing``: PASS with no listed row. func SS: registers +22.9 ps, ports +2.39 ps setup;
  registers +25.4 ps, ports +13.24 ps hold. func FF: hold +8.9 ps, ports +5.92 ps. shift mode meets
  the same hold figures.
- ``own-slice-budgets``: PASS, the same figures as TF24.
- Sign-off command on TF25, ``--only slack,electrical,clocks`` (run TQ1): all three PASS, setup
  +6.8 ps, hold +4.7 ps.
- ``make handoff``, ``own-handoff`` (PASS), ``own-handoff-fault`` (fails on each of the six faulty
  views, as it must) and ``make handoff-crossings`` (section 4.1 of the Lapis-DPU integration notes).

The flat port row left the pending list. The clock tree stage's two flow-gate rows left it too, since
that stage now meets setup (+1.8 ps) and hold (+2.2 ps); placement on ideal clocks reads -24.1 ps and
stays listed.

3. What was not done
====================

- The slices' trims after the tree leave u_slice_4, u_slice_6 and u_slice_7 on their leaves, 7.7 to
  14.7 ps late at the clock tree stage's estimate, because a tap one level up brings them further from
  the top's mean than they are. A tap one level up with delay buffers after it was not tried. The
  balance between the levels stays at +4.8 ps (SS), within 5 ps by 0.2 ps.
- The chirp table's clock arrival is not checked by the flow (+17.0 ps at SS, +7.6 ps at FF against the
  283 registers that it exchanges data with, on TF25).
