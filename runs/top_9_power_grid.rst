.. ============================================================================
.. top_9_power_grid.rst : the top's static IR drop and its grid
.. ============================================================================

===================================================
Runs TS3, TI1 to TI4 and TF18: the top's power grid
===================================================

1. Drop on layout TF14
======================

Run TS3 gave the routed top of run TF14 to the sign-off command's ``ir`` check alone (``--only ir``,
2 cores, 93 minutes, most of it in the workload's gate-level activity). It read both rails, now
that every bump feed point lies on its strap:

.. code-block:: text

   fail drop/VDD: 3.654 % (at most 2.4), 25.6 mV at u_slice_6 (849.12, 382.974)
   fail drop/VSS: 3.6771 % (at most 2.4), 25.7 mV at u_slice_1 (118.752, 101.52)
   Total power 1.21 W, average IR drop 1.07 mV

The mean drop is 1.07 mV, so the grid as a whole is far inside its share. The worst points are the
centres of the slices, where the solver draws each slice's 142.6 mW from its M6 supply pins. From
there the current runs along the slice's 0.288 um M6 straps to the top's M7 straps, which crossed
them only every 8.64 um per rail, and then through M8 and M9 to the nearest bump. The slices whose
centre lies farthest from a bump of the rail are the worst: ``u_slice_6`` and ``u_slice_7`` lie 24 um
from the VDD bumps at x = 825 and 875 um, ``u_slice_1`` 19 um from the VSS bumps at x = 100 um, while
``u_slice_0`` lies 6 um from a VDD bump and read 15.6 mV. A whole run on TF14 (TS3 proper) was started
beside it and stopped after 15 minutes, so that the machine could take the layout runs. None of its
checks is taken as a result.

2. Grid candidates
==================

Runs TI1 to TI4 are static solves in OpenROAD (``analyze_power_grid``) of the top's floorplan alone,
with the eight slices drawing 142.6 mW each and no other cell, the VDD bump points of the sign-off
configuration, and the sheet and via resistances that the sign-off run used (0.38 ohm a square on
M6, 0.401 on M7 to M9, 8.2 ohm a cut on V6 and V7, 6.3 on V8). They are estimates made to choose the
grid, and the figure that counts is sign-off's on the routed layout. TI1 reproduced TS3's VDD figure.

======  ==============================================================  =========  ==========
Run     Grid                                                            Worst      Share
======  ==============================================================  =========  ==========
TI1     as in TF14: M7 every 8.64 um per rail, M8 and M9 1.6 um wide     25.6 mV    3.65%
TI2     M7 over the slices every 2.16 um per rail, 0.544 um wide        16.8 mV    2.40%
TI3     M7 over the slices every 1.08 um per rail, 0.288 um wide        15.4 mV    2.19%
TI4     TI3, and M8 and M9 2.0 um wide at the same 6.4 um pitch         12.8 mV    1.83%
======  ==============================================================  =========  ==========

M7 carries no signal over the slices (no M7 signal wire crossed a slice in TF14), so the slices'
own grid takes M7 there, with vias to every crossing of the slices' M6 pins and to M8. The core
grid's M7 straps stay as they were over the spine and the channels, where signals use M7. The bumps
and their 50 um pitch are the SoC's, and the 0.6% and 2.4% split stays. TI4's grid went into the
flow (flow/lapis_dpu/pdn.tcl), and the bump points did not move, since they lie on the strap centre
lines.

3. Routed layout TF18
=====================

TF18 is the top rebuilt by ``make top-route`` with that grid, at commit 04a2360. The grid
changed the placement little (setup -55.5 ps at SS after placement, against -55.1 ps in TF16), and
the clock tree came out 83 ps earlier than TF16's at SS (registers' mean 590.6 ps, slice pins
345.4 ps). The routed figures are in the run table. Sign-off's drop on TF18 is that of the whole
top run TS4 (record top_signoff.rst).
