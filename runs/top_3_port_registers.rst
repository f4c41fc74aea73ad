.. ============================================================================
.. top_3_port_registers.rst : port and reset registers held beside their pins
.. ============================================================================

================================================
Run TF7 to TF9: port registers beside their pins
================================================

These runs use the routed slice's own views (insertion delay 185 to 275 ps at SS and 128 to 167 ps
at FF) and the default build folder. With the unit regions gone (record top_2), the units at the
ends drifted towards the centre. In TF7 only 236 clk registers stood within 160 um of the east
edge, and the worst placed path ran from det_rsp_ready through twelve repeaters to the read port:

::

      380.0  380.0 v input external delay
       15.0  390.6 v det_rsp_ready (in)
      ...
       35.7  835.0 ^ load_slew17656/Y (BUFx6f_ASAP7_75t_SL)
       10.0  845.1 ^ u_read_port.valid_copy[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                                      -214.8   slack (VIOLATED)

TF8 holds only the port registers in a region: the first register behind each input and the last
ahead of each output of the ``rfft_`` group on the west edge and of the ``map_``, ``det_`` and ``axil_`` groups on
the east edge, found by tracing the ports' fan-out and fan-in. Each strip spans the spine's height
and ends where the spine port of the outer pair begins (68 and 234 registers). The read port's
registers then stayed at the east edge, and the worst paths were those of the raw rst_n, which in
that netlist still reached the port registers at both ends (-292 ps behind the tree, from a pin
budget that leaves about 200 ps once the clock's 5% derates are counted).

TF9 takes the RTL in which rst_n passes one register beside its pin and then one register for each
region. A fourth region holds that register at the top of the clock channel, within 20 um of the
pin, so the region copies take a whole cycle from there. The table gives the figures at SS (hold at
FF); TF7 stopped during the tree, TF8 after it.

==========================  ===========  ===========  ===========
Figure                      TF7          TF8          TF9
==========================  ===========  ===========  ===========
Port register regions       none         strips       strips, reset
Placed setup WNS            -214.8 ps    -214.8 ps    -89.0 ps
Placed setup TNS            -17.4 ns     -8.9 ns      -8.1 ns
Tree setup WNS              --           -292.3 ps    -102.8 ps
Tree setup TNS              --           -13.8 ns     -14.9 ns
Tree hold WNS, FF           --           +0.8 ps      +1.0 ps
clk mean at registers       722.2 ps     745.4 ps     704.6 ps
clk skew at registers       24.2 ps      31.0 ps      24.2 ps
==========================  ===========  ===========  ===========

After the tree of TF9 the worst paths lay inside units: a partial-product sum in the correction
unit's multiplier (-103 ps) and beat_taken to rfft_tready and to the sequencer's state in the frame
input (-97 ps and -94 ps). Global routing and repair followed (record top_4).
