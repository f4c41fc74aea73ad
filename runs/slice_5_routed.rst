.. ============================================================================
.. slice_5_routed.rst : the routed slice and its sign-off timing
.. ============================================================================

==========================================
Run S11, S12: routed slice
==========================================

S11 was the first slice routed without violations: synthesis with the margin
of run S4, the memory clocks of run S7's successor (two buffers a pin), the
scan order of run S9 and the bank rows apart as in run S10. The sign-off
command was run on it for slack, electrical rules and clocks, and failed one
item:

::

  FAIL  electrical   12 of 13 items passed, 234 s
          fail port_buffers: 2 ports meet logic with no buffer or pad
          between: rst_n, test_mode
  PASS  slack        36 of 36 items passed, 235 s
  PASS  clocks       10 of 10 items passed, 886 s

Most inputs of the slice go straight to a port register, which the check
accepts. The reset, the clock gates' test enable and six valid and schedule
inputs also reach gates (the reset masks the valids at the pin), and those
eight ports drove them directly. Placement now puts a BUFx4 between each
input that reaches any cell other than a register and its loads, held from
later repairs. S12 is the same flow with those buffers, and the sign-off
command passed all three groups on it:

::

  PASS  electrical   13 of 13 items passed, 218 s
  PASS  slack        36 of 36 items passed, 219 s
  PASS  clocks       10 of 10 items passed, 883 s
  figures: period_ns=0.694 setup_slack_ns=0.018658 hold_slack_ns=0.006768

The flow runs from floorplan to the timing views in about three minutes on
eight threads, detailed routing taking 11 s of it. The figures below are the
flow's own, after extraction, and the sign-off command's.

====================================  ==========  ==========
Figure                                S11         S12
====================================  ==========  ==========
Standard cells (no taps, fill)        38,382      38,073
Standard-cell area (um2)              5,569       5,485
Utilization (cells, taps, macros)     63.3%       63.1%
SLVT share of cells                   20.7%       14.1%
Global route overflow (tracks)        960         630
Tightest gcell at global route        104%        107%
Routed wire (um)                      515,172     518,445
Router violations                     0           0
Flow setup WNS, SS                    +21.7 ps    +20.6 ps
Flow hold WNS, FF                     +4.3 ps     +9.6 ps
Sign-off setup slack, SS              +17.2 ps    +18.7 ps
Sign-off hold slack, FF               +4.2 ps     +6.8 ps
Clock latency, SS (sign-off)          275 ps      264 ps
Clock skew (sign-off)                 16.1 ps     26.3 ps
Port register skew (sign-off)         8.5 ps      18.8 ps
Clock slew, TT (sign-off)             25 ps       25 ps
====================================  ==========  ==========

The routed netlist of both runs was proved equal to the RTL by the
equivalence check. Figures of paths through the banks and the ping-pong
buffer rest on their typical-only views with a 10% derate, and are
estimates. Routing, DRC, LVS, the power grid and IR drop were not run on
these layouts, nor were the slice's views checked against flat timing at
the top. Hold inside the slice has 6.8 ps at FF, against the 4 to 6 ps by
which flat timing at the top has read hold inside a block worse than the
block alone, so the slice's hold must be confirmed in the flat run.
