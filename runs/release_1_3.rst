.. ============================================================================
.. release_1_3.rst : the release run of Lapis-DPU 1.3
.. ============================================================================

=====================================
Run R5: release 1.3 at commit e5253f1
=====================================

Release 1.3 is release 1.2 with ECO 1, the map's magnitude at alpha = 15/16 and beta = 15/32
(Lapis-DPU specification, section 6.7), made on release 1.2's routed databases (eco/README.rst,
runs/eco_1_magnitude.rst). Release 1.2's RTL, constraints and layout scripts are unchanged.

1. Run R4, stopped
==================

Run R4 was the same command at commit b22d987. Its top's sign-off run failed in three checks (grid,
macros and ir, on VSS) because the operating system stopped their layout session for want of memory
(``Out of memory: Killed process ... (openroad.bin) ... anon-rss:8477152kB``): a CI rehearsal was run on
the same 48 GB machine at the same time. Its builds and the slice's sign-off had passed. R4 was stopped
during the slice ECO's sign-off and started again from a fresh clone as run R5, with nothing else on
the machine.

============================  ======  ========
Step                          R4      Time, s
============================  ======  ========
build-dpu_slice               PASS    69
build-lapis_dpu               PASS    493
build-eco                     PASS    51
signoff-dpu_slice             PASS    475
signoff-lapis_dpu             FAIL    3,441
signoff-dpu_slice_eco         --      stopped
============================  ======  ========

2. Run R5
=========

Run R5 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from a fresh clone of commit
e5253f1 in a folder where the sign-off command finds the locked limits, so that the lock check of each
configuration was judged (PASS in all four), with ``build/`` a link to an empty folder, on a 15-core
machine of the project's kind with nothing else running. It rebuilt release 1.2's levels from clean at
8 threads, made the ECO on them, ran the sign-off command with ``--release`` on both levels and on both
ECO configurations, ran the own checks on release 1.2's routed netlists and again on the ECO'd design,
wrote release 1.3's hand-off views, read them back and compared them with release 1.2's. It took
2 hours 15 minutes (8,026 s over its steps). One step passed on a listed row, the flat port miss of the
ECO'd design (runs/eco_1_magnitude.rst, sections 6 and 7); every other step passed.

.. code-block:: text

   build-dpu_slice              PASS       66 s     253 s cpu
   build-lapis_dpu              PASS      466 s    2621 s cpu
   build-eco                    PASS       53 s     100 s cpu
   signoff-dpu_slice            PASS      433 s    5015 s cpu
   signoff-lapis_dpu            PASS     2841 s   31755 s cpu
   signoff-dpu_slice_eco        PASS      422 s    4664 s cpu
   signoff-lapis_dpu_eco        PASS     2973 s   32957 s cpu
   own-reset-x                  PASS        1 s       6 s cpu
   own-reset-x-fault            PASS        0 s       0 s cpu
   own-latency                  PASS       11 s      48 s cpu
   own-latency-fault            PASS       11 s      50 s cpu
   own-slvt                     PASS        3 s       2 s cpu
   own-slvt-fault               PASS        0 s       0 s cpu
   own-scan-slice               PASS        1 s       2 s cpu
   own-scan-slice-fault         PASS        1 s       2 s cpu
   own-scan-top                 PASS        6 s      19 s cpu
   own-scan-top-fault           PASS        7 s      22 s cpu
   own-flat-timing              PASS       39 s     168 s cpu
   own-flat-timing-fault        PASS        9 s      42 s cpu
   own-slice-budgets            PASS       22 s      92 s cpu
   own-slice-budgets-fault      PASS       11 s      44 s cpu
   own-random-start             PASS       77 s     246 s cpu
   own-random-start-fault       PASS        2 s      15 s cpu
   full-frame                   PASS        4 s      16 s cpu
   eco-own-reset-x              PASS        1 s       8 s cpu
   eco-own-latency              PASS       11 s      52 s cpu
   eco-own-slvt                 PASS        2 s       2 s cpu
   eco-own-scan-slice           PASS        1 s       2 s cpu
   eco-own-scan-top             PASS        6 s      18 s cpu
   eco-own-flat-timing          LISTED     37 s     158 s cpu
       listed: own-flat-timing.ports_setup_SS
   eco-own-slice-budgets        PASS       22 s      87 s cpu
   eco-own-random-start         PASS       89 s     271 s cpu
   eco-full-frame               PASS        3 s      12 s cpu
   handoff                      PASS       26 s      80 s cpu
   own-handoff                  PASS      159 s     159 s cpu
   own-handoff-fault            PASS      192 s     191 s cpu
   handoff-changes              PASS       18 s      33 s cpu
   36 passed, 1 listed, 0 failed

The four sign-off verdicts:

.. code-block:: text

   SIGNOFF PASS dpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapis_dpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lapis_dpu_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO configurations' frozen, goals, levels and record checks:

.. code-block:: text

   dpu_slice_eco  PASS  frozen       7 of 7 items passed, 104 s
   dpu_slice_eco  N/A   levels       no macro is a hardened block with a gds and no netlist
   dpu_slice_eco  PASS  goals        5 of 5 items passed, 0 s
   dpu_slice_eco  PASS  record       14 of 14 items passed, 0 s
   lapis_dpu_eco  PASS  frozen       26 of 26 items passed, 409 s
   lapis_dpu_eco  PASS  levels       1 of 1 items passed, 0 s
   lapis_dpu_eco  PASS  goals        6 of 6 items passed, 0 s
   lapis_dpu_eco  PASS  record       19 of 19 items passed, 0 s

Release 1.2's layouts were rebuilt byte for byte: the routed netlists, DEFs and parasitics of both
levels equal those of run R3 (layouts S15 and TF25), and the GDS files differ only in their date
records. The ECO's netlist, DEF, parasitics, views and the top's DEF equal those of run E1, on which
runs ES1 and ES2 were made; the slice ECO's and the top ECO's figures equal those of ES1 and ES2
(slice setup +10.7 ps, hold +6.5 ps; top setup +6.8 ps, hold +4.7 ps), and the record check of each
configuration passed against them.

``make handoff-changes`` compared release 1.3's views with release 1.2's, file by file:

.. code-block:: text

   changed    dpu_slice/dpu_slice.gds
   unchanged  dpu_slice/dpu_slice.lef
   changed    dpu_slice/dpu_slice.v
   changed    dpu_slice/dpu_slice_FF.lib
   changed    dpu_slice/dpu_slice_FF.spef
   changed    dpu_slice/dpu_slice_SS.lib
   changed    dpu_slice/dpu_slice_SS.spef
   changed    dpu_slice/dpu_slice_TT.lib
   changed    dpu_slice/dpu_slice_TT.spef
   unchanged  dpu_slice/dpu_slice_func.sdc
   unchanged  dpu_slice/dpu_slice_shift.sdc
   changed    lapis_dpu/lapis_dpu.gds
   unchanged  lapis_dpu/lapis_dpu.lef
   unchanged  lapis_dpu/lapis_dpu.v
   unchanged  lapis_dpu/lapis_dpu_FF.lib
   unchanged  lapis_dpu/lapis_dpu_FF.spef
   unchanged  lapis_dpu/lapis_dpu_SS.lib
   unchanged  lapis_dpu/lapis_dpu_SS.spef
   unchanged  lapis_dpu/lapis_dpu_TT.lib
   unchanged  lapis_dpu/lapis_dpu_TT.spef
   unchanged  lapis_dpu/lapis_dpu_func.sdc
   unchanged  lapis_dpu/lapis_dpu_shift.sdc
