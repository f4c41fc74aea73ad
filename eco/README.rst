.. ============================================================================
.. README.rst : ECOs on the released databases
.. ============================================================================

==================
Lapis-DPU ECOs
==================

1 ECO 1, the map's magnitude
============================

Release 1.3 changes the map's magnitude to alpha = 15/16 and beta = 15/32, rounded to nearest
(Lapis-DPU specification, section 6.7). The change is made on release 1.2's routed databases, which
the project's sources, constraints and layout scripts still build exactly as run R3 did. It is kept
here as two patches of the sources.

==================================  ===============================================================
Patch                               Changes
==================================  ===============================================================
``magnitude_1_rtl.patch``           stage 2 of ``dpu_map_stage``, the slice's only RTL change
``magnitude_2_model_tb.patch``      the reference model, the vector generator and its magnitude
                                    cases, the slice bench's reference, the top bench's
                                    ``magnitude`` run and its check of typed figures, and the top
                                    bench's case folder
==================================  ===============================================================

2 Build
=======

``make eco`` builds the ECO from release 1.2's databases, which it first brings up to date. The
steps are listed below, each with its folder under build/eco/.

===================  ==========================================================================
Target               Step
===================  ==========================================================================
``eco-src``          copies rtl/, tb/, model/, tests/, designs/ and design.json to src/, applies
                     the patches in name order, writes the test vectors again with the patched
                     model, and writes the patched design descriptions and the bench's file list
``eco-synth``        synthesizes the patched slice with func.sdc and eco_synth.sdc (dpu_slice/)
``eco-slice``        runs flow/dpu_slice/eco.tcl on release 1.2's routed slice, then the slice's
                     GDS and its views at each corner (dpu_slice/)
``eco``              also writes the top's final DEF, release 1.2's with one comment line, and
                     merges it with the new slice into the top's GDS (lapis_dpu/)
``eco-own``          the project's own checks on the ECO'd slice and the patched sources
===================  ==========================================================================

The top's layout is not changed. Its DEF gets a comment because the sign-off command's frozen check
stops on a final layout that equals its start byte for byte, and the DEF reader that it uses refuses
a HISTORY statement.

3 Directed cases
================

The four folders tests/cases/magnitude_* are read only by the patched top bench. Each is a 32 x 32
frame with a chirp table of zeros, so that a column gives the same result in every Doppler bin, and
the listed range bins give the results in the table below exactly. The .hex files were written by
``python3 model/gen_vectors.py`` in a copy with both patches applied, and make writes them again in
src/. Each folder's figures.txt was typed from the formula, with a, b, mag, its log2 and the sum of
four receivers for each listed range bin, and the bench compares every map word of those bins with
it as well as with the model.

======================  ===================================================================
Case                    Results
======================  ===================================================================
``magnitude_axis``      on an axis, 0 to 3 and full scale
``magnitude_equal``     a = b, from 1 to 3 and at full scale
``magnitude_rounding``  0 to 3 and other values where the rounding decides
``magnitude_largest``   the largest magnitude, 46,080, and the largest map sum, 15,776
======================  ===================================================================

4 Sign-off
==========

signoff/dpu_slice_eco.toml and signoff/lapis_dpu_eco.toml sign off each level after the ECO, with
the level's locked limits, a [frozen] table that starts from release 1.2's routed DEF, and the bounds
of the change as goals (Lapis-DPU specification, section 6.7.1). ``make signoff`` runs the slice's
configuration after release 1.2's levels. The top's was last run by release 1.3's run R5, and the tops
of later releases replace it.

5 ECO 2, the top's clocks and ports
===================================

Release 1.4 makes a second ECO, on release 1.3's routed top, with release 1.3's slice unchanged
(Lapis-DPU specification, section 6.7.2). It has no patch: the RTL is unchanged, and the stage is
flow/lapis_dpu/eco_clocks.tcl, with its make rules in eco/clocks.mk and its build folder
build/eco2/. ECO 1 applies only the patches named ``magnitude_*``, so that its sources stay
release 1.3's when later ECOs add patches of their own.

======================  ===================================================================
Target                  Step
======================  ===================================================================
``eco2-stage``          the ECO'd slice's insertion and layout view, then the stage on
                        release 1.3's routed top: the slice pins' trims, each refused where
                        it would take its slice's port budgets near the gate, the chirp
                        table's tap, the port repair against both port references, routing,
                        and its gates, the slices' budgets included (lapis_dpu/)
``eco2``                also the top's GDS, merged with release 1.3's slice, and its views
``eco2-gates``          the stage's gates on release 1.4's top as it stands, which must pass
``eco2-gates-fault``    the same gates on release 1.3's top, which must fail the balance,
                        the chirp table and the port guard, then the ``lite_clk`` gate at a
                        5 ps limit, the router's gate on a report with one violation, the
                        register gate at a 660 ps clock, and the slices' budget gate on
                        release 1.4's top against budgets with a 100 ps outside share
``eco2-own``            the own checks on release 1.4, flat timing against both port
                        references and the clock checks included
======================  ===================================================================

signoff/lapis_dpu_eco2.toml signs off the top, with a [frozen] table that starts from release 1.3's
top DEF and excepts only the clock-tree cells that the plan names, and the plan's bounds as goals. It
was last run by release 1.4's run R8, and release 1.5's top replaces it. ``make signoff`` still builds
release 1.4's top, on which ECO 3 starts, and runs its gates.

6 ECO 3, the write response
===========================

Release 1.5 makes a third ECO, on release 1.4's routed top, with release 1.3's slice unchanged
(Lapis-DPU specification, section 6.7.3). A write outside the register map is now answered DECERR
whatever its strobes. The change is held as two patches, applied in name order to a copy of ECO 1's
patched sources in build/eco3/src/.

==================================  ===============================================================
Patch                               Changes
==================================  ===============================================================
``response_1_rtl.patch``            the write decode of ``dpu_regs``: the address class is tested
                                    after ``rst_n`` and before the strobes
``response_2_tb.patch``             the top bench's ``config_lock`` run: writes outside the map and
                                    to a register with a partial strobe, and their responses
==================================  ===============================================================

Its make rules are in eco/response.mk, and its stage is flow/lapis_dpu/eco_response.tcl.

=============================  ===================================================================
Target                         Step
=============================  ===================================================================
``eco3-src``                   copies ECO 1's patched sources to src/, applies the response
                               patches, and writes the design descriptions and the bench's file
                               list
``eco3-synth``                 synthesizes the patched top with the inputs of release 1.2's top
                               synthesis (lapis_dpu/)
``eco3-stage``                 runs the stage on release 1.4's routed top: the fan-in cone of
                               ``u_regs.axil_bresp[0]`` replaced by the patched synthesis's, the new
                               cells placed and repaired without moving or sizing any other cell,
                               the changed nets routed, and its gates (lapis_dpu/)
``eco3``                       also the top's GDS, merged with release 1.3's slice, and its views
``eco3-gates-fault``           the stage again, counting a router report with one violation, which
                               must fail
``eco3-gates-timing-fault``    the stage again with the slice's map_data arcs 700 ps slower in the
                               SS view and 400 ps faster in the FF view, which must fail the setup
                               and hold gates
``eco3-own``                   the own checks on release 1.5
=============================  ===================================================================

signoff/lapis_dpu_eco3.toml signs off the top, with a [frozen] table that starts from release 1.4's
top DEF and excepts only the three cells of the old cone that the stage removes, and the plan's bounds
as goals.
