.. ============================================================================
.. slice_1_synth_margin.rst : synthesis margin for the slice's placement
.. ============================================================================

==========================================
Run S3, S4: synthesis margin for placement
==========================================

The slice left synthesis with every path at about zero margin. The synthesis
estimate reported the clock of 694 ps met with 5 ps to spare, and placement
began its setup repair 223 ps and 90 ns of total negative slack behind, on
1,612 endpoints. The repair closed to +10.6 ps only after rebuilding much of
the netlist, and the earlier build of the same RTL had placed at -17.8 ps.

The cause is in the estimate that synthesis builds by. It applies none of the
SDC's derates, so every path was built for a period that the sign-off's 5%
late derate on cells and nets takes back, and it keeps nothing for what the
clock tree, routing and hold repair add later. The synthesis script now gives
the estimate the 5% derate and aims at 95% of the period (35 ps), both as
settings of the script. The RTL is unchanged.

The figures below are at the end of placement, with an ideal clock, at SS.

=================================  ===============  ===============
Figure                             S3 (before)      S4 (after)
=================================  ===============  ===============
Synthesized cells                  31,361           32,438
Synthesized area (um2)             26,768           26,859
Synthesis estimate, spare time     5 ps             14 ps
SLVT share after synthesis         16.5%            22.5%
Setup repair, start WNS            -222.9 ps        -255.8 ps
Setup repair, start TNS            -90.3 ns         -41.3 ns
Setup repair, failing endpoints    1,612            1,037
Placed WNS (SS)                    +10.6 ps         +24.1 ps
Placed standard-cell area (um2)    5,421            5,421
=================================  ===============  ===============

The start WNS is set by the writes to the far banks' data pins, which are
long wires and no matter of synthesis. The total negative slack and the
endpoint count, which the logic sets, fell by half and by a third. Placement
met the clock with 24 ps after repair, against the 30 to 50 ps sought: the
repair stops once every endpoint meets, so the placed figure shows what it
aimed at as much as what synthesis left. After the clock tree and its repair
the slice met setup with +14.6 ps, and after routing with +21.7 ps (run S11).

A lower aim was not tried. The later runs in this series all build on S4.
