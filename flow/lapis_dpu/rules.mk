# ============================================================================
# rules.mk : lapis_dpu make rules by stage
# ============================================================================
# Included by the Makefile, which defines the libraries, the stamp macro and
# the tool commands.

TOP_SYNTH_IN = $(RTL_ALL) $(TOP_RTL) flow/$(TOP)/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(B_SLICE)/views.stamp
TOP_STAGES   = $(addprefix flow/$(TOP)/,setup.tcl floorplan.tcl pdn.tcl)

$(eval $(call stamp,$(TOP),synth,$(TOP_SYNTH_IN),$(LIB_FILES_SS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE)))
$(eval $(call stamp,$(TOP),floorplan,$(B_TOP)/synth.hash $(FLOW_COMMON) $(TOP_STAGES),))
$(eval $(call stamp,$(TOP),place,$(B_TOP)/floorplan.hash $(addprefix flow/$(TOP)/,place.tcl func.sdc shift.sdc),))
$(eval $(call stamp,$(TOP),cts,$(B_TOP)/place.hash flow/$(TOP)/cts.tcl,))
$(eval $(call stamp,$(TOP),route,$(B_TOP)/cts.hash flow/$(TOP)/route.tcl,))

# ---- Synthesis --------------------------------------------------------------
# The slice is a black box, read by its abstract and its slow view.
$(B_TOP)/synth.v: $(B_TOP)/synth.hash | $(B_SLICE)/views.stamp
	DESIGN=$(TOP) NETLIST=$@ REPORT_DIR=$(B_TOP)/reports \
	LIB_FILES="$(LIB_FILES_SS)" MACRO_LIB_FILES="$(SRAM_LIBS) $(B_SLICE)/$(SLICE)_SS.lib" \
	LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(B_SLICE)/$(SLICE).lef" \
	RTL_FILES="$(TOP_RTL)" LIBRARY_DIRS=rtl INCLUDE_DIRS=rtl BLACKBOXES=$(SLICE) \
	RESET_INPUTS="rst_n lite_rst_n" SDC_FILE=flow/$(TOP)/func.sdc \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(B_TOP)/logs/synth.log 2>&1 || { tail -20 $(B_TOP)/logs/synth.log; exit 1; }

# ---- Floorplan and placement ------------------------------------------------
$(B_TOP)/floorplan.odb: $(B_TOP)/floorplan.hash | $(B_TOP)/synth.v
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_TOP)/logs/floorplan.log flow/$(TOP)/floorplan.tcl > /dev/null

# place.def is the placed layout for the early sign-off run.
$(B_TOP)/place.odb: $(B_TOP)/place.hash | $(B_TOP)/floorplan.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_TOP)/logs/place.log flow/$(TOP)/place.tcl > /dev/null

$(B_TOP)/place.def: $(B_TOP)/place.odb

# ---- Clock tree and routing -------------------------------------------------
$(B_TOP)/cts.odb: $(B_TOP)/cts.hash | $(B_TOP)/place.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_TOP)/logs/cts.log flow/$(TOP)/cts.tcl > /dev/null

$(B_TOP)/final.def: $(B_TOP)/route.hash | $(B_TOP)/cts.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_TOP)/logs/route.log flow/$(TOP)/route.tcl > /dev/null
