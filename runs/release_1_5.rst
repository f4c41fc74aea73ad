.. ============================================================================
.. release_1_5.rst : the release run of Lapis-DPU 1.5
.. ============================================================================

==============================================
Run R9: release 1.5 at commit bdaec91, stopped
==============================================

Release 1.5 is release 1.4 with ECO 3, a scripted ECO on release 1.4's routed top that answers a write
outside the register map DECERR whatever its strobes (Lapis-DPU specification, section 6.7.3;
eco/README.rst, section 6; runs/eco_3_response.rst). The slice is release 1.3's. The RTL, constraints
and layout scripts of releases 1.2 to 1.4 are unchanged, and ECO 1 now names its own patches.

1. The run
==========

Run R9 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from a fresh clone of commit
bdaec91 in a folder where the sign-off command finds the locked limits (lock judged in all four
configurations), with ``build/`` a link to an empty folder, on a 15-core machine of the project's kind,
started at 03:55. It was stopped with the session at about 06:01, during the
sign-off of ``lapis_dpu_eco3``, so its verdict, the own checks on release 1.5, the stages' gates and the
hand-off steps were not reached. It must be run again before release 1.5 is signed off under the release
bars. The steps that ended:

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

2. CI
=====

``bash .ci/run`` with an empty environment from a fresh clone of the same commit, on the same machine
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
SLVT share still read release 1.2's netlists; ``make signoff`` runs them on release 1.5 as its
``eco3-`` steps.
