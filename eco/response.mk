# ============================================================================
# response.mk : make rules of the write response ECO (release 1.5)
# ============================================================================
# Included by the Makefile after eco/clocks.mk. A third ECO, on release
# 1.4's routed top: the patches eco/response_*.patch are applied to a copy
# of ECO 1's patched sources, the patched top is synthesized, and the stage
# replaces the logic of the changed registers in release 1.4's top. The
# slice is release 1.3's, unchanged.
ECO3_DIR     = $(BUILD)/eco3
ECO3_SRC     = $(ECO3_DIR)/src
ECO3_TOP     = $(ECO3_DIR)/$(TOP)
ECO3_PATCHES = $(sort $(wildcard eco/response_*.patch))
ECO3_ENV     = BUILD_DIR=$(abspath $(ECO3_DIR)) FLOW_DIR=$(CURDIR)/flow
ECO3_FLOW    = $(addprefix flow/$(TOP)/,setup.tcl eco_response.tcl func.sdc shift.sdc) $(TOP_HOOKS)

# ---- Patched sources --------------------------------------------------------
# ECO 1's copy, whose test vectors the patched model has written, with the
# response patches on top
$(eval $(call stamp,eco3,src,$(ECO_DIR)/src.hash $(ECO3_PATCHES) eco/response.mk scripts/eco_design.py,))
$(ECO3_DIR)/src.stamp: $(ECO3_DIR)/src.hash $(ECO_DIR)/src.stamp
	rm -rf $(ECO3_SRC) $(ECO3_DIR)/designs
	mkdir -p $(ECO3_DIR)/designs $(ECO3_DIR)/logs
	cp -r $(ECO_SRC) $(ECO3_SRC)
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO3_SRC)/design.json $(ECO3_SRC) $(ECO3_DIR)/design.json
	$(PYTHON) scripts/eco_design.py $(ECO3_SRC)/designs/$(SLICE).json $(ECO3_SRC) $(ECO3_DIR)/designs/$(SLICE).json
	sed -e 's#^+incdir+#+incdir+$(ECO3_SRC)/#' -e 's#^\([a-z]\)#$(ECO3_SRC)/\1#' $(ECO3_SRC)/tb/files.f > $(ECO3_DIR)/files.f
	touch $@

ECO3_TOP_RTL = $(addprefix $(ECO3_SRC)/,$(TOP_RTL))

# ---- Patched synthesis ------------------------------------------------------
# The same inputs as release 1.2's top but the patched sources, so that the
# stage finds the unchanged logic under the same names
$(eval $(call stamp,eco3/$(TOP),synth,$(ECO3_DIR)/src.hash $(B_SLICE)/views.hash flow/$(TOP)/func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(LIB_FILES_SS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE)))
$(ECO3_TOP)/synth.v: $(ECO3_TOP)/synth.hash $(ECO3_DIR)/src.stamp | $(B_SLICE)/views.stamp
	DESIGN=$(TOP) NETLIST=$@ REPORT_DIR=$(ECO3_TOP)/reports \
	LIB_FILES="$(LIB_FILES_SS)" MACRO_LIB_FILES="$(SRAM_LIBS) $(B_SLICE)/$(SLICE)_SS.lib" \
	LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(B_SLICE)/$(SLICE).lef" \
	RTL_FILES="$(ECO3_TOP_RTL)" LIBRARY_DIRS=$(ECO3_SRC)/rtl INCLUDE_DIRS=$(ECO3_SRC)/rtl BLACKBOXES=$(SLICE) \
	RESET_INPUTS="rst_n lite_rst_n" SDC_FILE=flow/$(TOP)/func.sdc \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(ECO3_TOP)/logs/synth.log 2>&1 || { tail -20 $(ECO3_TOP)/logs/synth.log; exit 1; }

# ---- ECO stage ----------------------------------------------------------------
# Starts from release 1.4's routed top, beside a link to the ECO'd slice
$(ECO3_DIR)/$(SLICE):
	@mkdir -p $(ECO3_DIR)
	ln -sfn ../eco/$(SLICE) $@

ECO3_SLICE_VIEWS = $(foreach corner,SS FF,$(ECO3_TOP)/$(SLICE)_layout_$(corner).lib)
$(ECO3_TOP)/$(SLICE)_layout_%.lib: $(ECO2_TOP)/$(SLICE)_layout_%.lib
	@mkdir -p $(@D)/logs
	cp $< $@

$(eval $(call stamp,eco3/$(TOP),eco,$(ECO3_TOP)/synth.hash $(ECO2_TOP)/eco.hash $(FLOW_COMMON) $(ECO3_FLOW),))
ECO3_FINAL = $(addprefix $(ECO3_TOP)/final.,odb def v) $(foreach c,SS TT FF,$(ECO3_TOP)/final_$(c).spef)
$(ECO3_TOP)/final.odb: $(ECO3_TOP)/eco.hash $(ECO3_TOP)/synth.v | $(ECO2_TOP)/final.odb $(ECO3_DIR)/$(SLICE) $(ECO3_SLICE_VIEWS)
	rm -f $(ECO3_TOP)/eco_response_checks.txt
	$(ECO3_ENV) ECO_START_DB=$(abspath $(ECO2_TOP)/final.odb) ECO_START_DIR=$(abspath $(ECO2_TOP)) \
	  ECO_NETLIST=$(abspath $(ECO3_TOP)/synth.v) \
	  $(PNR_RUN) $(PNR_LOG) $(ECO3_TOP)/logs/eco_response.log flow/$(TOP)/eco_response.tcl > /dev/null \
	  || { rm -f $@; exit 1; }
