.. ============================================================================
.. release_1_0.rst : the release run of Lapis-DPU 1.0
.. ============================================================================

=====================================
Run R1: release 1.0 at commit e7837a9
=====================================

Run R1 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from a fresh clone of commit
e7837a9, with ``build/`` a link to an empty folder, on the 15-core machine of the project's kind. It
rebuilt both levels from clean at 8 threads, ran the sign-off command with ``--release`` on the slice
and then on the top, ran the project's own checks on the routed netlists, wrote the hand-off views
with ``make handoff`` and read them back. Every step passed; the whole run took about 75 minutes.

.. code-block:: text

   build-dpu_slice              PASS     64 s     238 s cpu
   build-lapis_dpu              PASS    478 s    2717 s cpu
   signoff-dpu_slice            PASS    430 s    5011 s cpu
   signoff-lapis_dpu            PASS   3019 s   33493 s cpu
   own-reset-x                  PASS      1 s       6 s cpu
   own-reset-x-fault            PASS      0 s       0 s cpu
   own-latency                  PASS     14 s      59 s cpu
   own-latency-fault            PASS     12 s      53 s cpu
   own-slvt                     PASS      2 s       2 s cpu
   own-slvt-fault               PASS      0 s       0 s cpu
   own-scan-slice               PASS      1 s       2 s cpu
   own-scan-slice-fault         PASS      1 s       2 s cpu
   own-scan-top                 PASS      6 s      16 s cpu
   own-scan-top-fault           PASS      6 s      17 s cpu
   own-flat-timing              PASS     38 s     163 s cpu
   own-flat-timing-fault        PASS      9 s      41 s cpu
   own-slice-budgets            PASS     22 s      89 s cpu
   own-slice-budgets-fault      PASS     11 s      44 s cpu
   own-random-start             PASS     74 s     239 s cpu
   own-random-start-fault       PASS      2 s      14 s cpu
   full-frame                   PASS      4 s      13 s cpu
   handoff                      PASS     24 s      74 s cpu
   own-handoff                  PASS    141 s     141 s cpu
   own-handoff-fault            PASS    134 s     134 s cpu
   24 passed, 0 failed

Both levels gave SIGNOFF PASS under the release bars (no open item may stand):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 369 s
   PASS  drc          3 of 3 items passed, 426 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS dpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 48 s
   PASS  bench        15 of 15 items passed, 67 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  crossings    3 of 3 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  grid         7 of 7 items passed, 292 s
   PASS  macros       11 of 11 items passed, 453 s
   PASS  rtl          7 of 7 items passed, 528 s
   PASS  parasitics   3 of 3 items passed, 586 s
   PASS  electrical   13 of 13 items passed, 586 s
   PASS  slack        36 of 36 items passed, 592 s
   PASS  corners      11 of 11 items passed, 598 s
   PASS  gatesim      22 of 22 items passed, 641 s
   PASS  power        4 of 4 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 855 s
   PASS  exceptions   3 of 3 items passed, 1111 s
   PASS  constrained  19 of 19 items passed, 1111 s
   PASS  clocks       16 of 16 items passed, 1111 s
   PASS  sdc          21 of 21 items passed, 1112 s
   PASS  lvs          7 of 7 items passed, 1382 s
   PASS  ir           2 of 2 items passed, 1793 s
   PASS  routing      6 of 6 items passed, 2502 s
   PASS  drc          3 of 3 items passed, 3010 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lapis_dpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The rebuilt layouts are those of S15 and TF21: the top's final DEF is byte for byte the DEF of the
TF21 build, and the record check of each level compared every figure with ``runs/signoff.csv``
(14 of the slice's, 19 of the top's). The figures of the top: setup +3.5 ps at SS, hold +1.9 ps at
FF, static drop 1.80% on VDD and 1.98% on VSS, die 468,725 um2, 14,807 um2 of standard cells, 1.21 W
on the workload with the memories' typical views (an estimate).

The own checks on the routed netlists gave:

======================  ===================================================================
Check                   Result
======================  ===================================================================
own-flat-timing         between registers +4.4 ps setup at SS, +8.7 ps hold at FF; port
                        paths -5.6 ps setup at SS (listed in signoff/pending), +4.7 ps hold
                        at FF; shift mode passes
own-slice-budgets       all eight placements, worst setup +9.0 ps (``u_slice_7``, SS),
                        worst hold +9.1 ps (``u_slice_7``, FF)
own-latency             32,768 reads paired, every read 12 stages, 0 errors
own-random-start        every bench run from random start states in the simulator and
                        Verilator
own-scan-slice/-top     every chain shifts; the faulty netlists fail
own-handoff             abstracts, netlists, constraints, timing views at SS, TT and FF
                        (slice view within -0.8 ps at SS and -0.5 ps at FF of its netlist),
                        and the GDS read back; the faulty views fail
full-frame              the 128 x 128 frame, 524,503 cycles, BENCH PASS
======================  ===================================================================

Each ``-fault`` step plants its fault and passes only when the check fails on it. What remains
open is in signoff/pending, whose rows are flow gates of stages that later stages repair and the
flat port paths above; none is an item of the sign-off command. ``lite_clk`` reaches the top's
registers 80 ps after ``clk`` at SS (TF18's tree, kept since), which the crossings check accepts
with +18.7 ps of window; it is listed in the README's open items.
