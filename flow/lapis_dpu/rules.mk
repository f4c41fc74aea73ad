# ============================================================================
# rules.mk : lapis_dpu make rules by stage
# ============================================================================
# Included by the Makefile, which defines the libraries, the stamp macro and
# the tool commands.

TOP_SYNTH_IN = $(RTL_ALL) $(TOP_RTL) flow/$(TOP)/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(B_SLICE)/views.stamp
TOP_STAGES   = $(addprefix flow/$(TOP)/,setup.tcl floorplan.tcl pdn.tcl) $(TOP_HOOKS)

# The layout tool's own settings and steps for the top, read by its setup
TOP_HOOKS    = tools/pnr_top.tcl
export PNR_TOP_HOOKS = $(CURDIR)/$(TOP_HOOKS)

$(eval $(call stamp,$(TOP),synth,$(TOP_SYNTH_IN),$(LIB_FILES_SS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE)))
$(eval $(call stamp,$(TOP),floorplan,$(B_TOP)/synth.hash $(FLOW_COMMON) $(TOP_STAGES) $(B_SLICE)/insertion.hash flow/$(TOP)/slice_layout_view.tcl,))
$(eval $(call stamp,$(TOP),place,$(B_TOP)/floorplan.hash $(addprefix flow/$(TOP)/,place.tcl func.sdc shift.sdc),))
$(eval $(call stamp,$(TOP),cts,$(B_TOP)/place.hash flow/$(TOP)/cts.tcl flow/$(TOP)/clock_report.tcl tools/pnr_options.tcl $(B_SLICE)/insertion.hash,))
$(eval $(call stamp,$(TOP),grt,$(B_TOP)/cts.hash flow/$(TOP)/grt.tcl,))
$(eval $(call stamp,$(TOP),route,$(B_TOP)/grt.hash flow/$(TOP)/route.tcl,))
$(eval $(call stamp,$(TOP),gds,$(B_TOP)/eco.hash flow/common/gds_merge.py flow/$(TOP)/rules.mk $(wildcard $(B_SLICE)/final.gds),$(GDS_FILES)))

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

# ---- Slice view of the layout stages ----------------------------------------
# The slice's timing view with the clock tree paths of its clock pin set to
# the mean arrival at its registers, which the top's tree balances against
TOP_SLICE_VIEWS = $(foreach corner,SS FF,$(B_TOP)/$(SLICE)_layout_$(corner).lib)
$(B_TOP)/$(SLICE)_layout_%.lib: $(B_SLICE)/views.stamp $(B_SLICE)/insertion.txt flow/$(TOP)/slice_layout_view.tcl
	@mkdir -p $(@D)
	tclsh flow/$(TOP)/slice_layout_view.tcl $(B_SLICE)/$(SLICE)_$*.lib $(B_SLICE)/insertion.txt $* $@

# ---- Floorplan and placement ------------------------------------------------
# The floorplan also writes the bump map, $(TOP).bumps.toml.
$(B_TOP)/floorplan.odb: $(B_TOP)/floorplan.hash | $(B_TOP)/synth.v $(TOP_SLICE_VIEWS)
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_TOP)/logs/floorplan.log flow/$(TOP)/floorplan.tcl > /dev/null

# place.def is the placed layout for the early sign-off run.
$(B_TOP)/place.odb: $(B_TOP)/place.hash | $(B_TOP)/floorplan.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_TOP)/logs/place.log flow/$(TOP)/place.tcl > /dev/null

$(B_TOP)/place.def: $(B_TOP)/place.odb

# ---- Clock tree and routing -------------------------------------------------
$(B_TOP)/cts.odb: $(B_TOP)/cts.hash | $(B_TOP)/place.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_TOP)/logs/cts.log flow/$(TOP)/cts.tcl > /dev/null

$(B_TOP)/grt.odb: $(B_TOP)/grt.hash | $(B_TOP)/cts.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_TOP)/logs/grt.log flow/$(TOP)/grt.tcl > /dev/null

# The routed database and its parasitics. A route that ends with router
# violations has written its files for a look, but its database is removed,
# so that make takes it up again.
$(B_TOP)/route.odb: $(B_TOP)/route.hash | $(B_TOP)/grt.odb
	$(STAGE_ENV) $(PNR_RUN) $(PNR_LOG) $(B_TOP)/logs/route.log flow/$(TOP)/route.tcl > /dev/null || { rm -f $@; exit 1; }

# ---- Timing ECO -------------------------------------------------------------
# Edits on the routed database, routed again where they touched, give the
# final database, netlist and parasitics.
$(eval $(call stamp,$(TOP),eco,$(B_TOP)/route.hash flow/$(TOP)/eco.tcl flow/$(TOP)/budgets.tcl flow/$(SLICE)/func.sdc,))
TOP_FINAL = $(addprefix $(B_TOP)/final.,odb def v) $(foreach c,SS TT FF,$(B_TOP)/final_$(c).spef)
$(B_TOP)/final.odb: $(B_TOP)/eco.hash | $(B_TOP)/route.odb
	$(call run_stage,$(TOP),eco) || { rm -f $@; exit 1; }
$(filter-out %.odb,$(TOP_FINAL)): $(B_TOP)/final.odb

# ---- GDS --------------------------------------------------------------------
# The slice's cell comes from its own GDS. Until the slice is routed it stays
# an empty cell, as the memories do, and the merge says so. The reader takes
# a relative LEF path from the DEF's folder and skips a file it cannot find,
# which left the slices without a size and put the south ones 196.56 um too
# low, so every path is given in full.
TOP_SLICE_GDS = $(wildcard $(abspath $(B_SLICE)/final.gds))
TOP_EMPTY     = fake.*$(if $(TOP_SLICE_GDS),,|$(SLICE))
$(B_TOP)/final.gds: $(B_TOP)/gds.hash | $(B_TOP)/final.odb
	$(GDS_RUN) flow/common/gds_merge.py -rd def_file=$(B_TOP)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(TOP_EMPTY)' \
	  -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(abspath $(B_SLICE)/$(SLICE).lef)" \
	  -rd gds_files="$(GDS_FILES) $(TOP_SLICE_GDS)" \
	  > $(B_TOP)/logs/gds.log 2>&1 || { tail -20 $(B_TOP)/logs/gds.log; exit 1; }

# ---- Bump map ---------------------------------------------------------------
# The sign-off configuration's power sources, from the floorplan of the
# default build
signoff/$(TOP).bumps.toml: $(B_TOP)/floorplan.odb
	cp $(B_TOP)/$(TOP).bumps.toml $@

# ---- Pictures ---------------------------------------------------------------
PICTURE_WIDTH ?= 800
define top_picture
$(STAGE_ENV) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
  $(VIEWER_RUN) flow/$(TOP)/picture.tcl > $(B_TOP)/logs/$(basename $(@F))_picture.log 2>&1 \
  || { tail -20 $(B_TOP)/logs/$(basename $(@F))_picture.log; exit 1; }
endef

$(B_TOP)/place.png: $(B_TOP)/place.def flow/$(TOP)/picture.tcl
	$(top_picture)

$(B_TOP)/route.png: $(B_TOP)/final.def flow/$(TOP)/picture.tcl
	$(top_picture)

# ---- Top targets ------------------------------------------------------------
top-route:    $(TOP_FINAL) $(B_TOP)/final.gds
top-pictures: $(B_TOP)/place.png $(if $(wildcard $(B_TOP)/final.def),$(B_TOP)/route.png)
top-bumps:    signoff/$(TOP).bumps.toml

.PHONY: top-route top-pictures top-bumps
