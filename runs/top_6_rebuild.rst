.. ============================================================================
.. top_6_rebuild.rst : the top rebuilt from the committed scripts
.. ============================================================================

=====================================================
Run TF14: the top rebuilt from the committed scripts
=====================================================

Run TF12 routed the top at +1.4 ps setup at SS. It was made while the top's scripts were still being
edited, and a clean clone of the repository later rebuilt the top from the committed scripts at
-22.7 ps, with 105,444 cells against TF12's 99,645. Run TF14 rebuilt the top once more at commit
1135f6b plus the stage checks and the bump-point fix of the next commit, after adding the stage
checks to every top stage. It gave -21.2 ps and the same cell count on two runs, so the committed
flow repeats itself, and TF12 is not reproduced by it. The scripts changed between the two runs in
placement and routing, and the change that lost the 22 ps was not isolated.

The worst paths of TF14 at SS are below, from ``route_setup_SS.txt``.

.. code-block:: text

   Startpoint: det_rsp_ready (input port clocked by clk)
   Endpoint: u_read_port.valid_copy[0]$_SDFF_PP0_       -21.2   slack (VIOLATED)
   Endpoint: u_read_port.valid_copy[1]$_SDFF_PP0_       -20.6   slack (VIOLATED)
   Startpoint: u_twiddle_gen.g_lane[1].partial_cross[20]$_DFF_P_
   Endpoint: u_twiddle_gen.g_lane[1].high_low[26]$_DFF_P_ -18.5   slack (VIOLATED)
   Endpoint: u_read_port.det_rsp_data[43]$_DFFE_PP_      -17.0   slack (VIOLATED)

The worst is the ``det_rsp_ready`` input into the read port's skid registers, which has the 380 ps
budget of the ``det_`` group and a register 60 to 100 ps later in the tree than TF12's (clk mean at
the registers 628 ps against 585 ps). The twiddle generator's partial-product stage is the first
register-to-register path. Both are listed in signoff/pending with this run's figures.

The table below compares the two runs.

=====================================  ============  ============
Figure                                 TF12          TF14
=====================================  ============  ============
Cells (without taps)                   99,645        105,493
Setup WNS / TNS at SS                  +1.4 / 0      -21.2 ps / -1.0 ns
Hold WNS at FF                         +6.8 ps       +6.1 ps
clk mean at the registers, SS          585 ps        628 ps
lite_clk mean at the registers, SS     656 ps        716 ps
SLVT share                             27.1%         19.4%
Router violations                      0             0
Stage checks (every stage)             not written   all 0
=====================================  ============  ============

The next step is an ECO round on TF14 that sizes the read port's ready fan-out and the twiddle
stage, and a look at the later clock arrival, which costs the input ports most.
