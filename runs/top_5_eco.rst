.. ============================================================================
.. top_5_eco.rst : timing ECO on the routed top
.. ============================================================================

=========================================
Run TF13: timing ECO on the routed top
=========================================

TF13 is an ECO on the routed database of TF12 (record top_4), made by ``make top-eco``, which runs
flow/lapis_dpu/eco.tcl on final.odb and writes eco.odb, eco.def, eco.v, eco_SS/TT/FF.spef and
eco.gds. It mends the two misses that the project's own flat checks still reported on TF12, with
the routed slice of 10:11 linked as its netlist in every placement.

1. Cause
========

The flat timing run read -2.2 ps of setup on the ``det_rsp_data`` outputs at SS, where the top alone
reads +1.4 ps on the same path. The port budgets count from the register nearest the mean clock
arrival, and in the flat design that mean also takes in the slices' registers, so the reference
lies about 4 ps later for the outputs.

::

   Startpoint: u_read_port.det_rsp_data[5]$_DFFE_PP_
   Endpoint: det_rsp_data[5] (output port clocked by clk)
                     1244.4 ^ u_slice_4/u_engine.g_lane[2].u_lane.u_cmul.ii_part[2][10]$_DFF_P_/CLK
                       -2.2   slack (VIOLATED)

The slice budget check found hold at SS under the slice's 0 ps output minimum in four placements,
on slice outputs that go straight to a register of the spine port beside the slice. The top's own
timing reads about 60 ps of hold slack on the same paths, because the slice's timing view counts
its whole clock latency into clock-to-output, so no repair of the top could see them. A per-pin
measurement in the flat run gave 23 capture pins within 4 ps of the budget, seven of them below it.

::

   u_slice_3/bank_rsp_data[30]  hold -4.2  u_spine_port_3.u_stage_9.data_out[30]$_DFF_P_/D
   u_slice_5/scan_out[3]        hold -2.9  u_spine_port_5.u_map_stage.control_out$_SDFF_PP0_/SI
   u_slice_7/scan_out[3]        hold -1.9  u_spine_port_7.u_map_stage.control_out$_SDFF_PP0_/SI
   u_slice_2/bank_rsp_data[59]  hold -1.8  u_spine_port_2.u_stage_9.data_out[59]$_DFF_P_/D

2. Fix
======

The ``det_`` outputs were timed in the ECO session against a budget 6 ps tighter and repaired by
cell size and threshold only, so that the hold buffers on those paths stayed. One endpoint missed
the tighter budget, and one threshold swap mended it (``_083109_``, INVx1 from R to L). Each of the
23 capture pins then got a BUFx2_ASAP7_75t_R ahead of its D or SI pin, placed at its register.
Every other cell was LOCKED while the legalizer ran and PLACED again after it, and fill was taken
out only within 6 um of the new and resized cells (4,762 fill cells) and put back after. The wires
of the 48 nets on those cells were removed, the global route updated incrementally, and the
detailed router took three passes to clear three M2 spacing markers.

::

   eco: 24 new or resized cells
   [INFO DRT-0199]   Number of violations = 0.

The capture pins are named in the script, from the flat measurement on TF12. A top that is built
again needs that measurement again before the ECO is run on it.

3. Results
==========

The table compares TF12 with TF13. Top figures are the layout tool's on extracted parasitics; flat
figures are those of ``make own-flat-timing`` and ``make own-slice-budgets``, run on the ECO's
netlist and SPEF with an empty pending list.

==================================  =============  =============
Figure                              TF12           TF13
==================================  =============  =============
Top setup WNS, SS                   +1.41 ps       +1.41 ps
Top hold WNS, SS                    +13.33 ps      +13.33 ps
Top hold WNS, FF                    +6.81 ps       +6.81 ps
Cells (without taps)                99,645         99,668
Standard-cell area                  14,815.9 um2   14,817.6 um2
Router violations                   0              0
Flat port setup WNS, SS             -2.2 ps        +6.9 ps
Flat port hold WNS, SS              +6.6 ps        +9.6 ps
Flat port hold WNS, FF              +2.3 ps        +2.3 ps
Flat register setup WNS, SS         +1.4 ps        +1.4 ps
Flat register hold WNS, FF          +9.6 ps        +9.6 ps
Slice budget hold, SS (worst)       -4.2 ps        +4.0 ps
Slice budget hold, FF (worst)       +3.6 ps        +3.6 ps
==================================  =============  =============

The worst flat port path after the ECO is an input (``det_req_addr[13]``, +6.9 ps), and every
``det_rsp_data`` output lies above it. Part of that gain may come from a change of the flat reference
register, which the new parasitics can move. The stage checks of the ECO were all 0, and the flow
gate passed:

::

   $ python3 scripts/flow_gate.py build/flow4 lapis_dpu eco
   PASS lapis_dpu eco: 0 unlisted misses, 0 listed

4. Not checked
==============

The sign-off command was not run on the ECO's files, and the ECO's netlist was not proved equal to
the RTL. The sign-off configuration still names final.odb, final.def and final.gds.
