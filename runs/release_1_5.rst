.. ============================================================================
.. release_1_5.rst : the release run of Lapis-DPU 1.5
.. ============================================================================

====================================================================
Runs R9 and R10: release 1.5 at commits bdaec91 and ae7b9a2
====================================================================

Release 1.5 is release 1.4 with ECO 3, a scripted ECO on release 1.4's routed top that answers a write
outside the register map DECERR whatever its strobes (Lapis-DPU specification, section 6.7.3;
eco/README.rst, section 6; runs/eco_3_response.rst). The slice is release 1.3's. The RTL, constraints
and layout scripts of releases 1.2 to 1.4 are unchanged, and ECO 1 now names its own patches.

1. Run R9, stopped
==================

Run R9 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from a fresh clone of commit
bdaec91 in a folder where the sign-off command finds the locked limits (lock judged in all four
configurations), with ``build/`` a link to an empty folder, on a 15-core machine of the project's kind,
started at 03:55. It was stopped with the session at about 06:01, during the
sign-off of ``lapis_dpu_eco3``, so its verdict, the own checks on release 1.5, the stages' gates and the
hand-off steps were not reached. Run R10 (section 2) made it again. The steps that ended:

.. code-block:: text

   build-dpu_slice              PASS       91 s     353 s cpu
   build-lapis_dpu              PASS      680 s    3848 s cpu
   build-eco                    PASS       72 s     137 s cpu
   build-eco2                   PASS      260 s    1289 s cpu
   build-eco3                   PASS      126 s     557 s cpu
   signoff-dpu_slice            PASS      573 s    6491 s cpu
   signoff-lapis_dpu            PASS     4751 s   50134 s cpu
   signoff-dpu_slice_eco        PASS      780 s    8561 s cpu

The three sign-off verdicts, under the release bars:

.. code-block:: text

   SIGNOFF PASS dpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapis_dpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The machine ran slower than for R8: the top's build took 680 s against 431 s, and release 1.2's top
sign-off 4,751 s against 3,171 s, with the same thread counts. Beside it ran only the layout picture of the
README (24 s) during its sixth step, and the development build's own checks on release 1.5 (``make
eco3-own``, 8 minutes) and hand-off read-back during its seventh and eighth.

The routed DEFs of both levels and of all three ECOs, and ECO 3's netlist, patched synthesis, SS
parasitics and FF timing view, equal those of the development build of runs W1 and WS1 (compared file
by file), so the figures of runs/eco_3_response.rst and of ``make eco3-own`` on that build hold for
R9's layouts.

2. Run R10: release 1.5 at commit ae7b9a2
=========================================

Commit ae7b9a2 differs from bdaec91 only in documents (the README, the run records, the integration
notes, the design review and the layout picture), so its flow, sources and checks are R9's. Run R10 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from a fresh
clone of commit ae7b9a2 in a folder where the sign-off command finds the locked limits (lock judged in
all four configurations), with ``build/`` a link to an empty folder, on a 15-core machine of the
project's kind with nothing else running but, during its first step, CI's new netlist steps run by
hand on the development build (about a minute; section 4.2). It ran from 06:28 to 09:44, 3 hours 15 minutes, and ended with exit status
0: 44 steps passed and none failed or was listed.

