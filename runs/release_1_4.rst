.. ============================================================================
.. release_1_4.rst : the release run of Lapis-DPU 1.4
.. ============================================================================

==============================================================
Runs R7 and R8: release 1.4 at commits 3394fbd and 076e33d
==============================================================

Release 1.4 is release 1.3 with ECO 2, a scripted ECO on release 1.3's routed top for the clock balance
between the levels, the chirp table's clock and the top's ports against both port references (Lapis-DPU
specification, section 6.7.2; eco/README.rst, section 5; runs/eco_2_clocks.rst). The slice is release
1.3's. Release 1.2's and 1.3's RTL, constraints, layout scripts and ECO rules are unchanged.

1. Run R6, stopped
==================

Run R6 was the same command from fresh clones, and none of its three starts was finished:

======================  ===============================================================================
Start                   Outcome
======================  ===============================================================================
commit 64d981a          stopped after three minutes, to take in the faults of the stage's register gate
                        and of flat timing's ``lite_clk`` check (commit 35410e1)
commit 35410e1          ended with its machine, which was shut down during the run; no step had ended
commit 35410e1, again   stopped after its first step (``build-dpu_slice``, PASS): runs/signoff.csv held
                        no row for ``lapis_dpu_eco2``, so the record check of that configuration would have
                        failed under any run without ``--record``
======================  ===============================================================================

The record check's behaviour was read on a scratch copy of the project, with a configuration of the
slice under a name that runs/signoff.csv does not hold, run with ``--only slack,record``:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpu_slice_x: run once with --record, and commit it

Run CS2 (runs/eco_2_clocks.rst, section 4) recorded release 1.4's top with ``--record`` on a development
build, and commit 3394fbd holds its rows. R7 started from a fresh clone of that commit.

2. Run R7
=========

Run R7 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from a fresh clone of commit
3394fbd in a folder where the sign-off command finds the locked limits (lock judged in all four
configurations), with ``build/`` a link to an empty folder, on a 15-core machine of the project's kind
with nothing else running. It took 2 hours 14 minutes and ended with exit status 0: 42 steps passed and
none failed or was listed.

.. code-block:: text

   build-dpu_slice              PASS       83 s     319 s cpu
   build-lapis_dpu              PASS      550 s    3103 s cpu
   build-eco                    PASS       58 s     108 s cpu
   build-eco2                   PASS      164 s     830 s cpu
   signoff-dpu_slice            PASS      415 s    4761 s cpu
   signoff-lapis_dpu            PASS     2795 s   30983 s cpu
   signoff-dpu_slice_eco        PASS      398 s    4443 s cpu
   signoff-lapis_dpu_eco2       PASS     2857 s   30956 s cpu
   own-reset-x                  PASS        1 s       6 s cpu
   own-reset-x-fault            PASS        0 s       0 s cpu
   own-latency                  PASS       10 s      46 s cpu
   own-latency-fault            PASS       11 s      48 s cpu
   own-slvt                     PASS        2 s       2 s cpu
   own-slvt-fault               PASS        0 s       0 s cpu
   own-scan-slice               PASS        1 s       1 s cpu
   own-scan-slice-fault         PASS        1 s       2 s cpu
   own-scan-top                 PASS        5 s      15 s cpu
   own-scan-top-fault           PASS        5 s      15 s cpu
   own-flat-timing              PASS       52 s     196 s cpu
   own-flat-timing-fault        PASS       26 s     104 s cpu
   own-slice-budgets            PASS        0 s       0 s cpu
   own-slice-budgets-fault      PASS        0 s       0 s cpu
   own-random-start             PASS       71 s     217 s cpu
   own-random-start-fault       PASS        2 s      12 s cpu
   full-frame                   PASS        5 s      23 s cpu
   eco2-own-reset-x             PASS        1 s       7 s cpu
   eco2-own-latency             PASS       11 s      45 s cpu
   eco2-own-slvt                PASS        2 s       2 s cpu
   eco2-own-scan-slice          PASS        1 s       2 s cpu
   eco2-own-scan-top            PASS        6 s      16 s cpu
   eco2-own-flat-timing         PASS       52 s     200 s cpu
   eco2-own-slice-budgets       PASS        0 s       0 s cpu
   eco2-own-random-start        PASS       83 s     245 s cpu
   eco2-full-frame              PASS        3 s      10 s cpu
   eco2-own-flat-clocks         PASS       17 s      65 s cpu
   own-flat-clocks-fault        PASS       26 s      99 s cpu
   eco2-gates                   PASS        5 s      13 s cpu
   eco2-gates-fault             PASS       19 s      53 s cpu
   handoff                      PASS       12 s      29 s cpu
   own-handoff                  PASS      127 s     127 s cpu
   own-handoff-fault            PASS      130 s     130 s cpu
   handoff-changes              PASS       24 s      68 s cpu

The four sign-off verdicts:

.. code-block:: text

   SIGNOFF PASS dpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapis_dpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lapis_dpu_eco2: 31 passed; not applicable: antenna, rebuilt, faults

