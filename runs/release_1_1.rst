.. ============================================================================
.. release_1_1.rst : the release run of Lapis-DPU 1.1
.. ============================================================================

=====================================
Run R2: release 1.1 at commit 5d29e14
=====================================

Release 1.1 differs from release 1.0 (commit e7837a9, run R1) in one step of the top's ECO stage,
which takes delay buffers off ``lite_clk``'s chain until it meets the ``clk`` registers at the east end
on the routed wires (runs/top_7_clock_trunk.rst, layout TF22). The stage then finds 62 needless hold
buffers on late paths, against 46 in TF21. No RTL, constraint, slice or other stage changed.

Run R2 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from a fresh clone of commit
5d29e14, with ``build/`` a link to an empty folder, on a 15-core machine of the project's kind (not the
machine of R1: every step took about twice R1's time on it). It rebuilt both levels from clean at 8
threads, ran the sign-off command with ``--release`` on the slice and then on the top, ran the project's
own checks on the routed netlists, wrote the hand-off views with ``make handoff`` and read them back.
Every step passed; the whole run took 2 hours 37 minutes.

.. code-block:: text

   build-dpu_slice              PASS    115 s     438 s cpu
   build-lapis_dpu              PASS    937 s    5168 s cpu
   signoff-dpu_slice            PASS    861 s    9996 s cpu
   signoff-lapis_dpu            PASS   6462 s   72147 s cpu
   own-reset-x                  PASS      2 s      12 s cpu
   own-reset-x-fault            PASS      0 s       0 s cpu
   own-latency                  PASS     30 s     127 s cpu
   own-latency-fault            PASS     28 s     122 s cpu
   own-slvt                     PASS      4 s       3 s cpu
   own-slvt-fault               PASS      0 s       0 s cpu
   own-scan-slice               PASS      2 s       4 s cpu
   own-scan-slice-fault         PASS      2 s       5 s cpu
   own-scan-top                 PASS     15 s      46 s cpu
   own-scan-top-fault           PASS     12 s      38 s cpu
   own-flat-timing              PASS     63 s     266 s cpu
   own-flat-timing-fault        PASS     15 s      66 s cpu
   own-slice-budgets            PASS     43 s     174 s cpu
   own-slice-budgets-fault      PASS     22 s      88 s cpu
   own-random-start             PASS    162 s     498 s cpu
   own-random-start-fault       PASS      5 s      30 s cpu
   full-frame                   PASS     10 s      31 s cpu
   handoff                      PASS     55 s     165 s cpu
   own-handoff                  PASS    275 s     274 s cpu
   own-handoff-fault            PASS    261 s     260 s cpu
   24 passed, 0 failed

Both levels gave SIGNOFF PASS under the release bars (no open item may stand):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 759 s
   PASS  drc          3 of 3 items passed, 852 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS dpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  bench        15 of 15 items passed, 122 s
   PASS  placement    4 of 4 items passed, 228 s
   PASS  crossings    3 of 3 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 396 s
   PASS  grid         7 of 7 items passed, 678 s
   PASS  rtl          7 of 7 items passed, 1253 s
   PASS  electrical   13 of 13 items passed, 1370 s
   PASS  parasitics   3 of 3 items passed, 1374 s
   PASS  slack        36 of 36 items passed, 1387 s
   PASS  corners      11 of 11 items passed, 1398 s
   PASS  macros       11 of 11 items passed, 1511 s
   PASS  gatesim      22 of 22 items passed, 1655 s
   PASS  mutants      2 of 2 items passed, 1759 s
   PASS  lvs          7 of 7 items passed, 2470 s
   PASS  exceptions   3 of 3 items passed, 2546 s
   PASS  clocks       16 of 16 items passed, 2547 s
   PASS  constrained  19 of 19 items passed, 2547 s
   PASS  sdc          21 of 21 items passed, 2548 s
   PASS  power        4 of 4 items passed, 2928 s
   PASS  ir           2 of 2 items passed, 4951 s
   PASS  routing      6 of 6 items passed, 5232 s
   PASS  drc          3 of 3 items passed, 6447 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lapis_dpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's layout is that of S14 and R1; its figures equal those of S15 and R1 to every printed digit
(setup +10.0 ps at SS, hold +6.3 ps at FF, 5,485 um2 of cells). The top's layout is TF22. The record
check of each level compared every figure with ``runs/signoff.csv``, which holds the figures of runs
S15 and TS6, and found all within its 2% (14 of the slice's, 19 of the top's). The top's figures:
setup +3.5 ps at SS and hold +1.9 ps at FF (as in TS6 and R1: the worst paths are not those of
``lite_clk``), static drop 1.80% on VDD and 1.98% on VSS, die 468,725 um2, 14,805 um2 of standard
cells (14,806.8 in TS6), 1.21 W on the workload with the memories' typical views (an estimate).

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
own-slvt                slice 14.05%, whole design 14.56% of standard cells (limit 32%)
own-random-start        every bench run from random start states in the simulator and
                        Verilator
own-scan-slice/-top     every chain shifts; the faulty netlists fail
own-handoff             abstracts, netlists, constraints, timing views at SS, TT and FF
                        (slice view within -0.8 ps at SS and -0.5 ps at FF of its netlist),
                        and the GDS read back; the faulty views fail
full-frame              the 128 x 128 frame, 524,503 cycles, BENCH PASS
======================  ===================================================================

Each ``-fault`` step plants its fault and passes only when the check fails on it.

``make handoff-crossings``, run after R2 on its hand-off views (the top's netlist and SPEF with the
slice's views and the hand-off ``func`` constraints, clock uncertainty included), gave the worst
slacks between the two clocks below, against those of TF18's views, whose ``lite_clk`` tree TF21 kept.

=========================  ==========  =============  ============  =============  ============
Paths                      Views of    Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)
=========================  ==========  =============  ============  =============  ============
``clk`` to ``lite_clk``    TF18        +44.4          +84.6         +303.3         +56.0
``clk`` to ``lite_clk``    R2 (TF22)   +14.5          +149.6        +295.0         +97.4
``lite_clk`` to ``clk``    TF18        +18.7          +188.3        +328.6         +64.9
``lite_clk`` to ``clk``    R2 (TF22)   +93.2          +152.0        +370.0         +41.8
=========================  ==========  =============  ============  =============  ============

``lite_clk`` may thus reach its pin up to 93.2 ps after ``clk`` reaches its own, and up to 14.5 ps
before (TF18: 18.7 ps after, 44.4 ps before). The setup slack from ``clk`` into ``lite_clk`` fell by
29.9 ps, less than the 70 ps by which ``lite_clk`` moved; the worst path of TF22 ends at
``u_regs.cfg_step[30]``, and which path was worst on TF18's views is not in its record, so the
difference was not traced further.

What remains open is in signoff/pending, whose rows are flow gates of stages that later stages repair
and the flat port paths above; none is an item of the sign-off command.