.. code-block:: text

   build-dpu_slice              PASS      120 s     460 s cpu
   build-lapis_dpu              PASS      796 s    4521 s cpu
   build-eco                    PASS       80 s     148 s cpu
   build-eco2                   PASS      322 s    1578 s cpu
   build-eco3                   PASS      144 s     623 s cpu
   signoff-dpu_slice            PASS      708 s    8114 s cpu
   signoff-lapis_dpu            PASS     3950 s   43515 s cpu
   signoff-dpu_slice_eco        PASS      540 s    6117 s cpu
   signoff-lapis_dpu_eco3       PASS     3890 s   41197 s cpu
   own-reset-x                  PASS        1 s       8 s cpu
   own-reset-x-fault            PASS        0 s       0 s cpu
   own-latency                  PASS       17 s      77 s cpu
   own-latency-fault            PASS       18 s      82 s cpu
   own-slvt                     PASS        3 s       3 s cpu
   own-slvt-fault               PASS        0 s       0 s cpu
   own-scan-slice               PASS        1 s       3 s cpu
   own-scan-slice-fault         PASS        2 s       3 s cpu
   own-scan-top                 PASS        8 s      23 s cpu
   own-scan-top-fault           PASS        8 s      24 s cpu
   own-flat-timing              PASS       84 s     324 s cpu
   own-flat-timing-fault        PASS       42 s     165 s cpu
   own-slice-budgets            PASS       30 s     125 s cpu
   own-slice-budgets-fault      PASS       15 s      61 s cpu
   own-random-start             PASS      102 s     329 s cpu
   own-random-start-fault       PASS        3 s      19 s cpu
   full-frame                   PASS        5 s      15 s cpu
   eco3-own-reset-x             PASS        1 s       9 s cpu
   eco3-own-latency             PASS       14 s      64 s cpu
   eco3-own-slvt                PASS        4 s       4 s cpu
   eco3-own-scan-slice          PASS        2 s       3 s cpu
   eco3-own-scan-top            PASS        9 s      24 s cpu
   eco3-own-flat-timing         PASS       76 s     295 s cpu
   eco3-own-slice-budgets       PASS       32 s     129 s cpu
   eco3-own-random-start        PASS      115 s     357 s cpu
   eco3-full-frame              PASS        6 s      30 s cpu
   eco3-own-flat-clocks         PASS       23 s      89 s cpu
   own-flat-clocks-fault        PASS       34 s     135 s cpu
   eco2-gates                   PASS        9 s      32 s cpu
   eco2-gates-fault             PASS       48 s     178 s cpu
   eco3-gates-fault             PASS       60 s     355 s cpu
   handoff                      PASS       16 s      42 s cpu
   own-handoff                  PASS      175 s     175 s cpu
   own-handoff-fault            PASS      168 s     168 s cpu
   handoff-changes              PASS       18 s      42 s cpu

The four sign-off verdicts, under the release bars:

.. code-block:: text

   SIGNOFF PASS dpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lapis_dpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lapis_dpu_eco3: 31 passed; not applicable: antenna, rebuilt, faults

``lapis_dpu_eco3``: setup +7.0 ps at SS (``det_req_valid`` into ``u_read_port.req_valid_in``), hold
+4.5 ps at FF (``det_rsp_ready`` into ``u_read_port.det_rsp_data[15]``), frozen 7 of 7 (ports, pins, pin
order, outline, clock tree and placement without a change; the except list allows the 3 removed cells),
goals 7 of 7 (48 added, 3 removed, 0 resized, 0 moved, 92 nets rerouted, frame time 1.0036, die
4.6872e+05 um2), equiv 6 of 6, levels 1 of 1, record 19 of 19, IR drop 1.80% (VDD) and 1.98% (VSS), DRC on
951 windows with no judged marker, power 1,205.7 mW. The mutants check passed with release 1.2's
survivors, listed in tb/README.rst.

Every routed DEF of both levels and the three ECOs, ECO 1's slice netlist and FF view, and ECO 3's
netlist, patched synthesis, SS parasitics and FF view equal those of the development build of runs W1
and WS1 (compared file by file). The own checks on release 1.5 (the ``eco3-`` steps) give the figures of
that build: flat timing between registers +15.5 ps setup at SS (ECO 3's new path into
``u_regs.axil_bresp[0]``) and +8.9 ps hold at FF; ports +8.3 ps (top reference) and +6.1 ps (both
levels) for setup at SS, +4.4 and +4.5 ps for hold at FF; the both-levels reference 2.15 ps (SS) and
0.16 ps (FF) after the top's at its late arrival; balance +2.6 ps (SS) and +0.1 ps (FF); ``lite_clk``
+1.3 and +8.8 ps; chirp table +2.5 and -3.1 ps against 282 registers; the slices' budgets met in all
eight placements (worst +4.0 ps setup at SS and +3.2 ps hold at FF, slice 7);
12-cycle latency for every read; scan through every chain of both levels; reset-X; SLVT share 16.65%;
84 random starts; the full frame. The stages' gates failed on their planted faults (ECO 2's balance,
ECO 3's router report), and the hand-off check failed on each of its six faulty views.

