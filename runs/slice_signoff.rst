.. ============================================================================
.. slice_signoff.rst : first whole sign-off run of the slice
.. ============================================================================

==============================================
Run S13: whole sign-off of dpu_slice, recorded
==============================================

The routed slice of run S12, rebuilt with the stage checks of commit e5de7c7 (setup +11.4 ps at SS
and hold +9.5 ps at FF in the flow's own extraction), was given to the sign-off command in full, on 6
cores, with ``--record``. It took 30 minutes and gave SIGNOFF PASS. The figures went into
``runs/signoff.csv``, which the record check compares with later runs.

An earlier whole run on the same layout, from a separate work tree, had failed only the record
check, because ``runs/signoff.csv`` did not exist yet, and could not compare the lock from there.

The verdict lines are below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 283 s
   PASS  crossings    2 of 2 items passed, 423 s
   PASS  parasitics   3 of 3 items passed, 508 s
   PASS  electrical   13 of 13 items passed, 511 s
   PASS  slack        36 of 36 items passed, 512 s
   PASS  corners      11 of 11 items passed, 513 s
   PASS  power        3 of 3 items passed, 541 s
   PASS  bench        15 of 15 items passed, 604 s
   PASS  rtl          7 of 7 items passed, 895 s
   PASS  macros       11 of 11 items passed, 906 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  routing      6 of 6 items passed, 1117 s
   PASS  exceptions   3 of 3 items passed, 1260 s
   PASS  constrained  19 of 19 items passed, 1260 s
   PASS  clocks       10 of 10 items passed, 1260 s
   PASS  sdc          20 of 20 items passed, 1261 s
   PASS  gatesim      24 of 24 items passed, 1326 s
   PASS  mutants      2 of 2 items passed, 1724 s
   PASS  drc          3 of 3 items passed, 1786 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures of the run are given below.

=========================  ==============
Figure                     Value
=========================  ==============
Synthesized cells          32,323
Placed cells               38,073
Die area                   45,854 um2
Utilization                63.1%
Setup slack (SS)           +10.0 ps
Hold slack (FF)            +6.3 ps
Clock latency              265 ps
Clock skew                 25.7 ps
Port skew                  18.3 ps
Power (workload)           142.6 mW, of which macros 130 mW (estimate)
Static IR drop             0.39% (limit 0.6%)
Router violations          0
DRC markers not judged     60,838, in the 11 rules that stock blocks break too
=========================  ==============

Not checked by this run: timing through the memories rests on their typical-only views with a 10%
derate, so it is an estimate; the DRC deck ran on 96 of the die's 480 windows; LVS traced metal to
the cells' pins and extracted no device, as the kit has no LVS deck; equivalence and the RTL match
hold with scan_en at 0, and the scan outputs were not compared (the scan shift check covers them).
One mutant (15, m0_valid in the map stage's busy term) survives; 29 of 30 were caught.

Run S14: the slice again under the outline goal
================================================

The locked limits gained a goal on the die area at the outline of the freeze (at most 45,860 um2).
The slice's GDS was merged again with the merge script's fix of run TS2, and the whole sign-off was
run once more, on 6 cores, at commit e90e210, from a separate work tree. It took 48 minutes and gave
SIGNOFF PASS, with figures equal to those of S13, so ``runs/signoff.csv`` did not change. The goal
check passed at 45,854 um2. This is the run that the top's levels check reads.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2464 s
   PASS  drc          3 of 3 items passed, 2872 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=32323 die_area_um2=45854 core_area_um2=44846 cell_area_um2=5485 power_mw=142.56
            period_ns=0.694 setup_slack_ns=0.010022 hold_slack_ns=0.006321
   SIGNOFF PASS dpu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run S15: the slice rebuilt on a new machine
===========================================

The build folder of a new machine of the same kind started empty, so the slice was built again by
``make slice slice-route`` at 8 threads from commit 66441ad and given to the whole sign-off run on 6
cores (``make signoff-level SIGNOFF_CONFIG=dpu_slice``), beside the top's rebuild. The layout came out
as S14's (cell area 5,485 um2, setup +11.35 ps at SS and hold +9.5 ps at FF in the flow), and the run
took about 35 minutes. It gave SIGNOFF PASS with S14's figures, and the record check compared all 14
figures with ``runs/signoff.csv``. This is the run that the top's levels check reads in run TS6.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1205 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=32323 die_area_um2=45854 core_area_um2=44846 cell_area_um2=5485 power_mw=142.56
            period_ns=0.694 setup_slack_ns=0.010022 hold_slack_ns=0.006321
   SIGNOFF PASS dpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