``lapis_dpu_eco2``: setup +6.5 ps at SS (``det_req_valid`` into ``u_read_port.req_valid_in``), hold
+4.5 ps at FF (``det_rsp_ready``), frozen 7 of 7 (``clock_tree``: the except list allows 4 changes),
goals 7 of 7 (32 added, 0 removed, 31 resized, 0 moved, 183 nets rerouted), levels 1 of 1, record 19 of
19, IR drop 1.80% (VDD) and 1.98% (VSS), DRC on 951 windows with no judged marker, power 1,205.7 mW.

The routed netlists, DEFs, parasitics and views of every level and of both ECOs equal those of the
development build on which runs CS2 and CS3 were made (compared file by file). The own checks on
release 1.4 (the ``eco2-`` steps) give: flat timing between registers +23.0 ps setup at SS and +8.9 ps
hold at FF; ports +8.2 ps (top reference) and +5.5 ps (both levels) for setup at SS, +4.2 and +4.1 ps for
hold at FF; balance +3.3 ps (SS) and +0.7 ps (FF); ``lite_clk`` +1.2 and +8.7 ps; chirp table +2.5 and
-3.1 ps against 282 registers; 12-cycle latency for every read; scan through every chain of both levels;
reset-X; SLVT share 16.65%; 84 random starts; the full frame.

3. The slices' budgets: an empty step
=====================================

The steps ``own-slice-budgets``, ``own-slice-budgets-fault`` and ``eco2-own-slice-budgets`` passed in
0 s. The rules of those targets had been lost from tests/own/flat.mk when the clock checks were added
(commit 1e88b07); the targets stayed declared phony, so make ran nothing and the steps passed
(``make[1]: Nothing to be done for 'own-slice-budgets'.``). CI's two budget steps were empty in the same
way. R7 therefore did not check the slices' budgets, and its claim of every own check is short of that
check.

The rules were restored from commit fe20aae's text, unchanged, and run on the development build, whose
layouts equal R7's (run SB1):

=============================  ==========================================================================
Run                            Result
=============================  ==========================================================================
release 1.2                    SLICE-BUDGETS PASS; worst setup +3.6 ps at SS (slice 7, ``twid_data[39]``)
fault, 100 ps outside share    failed in all 8 placements, as it must
release 1.4                    FAIL at SS in slice 1: setup -1.8 ps on ``twid_data[75]`` (release 1.3:
                               +8.4 ps); at FF slice 1's hold is 0.0 ps on ``eng_req_data[22]``
=============================  ==========================================================================

The cause is the trim of the ECO: ``u_slice_1_clock_drive``, sized from ``BUFx8`` to ``BUFx6f``, clocks
slice 1's registers 10.5 ps earlier at SS (skew against the top's registers from +10.7 to +0.2 ps), and
the top's paths into slice 1 lose that time. The stage gates the balance, the ports and the top's
register paths, but not the slices' budgets. The miss is listed in signoff/pending. The release run has
not been made again with the restored rules, and release 1.4 was not closed on this item by R7;
run C2 and release run R8 (section 5) close it.

4. Hand-off
===========

``make handoff-changes`` compared release 1.4's views with release 1.3's, file by file:

.. code-block:: text

   unchanged  dpu_slice/dpu_slice.gds
   unchanged  dpu_slice/dpu_slice.lef
   unchanged  dpu_slice/dpu_slice.v
   unchanged  dpu_slice/dpu_slice_FF.lib
   unchanged  dpu_slice/dpu_slice_FF.spef
   unchanged  dpu_slice/dpu_slice_SS.lib
   unchanged  dpu_slice/dpu_slice_SS.spef
   unchanged  dpu_slice/dpu_slice_TT.lib
   unchanged  dpu_slice/dpu_slice_TT.spef
   unchanged  dpu_slice/dpu_slice_func.sdc
   unchanged  dpu_slice/dpu_slice_shift.sdc
   changed    lapis_dpu/lapis_dpu.gds
   unchanged  lapis_dpu/lapis_dpu.lef
   changed    lapis_dpu/lapis_dpu.v
   changed    lapis_dpu/lapis_dpu_FF.lib
   changed    lapis_dpu/lapis_dpu_FF.spef
   changed    lapis_dpu/lapis_dpu_SS.lib
   changed    lapis_dpu/lapis_dpu_SS.spef
   changed    lapis_dpu/lapis_dpu_TT.lib
   changed    lapis_dpu/lapis_dpu_TT.spef
   changed    lapis_dpu/lapis_dpu_func.sdc
   changed    lapis_dpu/lapis_dpu_shift.sdc

5. Run R8: release 1.4 at commit 076e33d
========================================

R7's layout missed the slices' budgets in slice 1's placement (section 3). The ECO stage now measures
and gates the slices' budgets and refuses a trim that would take a slice near its gate, which makes a
new layout (run C2, runs/eco_2_clocks.rst, section 7), and a check step fails when make finds nothing to
do for its target. Runs CS4 and CS5 recorded the new top's figures in runs/signoff.csv.