3. Hand-off
===========

``make handoff-changes`` in R10 compared release 1.5's views with release 1.4's, file by file:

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

4. CI
=====

4.1 At commit bdaec91
---------------------

``bash .ci/run`` with an empty environment from a fresh clone of commit bdaec91, on the same machine
with nothing else running, took 24.0 minutes (1,440 s) and gave 52 passed, 1 listed (the placement
stage's ideal-clock row) and 0 failed. Its new steps:

.. code-block:: text

   slice-equiv                  PASS       11 s      25 s cpu
   slice-equiv-fault            PASS       45 s      69 s cpu
   slice-eco-frozen             PASS      444 s    1362 s cpu
   top-eco3-stage               PASS       79 s     429 s cpu
   top-equiv                    PASS       26 s      69 s cpu
   top-equiv-fault              PASS       89 s     151 s cpu
   top-eco3-gates-fault         PASS       63 s     376 s cpu

The flat timing and slice budget steps now time ECO 3's top with ECO 1's slice, and
``slice-eco-frozen`` runs sign-off's ``equiv``, ``rtl`` and ``gatesim`` groups on the ECO'd slice as
well. The critical lane is the top's flow, ECO 2's stage and gates, ECO 3's stage, then flat timing.
CI's netlist simulations (``reset-x-netlist``, ``latency-netlist``), the top's scan check and the
SLVT share still read release 1.2's netlists at that commit; ``make signoff`` ran them on release 1.5 as
its ``eco3-`` steps.

4.2 At commit 1e304ac
---------------------

Commit 1e304ac moves CI's netlist lane behind ECO 3's stage: ``slice-scan``, ``slice-scan-fault``,
``top-scan``, ``top-scan-fault``, ``reset-x-netlist``, ``latency-netlist`` and ``slvt`` now read ECO 3's
top and ECO 1's slice, with the test case of the patched sources, and ``equiv-fault`` moves to the slice
checks' lane. Before the commit, each of the seven targets was run by hand with CI's new settings on the
development build, whose netlists are R10's: all passed, and both scan faults failed on their broken
chain, as they must.

``bash .ci/run`` with an empty environment from a fresh clone of commit 1e304ac, on the same machine
with nothing else running, after R10, took 18.5 minutes (1,108 s) and gave 52 passed, 1 listed (the
placement stage's ideal-clock row) and 0 failed. The machine ran faster than for the rehearsal at
bdaec91 (the top's flow 516 s against 688 s). The moved steps:

.. code-block:: text

   slice-scan                   PASS        1 s       2 s cpu
   slice-scan-fault             PASS        1 s       2 s cpu
   top-scan                     PASS        6 s      17 s cpu
   top-scan-fault               PASS        6 s      17 s cpu
   equiv-fault                  PASS       38 s      47 s cpu
   reset-x-netlist              PASS        1 s       5 s cpu
   latency-netlist              PASS       15 s      49 s cpu
   slvt                         PASS        2 s       2 s cpu

The netlist benches' file list of that run names ``build/eco/dpu_slice/final.v`` and
``build/eco3/lapis_dpu/final.v``.

4.3 At commit da9a8ff
---------------------

Commit da9a8ff adds the step ``top-eco3-timing-fault`` (``make eco3-gates-timing-fault``: ECO 3's stage
with the slice's ``map_data`` arcs made slow in the SS view and fast in the FF view, which must fail its
setup and hold gates) to CI and to ``make signoff``; R10 did not run it. ``bash .ci/run`` with an empty
environment from a fresh clone of that commit, on the same machine with nothing else running, took
19.3 minutes (1,157 s) and gave 53 passed, 1 listed (the placement stage's ideal-clock row) and 0
failed:

.. code-block:: text

   top-eco3-timing-fault        PASS       67 s     377 s cpu
