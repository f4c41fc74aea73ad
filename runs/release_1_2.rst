.. ============================================================================
.. release_1_2.rst : the release run of Lapis-DPU 1.2
.. ============================================================================

=====================================
Run R3: release 1.2 at commit 04f4d40
=====================================

Release 1.2 differs from release 1.1 (commit 5d29e14, run R2) in the top's clock and ECO stages: the
top's tree balances its registers against the slices' registers at their measured insertion, wires are
estimated from the extraction rules, ``lite_clk``'s entry is built like ``clk``'s and gated in the ECO
stage, and the ECO stage repairs against the slices' port budgets and the port reference that flat
timing takes (runs/top_10_clock_balance.rst, runs/top_11_flat_reference.rst). The top's abstract leaves
the keep-out open. No RTL, constraint or slice stage changed.

Run R3 is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from a fresh clone of commit
04f4d40, with ``build/`` a link to an empty folder, on a 15-core machine of the project's kind. It
rebuilt both levels from clean at 8 threads, ran the sign-off command with ``--release`` on the slice and
then on the top, ran the project's own checks on the routed netlists, wrote the hand-off views with
``make handoff`` and read them back. Every step passed with no listed row; the whole run took 1 hour 16
minutes (4,567 s). The routed netlists, parasitics and every hand-off view are those of layout TF25:
byte for byte, but for the GDS's date fields (its 314 library and structure date records; with those
set to zero the two files are equal).

.. code-block:: text

   build-dpu_slice              PASS       74 s     292 s cpu
   build-lapis_dpu              PASS      453 s    2535 s cpu
   signoff-dpu_slice            PASS      459 s    5063 s cpu
   signoff-lapis_dpu            PASS     3053 s   33884 s cpu
   own-reset-x                  PASS        2 s       8 s cpu
   own-reset-x-fault            PASS        0 s       0 s cpu
   own-latency                  PASS       17 s      77 s cpu
   own-latency-fault            PASS       13 s      57 s cpu
   own-slvt                     PASS        2 s       2 s cpu
   own-slvt-fault               PASS        0 s       0 s cpu
   own-scan-slice               PASS        1 s       2 s cpu
   own-scan-slice-fault         PASS        1 s       2 s cpu
   own-scan-top                 PASS        7 s      23 s cpu
   own-scan-top-fault           PASS        6 s      17 s cpu
   own-flat-timing              PASS       39 s     171 s cpu
   own-flat-timing-fault        PASS        9 s      39 s cpu
   own-slice-budgets            PASS       22 s      92 s cpu
   own-slice-budgets-fault      PASS       10 s      42 s cpu
   own-random-start             PASS       74 s     233 s cpu
   own-random-start-fault       PASS        2 s      12 s cpu
   full-frame                   PASS        3 s      12 s cpu
   handoff                      PASS       20 s      61 s cpu
   own-handoff                  PASS      145 s     145 s cpu
   own-handoff-fault            PASS      143 s     143 s cpu
   24 passed, 0 listed, 0 failed

Both levels gave SIGNOFF PASS under the release bars (no open item may stand). The slice:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 27 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        15 of 15 items passed, 50 s
   PASS  crossings    2 of 2 items passed, 59 s
   PASS  macros       11 of 11 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  electrical   13 of 13 items passed, 97 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  corners      11 of 11 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 150 s
   PASS  routing      6 of 6 items passed, 221 s
   PASS  rtl          7 of 7 items passed, 255 s
   PASS  power        3 of 3 items passed, 278 s
   PASS  gatesim      24 of 24 items passed, 278 s
   PASS  ir           2 of 2 items passed, 353 s
   PASS  exceptions   3 of 3 items passed, 362 s
   PASS  constrained  19 of 19 items passed, 363 s
   PASS  clocks       10 of 10 items passed, 363 s
   PASS  sdc          20 of 20 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 382 s
   PASS  drc          3 of 3 items passed, 454 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS dpu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 33 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 62 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  crossings    3 of 3 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  grid         7 of 7 items passed, 306 s
   PASS  rtl          7 of 7 items passed, 539 s
   PASS  parasitics   3 of 3 items passed, 591 s
   PASS  electrical   13 of 13 items passed, 592 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  corners      11 of 11 items passed, 600 s
   PASS  macros       11 of 11 items passed, 616 s
   PASS  gatesim      22 of 22 items passed, 651 s
   PASS  power        4 of 4 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 989 s
   PASS  exceptions   3 of 3 items passed, 1118 s
   PASS  clocks       16 of 16 items passed, 1119 s
   PASS  constrained  19 of 19 items passed, 1119 s
   PASS  sdc          21 of 21 items passed, 1119 s
   PASS  lvs          7 of 7 items passed, 1586 s
   PASS  ir           2 of 2 items passed, 1791 s
   PASS  routing      6 of 6 items passed, 2577 s
   PASS  drc          3 of 3 items passed, 3043 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_frame_cycles=32887 bench_lanes=4 bench_chirps=32 bench_doppler_bins=32 synth_cells=77016 die_area_um2=4.6872e+05 core_area_um2=4.6538e+05 cell_area_um2=14859 wire_length_um=1.4883e+06 power_mw=1205.6 period_ns=0.694 setup_slack_ns=0.006834 hold_slack_ns=0.004714 timed_endpoints=78558 exceptions=6 excepted_endpoints=18 frame_time_ratio=1.0036
   SIGNOFF PASS lapis_dpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Notes on the run:

- The clone lay where the project's locked limits had no source to be compared with, so the sign-off
  command's ``lock`` check was not applicable in this run (N/A at both levels; its line is left out of
  the tables above). ``signoff lock`` in the
  working tree at the same commit compared both locked limits files and passed (0 of 2 missing or
  changed).
- Mutants of the top: 28 of 30 caught over all modules and 17 of 20 in control logic (one proved
  equivalent, one set aside by the command's rule). The survivors are mutants 0, 22, 94, 97 and 106,
  whose reasons stand in tb/README.rst, section 3. Mutant 22 (the engine clock gate's enable of
  ``u_slice_2`` stuck at 1) would need an assertion on a signal inside the slice; the sign-off command's
  bench rules forbid the bench to reach inside the design, and the mutants run on a flattened design,
  so no bench assertion was added and it stays a survivor.
- Slice: 29 of 30 mutants caught, 20 of 20 in control logic.
- The top's recorded figures moved within the record check's bounds (setup +6.8 against +3.5 ps, hold
  +4.7 against +1.9 ps, cell area 14,859 against 14,807 um2, wire 1.488 against 1.506 m); the record
  is renewed from a run with ``--record`` on the same build (run TS7: SIGNOFF PASS, 28 checks passed,
  the same figures).
- IR drop 1.80% (VDD) and 1.98% (VSS) at the top, against 2.4%; power 1,206 mW at TT on the workload.