Run R8 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from a fresh clone of commit
076e33d in a folder where the sign-off command finds the locked limits (lock judged in all four
configurations), with ``build/`` a link to an empty folder, on a 15-core machine of the project's kind
with nothing else running. It took 2 hours 31 minutes and ended with exit status 0: 42 steps passed and
none failed or was listed. The budget steps now do their work (31 s, 15 s and 24 s).

.. code-block:: text

   build-dpu_slice              PASS       65 s     242 s cpu
   build-lapis_dpu              PASS      431 s    2414 s cpu
   build-eco                    PASS       50 s      95 s cpu
   build-eco2                   PASS      187 s     918 s cpu
   signoff-dpu_slice            PASS      509 s    5771 s cpu
   signoff-lapis_dpu            PASS     3171 s   35272 s cpu
   signoff-dpu_slice_eco        PASS      421 s    4674 s cpu
   signoff-lapis_dpu_eco2       PASS     3241 s   35738 s cpu
   own-reset-x                  PASS        1 s       7 s cpu
   own-reset-x-fault            PASS        0 s       0 s cpu
   own-latency                  PASS       13 s      57 s cpu
   own-latency-fault            PASS       14 s      62 s cpu
   own-slvt                     PASS        2 s       2 s cpu
   own-slvt-fault               PASS        0 s       0 s cpu
   own-scan-slice               PASS        1 s       3 s cpu
   own-scan-slice-fault         PASS        2 s       3 s cpu
   own-scan-top                 PASS        8 s      24 s cpu
   own-scan-top-fault           PASS        8 s      25 s cpu
   own-flat-timing              PASS       70 s     278 s cpu
   own-flat-timing-fault        PASS       44 s     166 s cpu
   own-slice-budgets            PASS       31 s     124 s cpu
   own-slice-budgets-fault      PASS       15 s      59 s cpu
   own-random-start             PASS      110 s     344 s cpu
   own-random-start-fault       PASS        3 s      16 s cpu
   full-frame                   PASS        5 s      15 s cpu
   eco2-own-reset-x             PASS        2 s       8 s cpu
   eco2-own-latency             PASS       16 s      71 s cpu
   eco2-own-slvt                PASS        3 s       2 s cpu
   eco2-own-scan-slice          PASS        1 s       3 s cpu
   eco2-own-scan-top            PASS        8 s      23 s cpu
   eco2-own-flat-timing         PASS       64 s     258 s cpu
   eco2-own-slice-budgets       PASS       24 s     100 s cpu
   eco2-own-random-start        PASS      101 s     311 s cpu
   eco2-full-frame              PASS        4 s      12 s cpu
   eco2-own-flat-clocks         PASS       24 s      95 s cpu
   own-flat-clocks-fault        PASS       37 s     148 s cpu
   eco2-gates                   PASS        8 s      34 s cpu
   eco2-gates-fault             PASS       41 s     160 s cpu
   handoff                      PASS       15 s      39 s cpu
   own-handoff                  PASS      150 s     150 s cpu
   own-handoff-fault            PASS      155 s     154 s cpu
   handoff-changes              PASS       31 s      92 s cpu
   42 passed, 0 listed, 0 failed

The four sign-off verdicts:

.. code-block:: text

   SIGNOFF PASS dpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapis_dpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lapis_dpu_eco2: 31 passed; not applicable: antenna, rebuilt, faults

``lapis_dpu_eco2``: setup +6.6 ps at SS (``det_req_valid`` into ``u_read_port.req_valid_in``), hold
+4.5 ps at FF (``det_rsp_ready``), frozen 7 of 7 (``clock_tree``: the except list allows 5 changes),
goals 7 of 7 (24 added, 0 removed, 33 resized, 0 moved, 175 nets rerouted), levels 1 of 1, record 19 of
19, IR drop 1.80% (VDD) and 1.98% (VSS), power 1,205.7 mW.

The routed DEFs of both levels and of both ECOs, and the top's ECO netlist, SS parasitics and FF timing
view, equal those of the development build of runs C2, CS4 and CS5 (compared file by file). The own
checks on release 1.4 (the ``eco2-`` steps) give: flat timing between registers +22.9 ps setup at SS and
+8.9 ps hold at FF; ports +8.5 ps (top reference) and +3.8 ps (both levels) for setup at SS, +4.3 and
+4.5 ps for hold at FF; balance +2.6 ps (SS) and +0.2 ps (FF); ``lite_clk`` +1.2 and +8.7 ps; chirp table
+2.5 and -3.1 ps against 282 registers; the slices' budgets in all eight placements, worst +4.0 ps setup
at SS and +3.2 ps hold at FF (slice 7); 12-cycle latency for every read; scan through every chain of both
levels; reset-X; the random starts; the full frame. ``make handoff-changes`` gives the same table as
section 4: the top's GDS, netlist, timing views, parasitics and constraints changed against release
1.3's, the slice's views and the top's abstract unchanged. The hand-off constraints name
``u_map_unit.fifo_data[1457]`` as the reference register of ``clk`` (594.2 ps at SS, 380.2 ps at FF) and
``u_regs.cfg_step[0]`` for ``lite_clk`` (588.6 and 382.0 ps).

