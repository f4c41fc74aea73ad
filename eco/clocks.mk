# ============================================================================
# clocks.mk : make rules of the top's clock and port ECO (release 1.4)
# ============================================================================
# Included by the Makefile after eco/rules.mk. A second ECO on the top's
# routed database as release 1.3 hands it off, with release 1.3's slice
# unchanged. It trims the slices' clock balance, taps the
# chirp table's clock again and repairs the ports against both port
# references (specification, section 6.7.2). Its build folder holds the
# top's layout and a link to the ECO'd slice, so that the top's setup finds
# the slice's views there.
ECO2_DIR   = $(BUILD)/eco2
ECO2_TOP   = $(ECO2_DIR)/$(TOP)
ECO2_ENV   = BUILD_DIR=$(abspath $(ECO2_DIR)) FLOW_DIR=$(CURDIR)/flow
ECO2_START = ECO_START_DB=$(abspath $(B_TOP)/final.odb) ECO_START_DIR=$(abspath $(B_TOP))
ECO2_FLOW  = $(addprefix flow/$(TOP)/,setup.tcl eco_clocks.tcl clock_report.tcl budgets.tcl func.sdc shift.sdc) $(TOP_HOOKS)

# ---- The ECO'd slice's insertion and layout view -------------------------------
$(eval $(call stamp,eco/$(SLICE),insertion,$(ECO_SLICE)/eco.hash flow/common/handoff/insertion.tcl,))
$(ECO_SLICE)/insertion.txt: $(ECO_SLICE)/insertion.hash | $(ECO_SLICE)/final.odb
	$(ECO_ENV) LEVEL=$(SLICE) $(PNR_RUN) $(PNR_LOG) $(ECO_SLICE)/logs/insertion.log flow/common/handoff/insertion.tcl > /dev/null

$(ECO2_DIR)/$(SLICE):
	@mkdir -p $(ECO2_DIR)
	ln -sfn ../eco/$(SLICE) $@

ECO2_SLICE_VIEWS = $(foreach corner,SS FF,$(ECO2_TOP)/$(SLICE)_layout_$(corner).lib)
$(ECO2_TOP)/$(SLICE)_layout_%.lib: $(ECO_SLICE)/views.stamp $(ECO_SLICE)/insertion.txt flow/$(TOP)/slice_layout_view.tcl
	@mkdir -p $(@D)/logs
	tclsh flow/$(TOP)/slice_layout_view.tcl $(ECO_SLICE)/$(SLICE)_$*.lib $(ECO_SLICE)/insertion.txt $* $@

# ---- ECO stage ----------------------------------------------------------------
$(eval $(call stamp,eco2/$(TOP),eco,$(B_TOP)/eco.hash $(ECO_SLICE)/views.hash $(ECO_SLICE)/insertion.hash $(FLOW_COMMON) $(ECO2_FLOW),))
ECO2_FINAL = $(addprefix $(ECO2_TOP)/final.,odb def v) $(foreach c,SS TT FF,$(ECO2_TOP)/final_$(c).spef)
$(ECO2_TOP)/final.odb: $(ECO2_TOP)/eco.hash | $(B_TOP)/final.odb $(ECO2_DIR)/$(SLICE) $(ECO2_SLICE_VIEWS)
	rm -f $(ECO2_TOP)/eco_clocks_checks.txt $(ECO2_TOP)/eco_final_clocks.txt
	$(ECO2_ENV) $(ECO2_START) $(PNR_RUN) $(PNR_LOG) $(ECO2_TOP)/logs/eco_clocks.log flow/$(TOP)/eco_clocks.tcl > /dev/null \
	  || { rm -f $@; exit 1; }
$(filter-out %.odb,$(ECO2_FINAL)): $(ECO2_TOP)/final.odb

$(eval $(call stamp,eco2/$(TOP),gds,$(ECO2_TOP)/eco.hash $(ECO_SLICE)/gds.hash flow/common/gds_merge.py,$(GDS_FILES)))
$(ECO2_TOP)/final.gds: $(ECO2_TOP)/gds.hash $(ECO_SLICE)/final.gds | $(ECO2_TOP)/final.odb
	$(GDS_RUN) flow/common/gds_merge.py -rd def_file=$(ECO2_TOP)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(abspath $(ECO_SLICE)/$(SLICE).lef)" \
	  -rd gds_files="$(GDS_FILES) $(abspath $(ECO_SLICE)/final.gds)" \
	  > $(ECO2_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO2_TOP)/logs/gds.log; exit 1; }

# One session per corner, as for the levels
$(eval $(call stamp,eco2/$(TOP),views,$(ECO2_TOP)/eco.hash flow/common/handoff/views.tcl,))
$(ECO2_TOP)/views.stamp: $(ECO2_TOP)/views.hash | $(ECO2_TOP)/final.odb
	for corner in SS TT FF; do \
	  $(ECO2_ENV) LEVEL=$(TOP) VIEW_CORNER=$$corner $(PNR_RUN) $(PNR_LOG) $(ECO2_TOP)/logs/views_$$corner.log \
	    flow/common/handoff/views.tcl > /dev/null || exit 1; \
	done
	cat $(ECO2_TOP)/$(TOP).lef $(foreach c,SS TT FF,$(ECO2_TOP)/$(TOP)_$(c).lib) | sha256sum > $@

eco2-stage: $(ECO2_FINAL)
eco2: eco eco2-stage $(ECO2_TOP)/final.gds $(ECO2_TOP)/views.stamp