$(filter-out %.odb,$(ECO3_FINAL)): $(ECO3_TOP)/final.odb

$(eval $(call stamp,eco3/$(TOP),gds,$(ECO3_TOP)/eco.hash $(ECO_SLICE)/gds.hash flow/common/gds_merge.py,$(GDS_FILES)))
$(ECO3_TOP)/final.gds: $(ECO3_TOP)/gds.hash $(ECO_SLICE)/final.gds | $(ECO3_TOP)/final.odb
	$(GDS_RUN) flow/common/gds_merge.py -rd def_file=$(ECO3_TOP)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(abspath $(ECO_SLICE)/$(SLICE).lef)" \
	  -rd gds_files="$(GDS_FILES) $(abspath $(ECO_SLICE)/final.gds)" \
	  > $(ECO3_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO3_TOP)/logs/gds.log; exit 1; }

# One session per corner, as for the levels
$(eval $(call stamp,eco3/$(TOP),views,$(ECO3_TOP)/eco.hash flow/common/handoff/views.tcl,))
$(ECO3_TOP)/views.stamp: $(ECO3_TOP)/views.hash | $(ECO3_TOP)/final.odb
	for corner in SS TT FF; do \
	  $(ECO3_ENV) LEVEL=$(TOP) VIEW_CORNER=$$corner $(PNR_RUN) $(PNR_LOG) $(ECO3_TOP)/logs/views_$$corner.log \
	    flow/common/handoff/views.tcl > /dev/null || exit 1; \
	done
	cat $(ECO3_TOP)/$(TOP).lef $(foreach c,SS TT FF,$(ECO3_TOP)/$(TOP)_$(c).lib) | sha256sum > $@

# ---- Gates ------------------------------------------------------------------
# The stage again on release 1.4's top, counting a router report with one
# violation in place of its own: it must fail.
ECO3_GATES = $(ECO3_DIR)/gates
eco3-gates-fault: $(ECO3_TOP)/synth.v $(ECO3_SLICE_VIEWS) | $(ECO2_TOP)/final.odb
	@mkdir -p $(ECO3_GATES)/router/$(TOP)
	@ln -sfn $(abspath $(ECO_SLICE)) $(ECO3_GATES)/router/$(SLICE)
	@cp $(ECO3_SLICE_VIEWS) $(ECO3_GATES)/router/$(TOP)/
	@if BUILD_DIR=$(abspath $(ECO3_GATES)/router) FLOW_DIR=$(CURDIR)/flow \
	    ECO_START_DB=$(abspath $(ECO2_TOP)/final.odb) ECO_START_DIR=$(abspath $(ECO2_TOP)) \
	    ECO_NETLIST=$(abspath $(ECO3_TOP)/synth.v) ECO_DRC_REPORT=$(CURDIR)/tests/cases/eco/router_violation.rpt \
	    $(PNR_RUN) $(PNR_LOG) $(ECO3_GATES)/router.log flow/$(TOP)/eco_response.tcl > /dev/null; then \
	  echo "eco3 gates: router passed, but must fail"; exit 1; \
	fi
	@grep -q '^eco gate: 1 router' $(ECO3_GATES)/router.log || { echo "eco3 gates: router did not fail on '1 router'"; exit 1; }
	@echo "eco3 gates: router failed, as it must:"; grep '^eco gate' $(ECO3_GATES)/router.log

# ---- Own checks on release 1.5 ---------------------------------------------------
# Release 1.4's checks on the top's new netlist and parasitics, with the
# patched sources of this ECO
ECO3_OWN_CHECKS = $(ECO2_OWN_CHECKS)
ECO3_OWN = $(ECO2_OWN) OWN_TOP_NETLIST=$(ECO3_TOP)/final.v SCAN_TOP_NETLIST=$(ECO3_TOP)/final.v \
           CHECKS=$(ECO3_DIR)/checks FLAT_DIR=$(ECO3_DIR)/flat FLAT_TOP_DIR=$(ECO3_TOP) \
           OWN_CASE=$(ECO3_SRC)/tests/cases/frame_32x32 OWN_FILES=$(ECO3_DIR)/files.f OWN_DESIGN=$(ECO3_DIR)/design.json \
           FULL_CASES=$(ECO3_DIR)/cases FULL_DIR=$(ECO3_DIR)/full_frame FULL_MODEL=$(ECO3_SRC)/model

eco3-own: eco3
	@for check in $(ECO3_OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check $(ECO3_OWN) || exit 1; \
	done

eco3-src:   $(ECO3_DIR)/src.stamp
eco3-synth: $(ECO3_TOP)/synth.v
eco3-stage: $(ECO3_FINAL)
eco3:       eco2 eco3-stage $(ECO3_TOP)/final.gds $(ECO3_TOP)/views.stamp

.PHONY: eco3 eco3-src eco3-synth eco3-stage eco3-own eco3-gates-fault