# ---- Gates ------------------------------------------------------------------
# The stage's gates on a layout as it stands: they must pass on release
# 1.4's top and fail on release 1.3's (balance, chirp table and port guard).
# The lite_clk gate fails on release 1.3's top at a 5 ps limit (9.1 ps at
# FF), the router gate on a report with one violation, the register gate
# with clk cut from 694 to 660 ps and lite_clk with it, and the slices'
# budget gate on release 1.4's top read against budgets with a 100 ps
# outside share.
ECO2_GATES = $(ECO2_DIR)/gates
eco2-gates: $(ECO2_TOP)/final.odb $(ECO2_SLICE_VIEWS)
	@mkdir -p $(ECO2_GATES)/pass/$(TOP)
	ln -sfn $(abspath $(ECO_SLICE)) $(ECO2_GATES)/pass/$(SLICE)
	cp $(ECO2_SLICE_VIEWS) $(ECO2_GATES)/pass/$(TOP)/
	BUILD_DIR=$(abspath $(ECO2_GATES)/pass) FLOW_DIR=$(CURDIR)/flow ECO_CHECK_ONLY=1 \
	  ECO_START_DB=$(abspath $(ECO2_TOP)/final.odb) ECO_START_DIR=$(abspath $(ECO2_TOP)) \
	  ECO_DRC_REPORT=$(abspath $(ECO2_TOP)/eco_drc.rpt) \
	  $(PNR_RUN) $(PNR_LOG) $(ECO2_GATES)/pass.log flow/$(TOP)/eco_clocks.tcl > /dev/null \
	  || { grep '^eco gate' $(ECO2_GATES)/pass.log; echo "eco2 gates: release 1.4's top fails"; exit 1; }
	@grep '^eco: every gate passed' $(ECO2_GATES)/pass.log

# $(call eco2_gate_fault,NAME,VARIABLES,EXPECTED LINES)
define eco2_gate_fault
@mkdir -p $(ECO2_GATES)/$(1)/$(TOP)
@ln -sfn $(abspath $(ECO_SLICE)) $(ECO2_GATES)/$(1)/$(SLICE)
@cp $(ECO2_SLICE_VIEWS) $(ECO2_GATES)/$(1)/$(TOP)/
@if BUILD_DIR=$(abspath $(ECO2_GATES)/$(1)) FLOW_DIR=$(CURDIR)/flow ECO_CHECK_ONLY=1 $(ECO2_START) $(2) \
    $(PNR_RUN) $(PNR_LOG) $(ECO2_GATES)/$(1).log flow/$(TOP)/eco_clocks.tcl > /dev/null; then \
  echo "eco2 gates: $(1) passed, but must fail"; exit 1; \
fi
@for line in $(3); do \
  grep -q "^eco gate: $$line" $(ECO2_GATES)/$(1).log || { echo "eco2 gates: $(1) did not fail on '$$line'"; exit 1; }; \
done
@echo "eco2 gates: $(1) failed, as it must:"; grep '^eco gate' $(ECO2_GATES)/$(1).log
endef

eco2-gates-fault: $(ECO2_SLICE_VIEWS) $(ECO2_DIR)/$(SLICE) $(ECO2_TOP)/final.odb | $(B_TOP)/final.odb
	$(call eco2_gate_fault,release_1_3,ECO_DRC_REPORT=$(abspath $(B_TOP)/eco_drc.rpt),'balance' 'chirp' 'input_setup')
	$(call eco2_gate_fault,lite_clk,ECO_DRC_REPORT=$(abspath $(B_TOP)/eco_drc.rpt) ECO_LITE_LIMIT=5,'lite_clk')
	$(call eco2_gate_fault,router,ECO_DRC_REPORT=$(CURDIR)/tests/cases/eco/router_violation.rpt,'1 router')
	sed -e 's/-period 694  -waveform {0 347}/-period 660  -waveform {0 330}/' \
	    -e 's/-period 1388 -waveform {0 694}/-period 1320 -waveform {0 660}/' flow/$(TOP)/func.sdc > $(ECO2_GATES)/func_660ps.sdc
	@test "$$(grep -c -- '-period \(660\|1320\) ' $(ECO2_GATES)/func_660ps.sdc)" = 2 || { echo "eco2 gates: the clocks of func.sdc were not cut"; exit 1; }
	$(call eco2_gate_fault,registers,ECO_DRC_REPORT=$(abspath $(B_TOP)/eco_drc.rpt) ECO_SDC=$(abspath $(ECO2_GATES)/func_660ps.sdc),'setup at SS')
	$(call eco2_gate_fault,budgets,ECO_START_DB=$(abspath $(ECO2_TOP)/final.odb) ECO_START_DIR=$(abspath $(ECO2_TOP)) \
	  ECO_DRC_REPORT=$(abspath $(ECO2_TOP)/eco_drc.rpt) ECO_SLICE_BUDGETS=$(CURDIR)/tests/cases/flat/slice_budgets_100ps.sdc,'slice budget')

# ---- Own checks on release 1.4 ---------------------------------------------------
# Release 1.3's checks on the top's new netlist and parasitics, with the
# clock checks of the flat session
ECO2_OWN_CHECKS = $(ECO_OWN_CHECKS) own-flat-clocks
ECO2_OWN = $(ECO_OWN) OWN_TOP_NETLIST=$(ECO2_TOP)/final.v SCAN_TOP_NETLIST=$(ECO2_TOP)/final.v \
           CHECKS=$(ECO2_DIR)/checks FLAT_DIR=$(ECO2_DIR)/flat FLAT_TOP_DIR=$(ECO2_TOP) \
           FULL_DIR=$(ECO2_DIR)/full_frame

eco2-own: eco2
	@for check in $(ECO2_OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check $(ECO2_OWN) || exit 1; \
	done

.PHONY: eco2 eco2-stage eco2-own eco2-gates eco2-gates-fault
